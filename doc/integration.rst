======================
llrf integration notes
======================

.. |layout| replace:: fourteenth layout

``llrf`` is delivered to the chip as a hard macro. It is one flat sky130hd block with seven SRAM macros inside, timed in the ``func`` mode at ss_100C_1v60 with a ``clk_core`` period of 12.0 ns and closed on hold at ff_n40C_1v95. Its function, ports and registers are given in the Kefalonia-LLRF block plan and in the llrf interface.

Requirements in these notes hold for every layout of the block. Figures measured on a layout are those of the |layout| (commit 07b2f53, RTL 2f8326b, flow 96b5342), and every table that holds such figures names that run. They come from ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of 07b2f53 with an empty build folder, which ran every stage without a stop. The run that made each figure is named with it: the signoff command (``signoff run signoff/llrf.toml``), the project's skew report on the final layout with the sign-off's parasitics, or the flow's own stage report.

Outline
=======

The outline is fixed at RTL freeze (Kefalonia-LLRF block plan, RTL freeze).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,845.90 by 1,729.04 um, origin at (0, 0)
   * - core
     - (10.12, 10.88) to (2,835.90, 1,719.04) um
   * - signal routing inside the block
     - met1 to met4
   * - supply grid
     - met1 rails, met4 vertical straps, met5 horizontal straps
   * - signal pins
     - met3 on the west and east edges (2.0 by 0.30 um), met2 on the north and south edges (0.14 by 2.0 um), each reaching 2.0 um in from the die edge and centred on a track
   * - supply pins
     - met5, 1.6 by 3.2 um, at both ends of every met5 strap
   * - macros
     - four sky130_sram_2kbyte_1rw1r_32x512_8 and three sky130_sram_1kbyte_1rw1r_32x256_8, all inside the core

The |layout| keeps this outline, and the pin and supply pin positions in these notes are taken from it.

Pin map
-------

Each edge carries one interface, placed between the macros of that edge and spread evenly with the interface clock in the middle. The pins are snapped to the tracks of their layer, so the pitch alternates between two track multiples. Positions are pin centres, along the edge from the south (west and east edges) or from the west (north and south edges), taken from the final layout. The east pins are centred at x = 2,844.90 um. The LEF abstract holds every coordinate. Every pin of the |layout| is where it was on the twelfth layout (release 1.3). Against the tenth layout (release 1.2), the west and east pins lie up to 3.40 um from their places, because each of those interfaces is spread between the SRAMs of its edge and the SRAMs moved, and the north and south pins did not move.

.. list-table:: Pin map, |layout|
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
     - Order
   * - west
     - met3
     - 87
     - 493.34 to 1,233.86
     - 8.16 and 8.84
     - from the south, lane 0 (``rx_iq[0]`` to ``rx_iq[15]``, ``rx_mark[0]``), lane 1, ``rx_iq[32]`` to ``rx_iq[39]``, ``clk_rx``, ``rst_rx_n``, ``rx_iq[40]`` to ``rx_iq[47]``, ``rx_mark[2]``, lane 3, lane 4
   * - east
     - met3
     - 133
     - 450.50 to 1,279.42
     - 6.12 and 6.80
     - from the south, group 0 (``tx_amp[0]`` to ``tx_amp[15]``, ``tx_phase[0]`` to ``tx_phase[15]``, ``tx_valid[0]``), group 1, ``clk_tx``, group 2, group 3
   * - north
     - met2
     - 102
     - 573.85 to 1,385.75
     - 7.82 and 8.28
     - from the west, ``ahb_hsel``, ``ahb_htrans[0]`` and ``[1]``, ``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``, ``ahb_hready``, ``ahb_haddr[0]`` to ``[15]``, ``ahb_hwdata[0]`` to ``[20]``, ``hclk``, ``hresetn``, ``ahb_hwdata[21]`` to ``[31]``, ``ahb_hrdata[0]`` to ``[31]``, ``ahb_hreadyout``, ``ahb_hresp``, ``evt_pulse[0]`` to ``[3]``, ``clk_tmg``, ``rst_tmg_n``, ``evt_pulse[4]`` to ``[7]``
   * - south
     - met2
     - 36
     - 1,113.43 to 1,385.75
     - 7.36 and 7.82
     - from the west, ``scan_in[0]`` to ``[15]``, ``scan_en``, ``test_mode``, ``clk_core``, ``rst_core_n``, ``scan_out[0]`` to ``[15]``

Within a lane or a group the bits run in ascending order. ``ahb_htrans[0]`` has a pin but is not read (llrf interface, AHB-Lite).

Power
=====

The supply pins are ``VDD`` and ``VSS``. The SRAM rings inside the block (``vccd1``, ``vssd1``) are on the same two nets, reached through the met5 straps that cross each macro and land on the met4 sides of its ring.

The met5 straps are 3.2 um wide and run the full width of the die. Each net has one strap every 27.2 um, and the straps of the two nets alternate 13.6 um apart. The met4 straps are 1.6 um wide at a pitch of 27.14 um, and the met1 rails are 0.48 um wide. The block is fed only at the ends of its met5 straps, and every supply pin is one such end on the west or east edge.

.. list-table:: Supply pins, |layout|
   :header-rows: 1

   * - Net
     - Straps
     - Pins
     - Strap centres (um, from the south)
   * - ``VDD``
     - 62
     - 124, at x = 0 and x = 2,845.90 um
     - 38.08 to 1,697.28
   * - ``VSS``
     - 63
     - 126, at x = 0 and x = 2,845.90 um
     - 24.48 to 1,710.88

Static drop
-----------

The static drop on each rail must stay within 3% of the supply. The signoff command analyses the drop with every supply pin of the block held at the ideal supply, so all 124 ``VDD`` and 126 ``VSS`` pins on both edges are the feed points that its figures assume. The signoff configuration names no other sources. The analysis runs at tt_025C_1v80 in ``func`` with the power of the bench workload at the clock periods of the limits, 105.3 mW in all. Of this, 53.9 mW is the seven SRAMs, counted as their Liberty power plus the 5 mW for each macro that the sign-off adds, so the power, the currents and the drop are estimates. A feed from one edge alone has not been analysed.

The chip grid takes what the block leaves of the 3% (54 mV at 1.80 V) up to the feed points. The rail currents are the sums of the currents through the feed-pin segments in the current file of the same analysis.

.. list-table:: Static drop and rail currents, |layout|, signoff command (ir check)
   :header-rows: 1

   * - Net
     - Current, west / east / total (mA)
     - Largest at one pin (mA)
     - Worst drop in the block
     - Share of the 3% used by the block
     - Left for the chip grid
   * - ``VDD``
     - 32.09 / 26.39 / 58.48
     - 3.37
     - 3.12 mV at ``u_tables.u_integrator_ram.u_sram`` (849.79, 270.35)
     - 0.17%
     - 2.83% (50.9 mV)
   * - ``VSS``
     - 32.17 / 26.31 / 58.48
     - 3.75
     - 2.68 mV at ``u_tables.u_integrator_ram.u_sram`` (849.79, 270.35)
     - 0.15%
     - 2.85% (51.3 mV)

Rail currents at the ss and ff corners and in ``shift`` are not available. Current density in the grid is not judged by the sign-off. The project's own check ``make current-density`` (flow/current_density.tcl) holds every segment of the sign-off's drop analysis to the kit's DC limits. On the |layout| it judged all 589,664 segments and found none over its limit. The worst is a via4 of two cuts on ``VSS`` at (2,833.67, 214.88), in the ring of ``u_tables.u_bp_ram_3.u_sram``, with 3.600 mA against 4.98 mA (0.723 of its limit). The worst met4, met5 and met1 segments are at 0.248, 0.115 and 0.041 of their limits.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (ns)
     - Source
   * - ``clk_core``
     - south, between ``test_mode`` and ``rst_core_n``
     - 12.0
     - chip PLL
   * - ``clk_rx``
     - west, in lane 2, followed by ``rst_rx_n``
     - 15.625 to 25.0 (64 to 40 MHz)
     - forwarded by the front end with the receive data
   * - ``clk_tx``
     - east, output, between ``tx_valid[1]`` and ``tx_amp[32]``
     - 12.0
     - ``clk_core`` inverted inside the block
   * - ``hclk``
     - north, followed by ``hresetn``
     - 20.0
     - fabric
   * - ``clk_tmg``
     - north, followed by ``rst_tmg_n``
     - 16.0
     - timing receiver

``clk_rx``, ``hclk`` and ``clk_tmg`` are asynchronous to ``clk_core`` and to each other, and every crossing is synchronized inside the block (Kefalonia-LLRF block plan, Clocks). In ``shift`` every clock input runs at 40 ns.

The insertion delay is the latest clock arrival at the register clock pins of the tree, from the clock pin. The ``clk_core`` and ``clk_rx`` figures come from the project's skew report on the final layout with the sign-off's parasitics of each corner. The ``hclk`` and ``clk_tmg`` trees are not in that report, and their figures come from the flow's stage report on the final database, which uses the flow's own extraction.

.. list-table:: Clock pins and insertion, |layout|
   :header-rows: 1

   * - Clock
     - Pin centre (um)
     - Insertion at ss (ns)
     - Insertion at ff (ns)
     - Budget (ns)
     - Run
   * - ``clk_core``
     - (1,253.73, 1.00)
     - 3.026, earliest 2.483, skew 0.544
     - 1.138, earliest 0.889, skew 0.249
     - 3.5, skew 0.7
     - skew report
   * - ``clk_rx``
     - (1.00, 855.10)
     - 2.562 at the capture flops, earliest 2.401
     - 0.956, earliest 0.892
     - 3.0
     - skew report
   * - ``clk_tx``
     - (2,844.90, 865.30)
     - ``clk_core`` at the inverter input 2.956
     - 1.114
     -
     - skew report
   * - ``hclk``
     - (935.41, 1,728.04)
     - 1.395, earliest 1.334
     - 0.555, earliest 0.526
     -
     - flow stage report
   * - ``clk_tmg``
     - (1,345.27, 1,728.04)
     - 1.033, earliest 1.030
     - 0.399, earliest 0.397
     -
     - flow stage report

The ``clk_core`` insertion and skew are within their budgets at both corners. The latest pin of that tree is the same combiner register at both corners (``u_combiner.g_group[3].program_term[11]``), and the earliest the same sequencer word register (``g_group[0].u_sequencer.g_word[1].word_value[18]``). The SRAM clock pins are not the latest pins of the tree, because the ECO stage takes out balance buffers in front of the SRAM clock pins that are late on the sign-off's extraction of the routed database (7 of 16 on the |layout|).

Forwarded transmit clock
------------------------

``clk_tx`` is ``clk_core`` inverted. It is made by one clock inverter (``u_clk_tx_inv``) placed beside the east pins, and the inverter and the 132 transmit output flops (33 in each group) hang on one sub-tree of ``clk_core``. The flops launch at the rising edge of ``clk_core``, which is the falling edge of ``clk_tx``, so the transmit data are centred on the rising edge of ``clk_tx``. The chip constraints must declare ``clk_tx`` as a generated clock of ``clk_core``, divided by 1 and inverted, on the ``clk_tx`` pin, as the block's own constraints do.

Port timing
===========

The windows of the receive and transmit lanes are given at the pins, against the forwarded clock at its pin. The budgets of the other interfaces count from the clock at the block's port registers (see AHB-Lite and events). In sign-off every input is driven by sky130_fd_sc_hd__buf_4 and every output drives 10 fF.

Receive lanes
-------------

Each lane carries I at the rising edge of ``clk_rx``, Q at the falling edge, and the revolution marker at both (llrf interface, Ports). Every ``rx_iq`` and ``rx_mark`` bit must be valid from 2.4 ns before to 2.4 ns after each ``clk_rx`` edge, rising and falling, at the pins. The window is counted from each edge and not from the period, so the same window holds across the whole range of 40 to 64 MHz.

The block's constraints write the window at 64 MHz as an input delay against both edges of 2.4 ns minimum and 5.4125 ns maximum, which is half the period less 2.4 ns. At a lower frequency the maximum becomes half that period less 2.4 ns, and the check at the capture flops is unchanged. Delay cells on the receive data centre the data-to-clock offset at the capture flops in the window (Kefalonia-LLRF block plan, Clock trees).

.. list-table:: Receive lanes, |layout|, skew report
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
     - Budget
   * - centre of the data window at the capture flops, against the clock (ns)
     - -0.048 to +0.212
     - -0.103 to -0.018
     - centred in ±2.4
   * - spread of the centres, worst lane (ns)
     - 0.244 (lane 1)
     - 0.078 (lanes 2 and 4)
     - 0.5
   * - spread of the centres, all five lanes (ns)
     - 0.259
     - 0.085
     - 1.0

The centres are those of all 170 capture flops, one at each edge for each of the 85 receive bits. No receive path fails setup or hold at any corner in the signoff command on the |layout|.

Transmit lanes
--------------

Every ``tx_amp``, ``tx_phase`` and ``tx_valid`` bit is valid at the pins from 4.2 ns before to 4.2 ns after each rising ``clk_tx`` edge at the ``clk_tx`` pin, at both corners. The block's constraints write this as an output delay against ``clk_tx`` of 4.2 ns maximum and -4.2 ns minimum. All bits of a lane change together, and only just after a rising ``clk_core`` edge, also when ``rst_core_n`` falls (llrf interface, Where requests meet).

The transmit outputs must be timed one corner at a time. A session that loads several corners at once gives ``clk_tx`` its slow latency at the fast corner too, and then shows misses on the transmit outputs that a single corner does not. The flow's stage report on the final database, which loads both corners, shows -1.222 ns of setup at ss on all 132 outputs of the |layout| for this reason. Its hold at ff is met there (+0.266 ns).

.. list-table:: Transmit lanes, |layout|
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
     - Budget
     - Run
   * - clock spread over the 33 flops of a lane, worst lane (ns)
     - 0.016
     - 0.008
     - 0.6
     - skew report
   * - flop to inverter input, worst lane (ns)
     - 0.018
     - 0.009
     - 0.3
     - skew report
   * - setup slack at the pins, worst output (ns)
     - 0.402 (``tx_amp[1]``)
     - 1.125 (``tx_amp[1]``)
     - 0
     - signoff command
   * - hold slack at the pins, worst output (ns)
     - 2.498 (``tx_phase[57]``)
     - 1.957 (``tx_amp[23]``)
     - 0
     - signoff command

Both slacks are the worst over the 132 transmit outputs, taken from the signoff command's slack of every timed endpoint. The worst output hold of the whole block is on the AHB-Lite read data (+0.210 ns at ff, on ``ahb_hrdata[8]``).

AHB-Lite and events
-------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
   * - AHB-Lite inputs
     - ``hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``hclk``
     - 9.0 and 0
     -
   * - AHB-Lite outputs
     - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     -
     - 8.0 and 0
   * - events
     - ``evt_pulse``
     - ``clk_tmg``
     - 7.0 and 0
     -
   * - scan ports in ``func``
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 2.0 and 0
     - 2.0 and 0

These budgets count from the clock at the block's port registers, taken at the register nearest the mean arrival over the port registers of that clock, and not from the clock pin. Seen from the clock pin, an input budget grows by that arrival and an output budget shrinks by it.

.. list-table:: Mean clock arrival at the port registers (ns), |layout|, signoff command (clocks check)
   :header-rows: 1

   * - Corner
     - ``clk_core``
     - ``clk_rx``
     - ``hclk``
     - ``clk_tmg``
   * - ss_100C_1v60
     - 2.637
     - 2.417
     - 1.406
     - 1.074
   * - tt_025C_1v80
     - 1.480
     - 1.331
     - 0.785
     - 0.592
   * - ff_n40C_1v95
     - 0.987
     - 0.885
     - 0.529
     - 0.394

The same arrivals apply to every scan port against the clock of its chain, and in ``shift`` to every functional port against the clock of the logic behind it.

``rst_core_n``, ``rst_rx_n`` and ``rst_tmg_n`` are asynchronous and have no timing relation to a clock at the pins. Inside the block each is bounded by 12 ns from its pin with the clock latency ignored, and its hold check is cut.

Resets
======

Each domain has its own active-low reset. A reset of one side alone never clears state that the other side reads, so no order between the resets is required, and each may be asserted and released alone. The outcome of each is given in the Kefalonia-LLRF block plan, Resets, and in the llrf interface, Where requests meet.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Assertion and release
     - Acts on
   * - ``rst_core_n``
     - 200 ns
     - asserted and released synchronously through a two-flop synchronizer in ``clk_core`` and in ``hclk``, and through a reset synchronizer in each of ``clk_rx`` and ``clk_tmg``, asserted asynchronously and released after two edges of that clock
     - the core, both pointers of every FIFO and their synchronizers, the event toggles, the bridge's request toggle, acknowledge synchronizer and ``bus_request`` register
   * - ``rst_rx_n``
     - 100 ns
     - asserted asynchronously, released through a reset synchronizer in ``clk_rx``
     - the FIFO write enable and the restart state of every lane (the capture flops have no reset)
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - sampled at every rising ``hclk`` edge, may fall at any time, must be released synchronously to ``hclk``
     - the bridge's response state and read data
   * - ``rst_tmg_n``
     - 3 ``clk_tmg`` cycles
     - asserted asynchronously, released through a reset synchronizer in ``clk_tmg``
     - the sampling of the event lines

The length of ``rst_core_n`` covers the release in the slowest receive clock (50 ns), the end of an AHB transfer in flight, and sixteen core cycles (192 ns), so the clocks must run while it is low, ``hclk`` among them, because the bridge's copy of the core reset is asserted on an ``hclk`` edge. While the core is in reset every AHB access ends with an ERROR response and has no effect. A transfer whose address phase falls at one of the first six rising ``hclk`` edges after ``rst_core_n`` rises can still get ERROR, and every later transfer is performed. No reset clears the SRAM tables, whose contents after power-up are undefined.

Test and scan
=============

The block has two timed modes, ``func`` and ``shift``. Full scan covers every flop in 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), each within one clock domain and with its negative-edge flops first. In ``shift`` every clock input runs at 25 MHz (40 ns), and every port, scan and functional, is timed with 10 ns of input and output delay against the clock of the logic behind it.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - ``func``
     - 0
     - 0
     - yes
   * - ``shift``
     - 1
     - 1
     - yes, at 40 ns
   * - scan capture
     - 1
     - 0
     - no

``scan_en`` opens every clock gate through its test enable. With ``test_mode`` at 1 every reset synchronizer passes its reset pin straight through, so that shifting a 0 through its flops never clears a domain. The reset pins then act on their domains directly, and they must be held high while the chains shift.

.. list-table:: Scan chains, |layout|, scan chain file of the final layout
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0 to 2
     - ``clk_rx``
     - 533 or 534
   * - 3 to 13
     - ``clk_core``
     - 499 or 500
   * - 14
     - ``hclk``
     - 113
   * - 15
     - ``clk_tmg``
     - 12

The chains hold 7,218 flops in all. The 85 negative-edge capture flops of the receive lanes open chain 0. The flop order of every chain is in the hand-off's scan chain description.

SRAM timing views
=================

The SRAM macros have a typical Liberty view only (tt, 1.80 V, 25 C). The block is timed at ss and ff with that view under a derate of 0.90 early and 1.10 late on the macros' cell delays, so every figure on a path through an SRAM is an estimate. These rest on the typical view:

* every SRAM read-path figure, among them the half-cycle reads from port 0 into the capture registers and the port 1 reads into the datapath (Kefalonia-LLRF block plan, Memories)
* the load limit of 27.56 fF at the read-data pins, which is the view's own limit
* the minimum period and pulse width checks at the SRAM clock pins
* the SRAM power, and with it the rail currents and the static drop

The view limits the slew at the address and mask inputs to 0.04 ns, which no cell meets. The block's limit of 1.5 ns holds at those pins instead.

Open items
==========

No item is open, and the block is signed off by the signoff command on the |layout| (``make signoff SIGNOFF_FLAGS=--record``). That run ended ``SIGNOFF PASS llrf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``. The project's own checks passed in the same run, among them the skew report at both corners, the utilization (47.89%), the scan chain check, the scan shift of all 16 chains, the four-state reset simulation, the current density check, the read-data net check and the bridge's reset race check. The table gives the smallest margins of that run.

.. list-table:: Smallest margins, |layout|
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Run
   * - setup in ``func`` at ss
     - +0.189 ns from ``u_ahb_bridge.copy_addr[6]`` to ``u_phase_loop.common_sum_held[29]``
     - 0 ns
     - signoff command (slack check)
   * - setup in ``shift`` at ss
     - +3.056 ns (recovery +0.577 ns, from ``rst_core_n`` to ``g_lane[0].u_rx_lane.sample_valid``)
     - 0 ns
     - signoff command (slack check)
   * - hold, worst corner
     - +0.028 ns at ff, from ``scan_in[8]`` to the scan input of ``u_phase_loop.offset[72]``
     - 0 ns
     - signoff command (slack check)
   * - ``clk_core`` skew at ss
     - 0.544 ns (0.249 ns at ff)
     - 0.7 ns
     - skew report
   * - clock slew at tt_025C_1v80
     - 122.2 ps at ``u_phase_loop.u_multiply_p.lower_sum[9]``
     - 150 ps
     - signoff command (clocks check)

The ECO stage repairs setup with a margin of 0.05 ns on the sign-off's extraction of the routed database, and times the nets that it adds or changes with a placement estimate, because they have no extracted parasitics in that session (before the twelfth layout they were timed with no wire at all). The worst setup path of the |layout| starts in the bridge's address copy register, as did the path that failed on the eighth layout, and ends in the phase loop (``u_phase_loop.common_sum_held[29]``). The next also starts in that register (``u_ahb_bridge.copy_addr[7]``) and ends in a sequencer's amplitude accumulator (+0.230 ns, ``g_group[1].u_sequencer.amp_acc[43]``). These margins depend on the detailed route, so a later route of the same design can give less. The ECO and its limits are described in the run record Closure of the fourth layout, sections Ninth layout and Twelfth layout.

Two things are not checked by the sign-off. Scan capture has no constraints of its own and is not timed. Current density in the supply grid is not judged, and the project's own current density check covers it instead (see Static drop).

Hand-off views
==============

``make handoff`` builds the views below into ``build/llrf/handoff/`` from the layout that the last sign-off run judged and that run's own extraction. It refuses a layout that differs from the one that the sign-off report records. ``make handoff-check`` loads each view once and fails on any load that errors, warns or finds nothing.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``llrf.gds``
     - the judged layout, filled
   * - LEF abstract
     - ``llrf.lef``
     - the pins as placed, met1 to met4 obstructed over the whole block except around each signal pin, met5 obstructed along the supply straps only
   * - Liberty models
     - ``llrf_func_ss_100C_1v60.lib``, ``llrf_func_tt_025C_1v80.lib``, ``llrf_func_ff_n40C_1v95.lib``
     - timing models in ``func``, with ``VDD`` and ``VSS`` as supply pins
   * - netlist
     - ``llrf.v``
     - without supply pins, fill, tap and decap cells left out
   * - netlist with supplies
     - ``llrf_pwr.v``
     - every cell of the layout, with supply pins
   * - SPEF
     - ``llrf_ss_100C_1v60.spef``, ``llrf_tt_025C_1v80.spef``, ``llrf_ff_n40C_1v95.spef``
     - the sign-off's extraction at each corner
   * - SDC
     - ``llrf_func.sdc``, ``llrf_shift.sdc``
     - stand-alone constraints resolved on the final database, with the port budgets at the corner that closes each mode (ss_100C_1v60 for ``func``, ff_n40C_1v95 for ``shift``)
   * - scan chain description
     - ``llrf_scan_chains.csv``
     - every chain with its clock and its flops in order, each link traced in the database

The Liberty models cannot express every relation at the pins. The receive window against ``clk_rx`` and the transmit window against the forwarded ``clk_tx`` are given in these notes instead (Receive lanes, Transmit lanes), and the chip constraints must carry them with ``clk_tx`` declared as described in Forwarded transmit clock. The models hold the ``func`` mode only, so ``shift`` is timed with ``llrf.v``, ``llrf_shift.sdc`` and the SPEF. Timing the netlist needs the SRAM macros' own Liberty view, which is typical only and is not among the hand-off views.
