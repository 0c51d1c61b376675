=======================================
First sign-off passes on routed layouts
=======================================

Three runs of ``signoff run`` on routed layouts, each feeding the next. Figures are the signoff command's own lines unless a flow log is named.

Trial: the first global route, routed as it stood
==================================================

The first global route (``11_global_route.odb`` of runs/clock_tree_and_routing.rst, RTL de67eb8, no timing repair after global routing) was detailed-routed without antenna rounds (0 violations after six iterations), filled and streamed, and the whole sign-off run on it (a copy of ``signoff/llrf.toml`` with the paths of that build, 23 minutes, DRC the longest part at 1,354 s).

Passed: lock, design, size, bench, coverage, equiv, mutants, placement, grid, gatesim, parasitics, corners, macros, power, exceptions, sdc, routing, ir, lvs, drc, goals. Failed, with the cause found and the fix taken into the next run:

.. list-table::
   :header-rows: 1

   * - Check
     - Signoff's line
     - Cause and fix
   * - structure
     - ``1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]``
     - A transfer is taken on NONSEQ and SEQ alike. Listed under ``[[allow]]`` with that reason.
   * - crossings
     - ``29151 crossings with no [[crossing]] entry``
     - No ``[[crossing]]`` entries yet. The synchronisers, the three resets and the three qualified transfers (receive FIFO words, the bridge's held request, its read response) are now listed.
   * - rtl
     - ``sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously``
     - design.json described hresetn's synchronous release as a synchronous reset. It now says ``"sync": false``.
   * - antenna
     - ``77 nets break an antenna rule``
     - The trial left out the antenna rounds after detailed routing.
   * - electrical
     - ``slew/func/ss_100C_1v60: 296 pins over; worst _106797_/Y 2.215 ns``, SRAM ``dout0`` loads up to 126.2 fF (limit 27.56), ``port_buffers: 11 ports meet logic with no buffer``
     - No repair after global routing; the scan inputs had no port buffer. Global routing now repairs slew and load, and each scan input gets a buffer at stitching.
   * - slack
     - ``setup/func/ss_100C_1v60: -1.8073 ns``; ``output_hold/shift/ss_100C_1v60: -1.555 ns ... u_ahb_bridge.read_data[4]$_DFF_PN0_/Q to ahb_hrdata[4]``
     - No setup repair after global routing. In shift every port was timed against clk_core, whose mean arrival (3.6 ns) lies 2.4 ns after hclk's. Each port is now timed against the clock of the logic behind it.
   * - constrained
     - ``input_delay/func: 16 inputs have no set_input_delay: scan_in[0] ...``
     - The func SDC left the scan ports out. They now get 2 ns outside the block against their chain's clock.
   * - clocks
     - ``slew/func/tt_025C_1v80: 179.46 ps (at most 150), u_combiner.g_group[3].amp_delayed[11]$_DFF_P_/CLK; 74 of 6899 pins over``
     - One clock buffer drove each transmit lane's 33 flops. Each lane now has two.
   * - record
     - ``runs/signoff.csv has no row``
     - Written with ``--record`` once a full run stands.

Clock tree trials on the first placement
=========================================

Three variants of the tree were built on the first stitched database with the tree step alone (no repair) and measured by ``flow/skew_report.tcl`` at ss:

.. list-table::
   :header-rows: 1

   * - Variant
     - clk_core insertion (ns)
     - clk_core skew (ns)
     - Latest pin
   * - split buffer between clock gates and registers taken out
     - 4.091
     - 0.728
     - gate-window SRAM ``clk0``
   * - split kept, sink clusters of 30 within 150 um
     - 4.229
     - 0.834
     - breakpoint table 3 ``clk1``
   * - split out, a buffer of its own on the parent net for each SRAM pin
     - 4.809
     - 1.441
     - breakpoint table 3 ``clk1``

The first variant went into the flow. In the third, the four breakpoint tables' ``clk1`` pins, which face the core's edge, came 3.5 to 4.0 ns late from buffers placed beside the macros; the other SRAM pins stood as in the first. The skew report takes the late arrival of the edge each pin's setup check uses. Rising edges arrive about 0.45 ns after falling ones at the SRAM pins (4.09 against 3.63 ns), since the leaf driving an SRAM pin is heavily loaded.

Second layout
=============

RTL de67eb8, flow at 6e28a6c, ``make signoff THREADS=8``. The gate-window SRAM's port-0 edge now lies 3.4 um inside a routing cell, and global routing reported no overflow, before and after repair. From ``reports/11_global_route.txt``, after repair on global-route parasitics (both corners in one session): clk_core -0.260 ns (19 endpoints), bounded crossings -0.172 ns (48), clk_rx +0.186, hold +0.029. Detailed routing reached 0 violations; two antenna rounds left 16 nets over the rule.

The sign-off run was stopped during DRC, after LVS had passed (11 of 11 items). Its findings:

.. list-table::
   :header-rows: 1

   * - Check
     - Signoff's line
     - Cause and fix
   * - grid, ir
     - ``972 supply pins are on no net of their kind``; ``the current of rx_iq_79_delay_0 ... cannot be counted``
     - ``global_connect`` skips cells marked dont_touch, and the receive delay cells were. The finishing stage now lifts dont_touch first.
   * - antenna
     - ``16 nets break an antenna rule: ... net2926 on met4 at u_tables.u_offset_ram.u_sram/din0[9] (ratio 23392.40, at most 7850.96)``
     - Long met4 wires into SRAM inputs; one diode a round was not enough. The ECO stage repeats the repair up to four times.
   * - electrical
     - ``slew/func/ss_100C_1v60: 3 pins over; worst u_tables.u_window_ram.u_sram/addr0[6] 1.697 ns``; ``u_tables.u_integrator_ram.u_sram/dout1[27] 34.11 fF (at most 27.56)``
     - Left after global-route repair; the ECO stage repairs on the extracted routing.
   * - slack
     - ``setup/func/ss_100C_1v60: -0.53721 ns (at least 0), u_ahb_bridge.held_addr[4]$_DFFE_PP_/Q to u_ahb_bridge.response_data[1]$_DFFE_PP_/D; 94 of 14200 endpoints miss``
     - The bridge's bounded crossing into the register read path. The ECO stage repairs setup on the extracted routing. Hold passed at every corner in both modes.
   * - clocks
     - ``slew/func/tt_025C_1v80: 206.93 ps (at most 150) ... 80 of 6899 pins over``
     - The sign-off's own register table (``sta.tsv``) gives 0.27 to 0.33 ns at the SRAM clock pins, worst at the breakpoint tables' unused ``clk1`` pins on the core's edge, and the flops of the same leaves over the limit. The unused port's clock is now tied low in ``sram_512x32`` (an RTL change for this reason), and each used SRAM clock pin gets a clkbuf_16 of its own beside it.
   * - sdc
     - ``input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns``
     - ``signoff/llrf.toml`` now gives the scan ports' func budget of 0 to 2 ns.

Passed on the second layout: lock, design, size, bench, structure, mutants, coverage, equiv, crossings (9 of 9), placement, gatesim, parasitics, corners, macros, power, exceptions, constrained, routing, rtl, lvs.

From the same run's clock-tree stage report (``reports/10_cts.txt``, placement estimate): the transmit branch sits 0.489 to 0.504 ns above its flops at ss, against 0.5, with a spread of at most 0.013 ns in a lane and 0.017 ns to the inverter; clk_rx insertion 2.571 ns at ss.

Third layout: the full ``make signoff``
=======================================

RTL 12d4d0b (the breakpoint tables' unused ``clk1`` tied low), with the flow of the commit that adds this section (the ECO stage left out of the chain), ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from synthesis to the project's own checks. Two receive delay cells an input: with three, the window centre had come 0.61 to 0.75 ns after the clock at ss on the clock-tree database, leaving +0.03 ns of setup.

Flow figures, both corners in one session (``reports/*.txt``): after the tree, clk_core +0.19 ns on the placement estimate; after global routing and its repair, clk_core -0.140 ns (19 endpoints), bounded crossings -0.273 ns (3), no overflow before or after repair; after detailed routing on the flow's own extraction, clk_core -0.150 ns (7), bounded crossings -0.116 ns (2), hold +0.043 ns. Detailed routing reached 0 violations; two antenna rounds added 1,294 and then further diodes and left 7 nets.

The signoff command (``SIGNOFF FAIL llrf (not signed off): 25 passed; failed: antenna, slack, clocks, electrical``, before ``signoff/pending`` existed) passed lock, design, size, bench, structure, equiv, mutants, coverage, crossings, placement, grid, gatesim, parasitics, corners, macros, power, constrained, exceptions, routing, sdc, ir, rtl, lvs (11 of 11 items, 859 s), drc (3 of 3, 1,528 s) and goals, and wrote ``runs/signoff.csv``. Its failures, each made a row of ``signoff/pending``::

   fail nets: 7 nets break an antenna rule: net2929 on met4 at u_tables.u_offset_ram.u_sram/din0[9] (ratio 23860.93, at most 11676.32) ...
   fail slew/func/ss_100C_1v60: 19 pins over; worst u_tables.u_bp_ram_0.u_sram/addr0[0] 1.772 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_tables.bus_rdata[24]$_DFF_PN0_/Q 130.1 fF (at most 115.4)
   fail setup/func/ss_100C_1v60: -0.44458 ns (at least 0), u_ahb_bridge.held_addr[4]$_DFFE_PP_/Q to u_ahb_bridge.response_data[6]$_DFFE_PP_/D; 38 of 14186 endpoints miss, by 3.705 ns in all
   fail setup/shift/ss_100C_1v60: -0.44458 ns ... 22 of 14503 endpoints miss, by 1.622 ns in all
   fail slew/func/tt_025C_1v80: 217.82 ps (at most 150), g_group[3].u_sequencer.g_word[3].word_value[26]$_DFF_P_/CLK; 6 of 6899 pins over

Hold passed in both modes at every corner (worst +0.042 ns). Figures: 66,666 cells at synthesis, 0.561 mm2 of cells, die 4.92 mm2, 3.12 m of wire, 108.2 mW.

The project's own checks on the finished layout, the skew report reading the sign-off's parasitics for its corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
     - Budget
   * - clk_core insertion (ns)
     - 3.860 (miss)
     - 1.438
     - 3.5
   * - clk_core skew (ns)
     - 0.600
     - 0.217
     - 0.7
   * - clk_rx insertion at the capture flops (ns)
     - 2.385
     - 0.920
     - 3.0
   * - receive centres, window of ±2.4 ns (ns)
     - +0.117 to +0.349
     - -0.070 to +0.020
     - centred
   * - receive spread, worst lane and all five (ns)
     - 0.209 and 0.232
     - 0.081 and 0.090
     - 0.5 and 1.0
   * - transmit spread per lane, flop to inverter (ns)
     - 0.016 and 0.020
     - 0.008 and 0.010
     - 0.6 and 0.3

Utilization of the routed block, cells, taps and macros over the core, fill left out: 48.11% (77,751 cells with 560,964 um2, 40,722 taps with 50,951 um2, 7 macros with 1,710,292 um2, over a core of 4,826,884 um2, 2,825.78 by 1,708.16 um; die 2,845.90 by 1,729.04 um). The scan chain check, the scan shift (16 of 16 chains give back their input in 1,608 cycles at 40 ns) and their bad cases ran in the same target.

The ECO stage
=============

``flow/eco.tcl`` extracts the routed database, buffers SRAM inputs that break the antenna rule, repairs slew, load, setup and hold with unchanged cells locked, and routes again only the nets that changed. On this layout's ``12_route.odb`` it buffered the 7 SRAM inputs, changed 151 cells and took the wires off 466 nets, and its detailed route then stopped::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(40.25, 626.79) end=(36.11, 627.13), layer met1 on net clknet_leaf_8_clk_rx_buffered

(65 such lines). A scan of every net's wire after the repair and again after the incremental global route found no segment that is neither horizontal nor vertical, so the cause lies in what the router reads besides the wires and is not yet found. The stage stays out of the chain, and the layout is finished from ``12_route.odb``.

Fourth layout: SRAM input buffers and setup margin at global routing
=====================================================================

Same RTL (12d4d0b), with two changes to the global-route stage that the third layout's sign-off called for: each SRAM input whose net spans more than 150 um gets a buffer beside its pin (322 buffers), so that the long wire ends at a standard-cell input; and setup is repaired there with 0.3 ns of margin, the difference between the signoff command's and the flow's reading of the bounded crossing (-0.445 against -0.116 ns). ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from the global-route stage on.

Flow figures: after global routing and repair, bounded crossings +0.217 ns (from -0.273), clk_core -0.120 ns (4 endpoints), no overflow; after detailed routing, 0 violations, and antenna violations fell from 50 nets after the first pass to 0 after the second round.

The signoff command, with the third layout's pending list in place: antenna and the slews at ss now pass (their rows were removed), and what stays open is::

   fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_tables.u_integrator_ram.u_sram/dout1[21] 74.67 fF (at most 27.56), u_tables.u_bp_ram_3.u_sram/dout0[13] 51.34 fF (at most 27.56)
   fail setup/func/ss_100C_1v60: -0.18321 ns (at least 0), u_tables.u_integrator_ram.u_sram/dout0[9] to u_tables.bus_rdata[9]$_DFF_PN0_/D; 8 of 14204 endpoints miss, by 0.4861 ns in all
   fail setup/shift/ss_100C_1v60: -0.055665 ns (at least 0), u_ahb_bridge.held_addr[4]$_DFFE_PP_/Q to u_ahb_bridge.response_data[6]$_DFFE_PP_/D; 1 of 14569 endpoints miss, by 0.05566 ns in all
   fail slew/func/tt_025C_1v80: 227.96 ps (at most 150), g_group[3].u_sequencer.g_word[3].word_value[26]$_DFF_P_/CLK; 6 of 6899 pins over

The load misses now stand at all three corners, since the same two pins are over at each. The worst setup path is an SRAM read with half a cycle on the typical-only view, so its figure is an estimate.

Everything else passed, DRC (3 of 3, 1,428 s) and LVS (11 of 11) among them; hold +0.040 ns at worst. Figures: 0.562 mm2 of cells, 3.14 m of wire, 108.3 mW. The project's own checks on the finished layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
     - Budget
   * - clk_core insertion (ns)
     - 3.903 (miss)
     - 1.452
     - 3.5
   * - clk_core skew (ns)
     - 0.623
     - 0.224
     - 0.7
   * - clk_rx insertion at the capture flops (ns)
     - 2.389
     - 0.921
     - 3.0
   * - receive centres, window of ±2.4 ns (ns)
     - +0.109 to +0.356
     - -0.072 to +0.024
     - centred
   * - receive spread, worst lane and all five (ns)
     - 0.223 and 0.248
     - 0.086 and 0.096
     - 0.5 and 1.0
   * - transmit spread per lane, flop to inverter (ns)
     - 0.015 and 0.021
     - 0.008 and 0.010
     - 0.6 and 0.3

Utilization 48.14% (77,306 cells with 562,376 um2, 40,722 taps with 50,951 um2, 7 macros with 1,710,292 um2, over the core of 4,826,884 um2). ``runs/signoff.csv`` now holds this run's figures.
