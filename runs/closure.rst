============================
Closure of the fourth layout
============================

The fourth layout (runs/first_signoff.rst) left five classes of miss: setup at ss in ``func`` on the SRAM read paths into the bus read register (-0.183 ns), setup at ss in ``shift`` on the bridge's bounded crossing (-0.056 ns), load on two SRAM read-data pins (74.67 and 51.34 fF against 27.56 fF), clock slew at typical behind one sequencer clock gate (227.96 ps against 150 ps), and clk_core insertion at ss in the project's skew report (3.903 ns against 3.5). The routed-database ECO was out of the chain. This record covers the causes, the fixes and the layouts that followed. Figures are the signoff command's own lines unless a flow report is named.

Causes and fixes
================

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Class
     - Cause, as the reports showed it
     - Fix
   * - setup, ``func``
     - One 32-bit register (``u_tables.bus_rdata``) took port 0 of all seven macros, spread over 2.8 mm, in the half cycle after the falling-edge launch (worst ``u_integrator_ram.u_sram/dout0[9]`` to ``bus_rdata[9]``).
     - RTL: a capture register beside each macro's port 0 (``u_tables.*_read_data``), the table select into ``bus_rdata`` in the next cycle with a whole cycle. A table read answers two core cycles later (interface description, Transfer timing).
   * - setup, ``shift``
     - The held address and data (``hclk``) drove the register decode and mux, every register's write data and the table access combinationally in ``clk_core``, under the 12 ns bound. The AHB request exception reached 2,089 endpoints (OpenSTA, one path per endpoint from ``held_*`` to ``clk_core``, on the clock-tree database of the old RTL).
     - RTL: the bridge copies the held request into ``clk_core`` registers on the synchronized toggle, so the crossing is flop to flop. The exception now reaches 47 endpoints, the copies. The sign-off's count of excepted endpoints fell from 12,684 to 4,288 (of 32,277 timed) on the fifth layout, and is 4,410 of 32,338 on the tenth. The change was reviewed first (design review T1 to T3), and T1 made ``hresetn`` a sampled reset.
   * - load on read-data pins
     - The first load of each pin lay up to 500 um away, since four word registers of a sequencer and the bus select hung on every port-0 pin.
     - Each used read-data pin now drives one capture flop, placed by the placement stage in the first row beyond the macro halo in front of the pin. The floorplan check holds every load within 25 um (farthest 22.3 um). The longest read-data net at global route had 165.6 um of guides on the fifth layout, against 545.1 um on the fourth layout's placement (tenth layout: see Read-data nets at global route).
   * - clock slew at typical
     - The 32 registers of a sequencer word gate lie along the breakpoint table's edge, up to 959 um apart, and the gate drove them directly.
     - Each gate drives mid buffers of at most four leaves of at most 20 registers within 150 um. The clock stage report lists every gate: the largest span was 716 um over 7 leaves on the fifth layout, and the worst register clock slew behind a gate 0.124 ns at ss on the placement estimate (989.5 um and 0.129 ns on the tenth).
   * - clk_core insertion
     - The tree builder's tree had seven clkbuf_16 levels, with overloaded stages (0.73 ns into 0.49 pF with 0.74 ns of input slew).
     - The tree is laid out by the clock stage (specification, Clock trees): spine, tap, mid and leaf levels by bisection from the south pin, trunk nets at twice width and spacing, gates and outer registers on side trees balanced by measurement.
   * - ECO out of the chain
     - ``extract_parasitics`` joins every wire into long paths (odb ``orderWires``), and the router reads a turn into an extended end as one diagonal segment (DRT-1010). 498 such segments on 391 nets after extraction, none before.
     - The ECO reads the route stage's SPEF and extracts only after ``write_db``. It routed clean on the fourth layout (20 min 41 s at 4 threads).

Fifth layout
============

RTL 78dae99, flow f2e693a and 1b916e3. ``make final`` at 8 threads, then ``signoff run signoff/llrf.toml --record`` (``runs/signoff.csv``).

Global route: 0 overflow; clk_core +0.226 ns, the bounded crossings +7.860 ns, hold +0.027 ns (``reports/11_global_route.txt``, placement-estimate clock arrivals 2.141 to 2.802 ns at ss). Detailed route: 0 violations; clk_core +0.163 ns, hold 0.000 ns (``reports/12_route.txt``).

The ECO on this database broke the clock trunk: ``clk_core_buffered`` kept 286 um of its 974 um of wire (the pin and the spine drivers lie 937 um apart), and its extracted load fell from 0.144 to 0.054 pF. None of the trunk's cells had changed. The trunk nets carry the non-default rule, which the fourth layout did not have. The ECO's own extraction then read clk_core -0.217 ns and hold -0.044 ns. The layout was therefore finished from the routed database without the ECO, by copying ``12_route.odb`` in place of ``12_eco.odb`` by hand before ``make final``. This run does not stand for the chain as committed.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Fourth layout
     - Fifth layout
   * - setup at ss, ``func`` / ``shift`` (ns)
     - -0.183 / -0.056
     - +0.037 / +3.223
   * - hold, worst corner (ns)
     - +0.040
     - +0.006 (ff)
   * - load on read-data pins
     - 2 pins over
     - passes
   * - clock slew at typical
     - 227.96 ps, 6 pins
     - 530.79 ps, 1,328 pins (``g_lane[3].u_rx_lane.g_entry[6].word[4]``)
   * - receive port skew at ss
     - passes
     - ``0.51055 ns (at most 0.5), g_lane[2].u_rx_lane.fall_data[5]$_DFF_N_/CLK_N at 1.85, mean 2.36; 3 of 167``
   * - clk_core insertion / skew at ss, skew report (ns)
     - 3.903 / 0.623
     - 3.256 / 0.960 (latest ``u_integrator_ram.u_sram/clk0``)
   * - clk_core insertion / skew at ff (ns)
     - 1.452 / 0.224
     - 1.168 / 0.320
   * - excepted endpoints
     - 12,684 of 31,411
     - 4,288 of 32,277
   * - cells at synthesis, placed
     - 66,666, 77,306
     - 66,467, 73,937
   * - die (um)
     - 2,845.90 by 1,729.04
     - 2,851.42 by 1,729.04
   * - utilization
     - 48.14%
     - 47.72%
   * - power, IR drop
     - 108.3 mW, within 3%
     - 105.4 mW, 4.84 mV (0.27%)
   * - DRC, LVS, antenna
     - pass
     - pass

Passed: 26 checks, among them lvs, drc (1,338 s), equiv, gatesim, crossings, mutants (29 of 30, 20 of 20), coverage (100% of lines, 99.6% of branches) and the bench's 12 runs. Failed: slack and electrical only on their pending rows (nothing failed under them any more), and clocks on the two rows above. The project's own checks on this layout: utilization 47.72% passes, the scan chain check and the scan shift pass (16 of 16 chains), the four-state reset simulation passes, and the skew report fails on clk_core skew at ss only (receive spread at most 0.294 ns in a lane and 0.299 ns across all five, clk_rx insertion 2.198 ns, transmit spread at most 0.018 ns and 0.022 ns to the inverter).

Three faults of this layout were taken into the next one:

* The outline was taken from the utilization rule, which gave a core 5.5 um wider once the capture registers were added. The floorplan now keeps the core frozen at 2,825.78 by 1,708.16 um.
* Given its roots, the tree builder builds below a clock gate only if the gate's output net is listed too. The receive FIFO entry gates each drove their 33 registers directly. The gated nets of ``clk_rx``, ``hclk`` and ``clk_tmg`` are now listed.
* The integrator table's port-0 clock came latest of the tree: its first buffer, a clkbuf_4, drove about 600 um of wire, and the falling edge arrived 0.5 ns after the rising one. Both SRAM clock buffers are now clkbuf_16, with balancing buffers in front of the pin buffer where the estimate shows the pin early, and the outer trees are balanced per mid buffer.

Sixth layout
============

RTL 78dae99, flow 79e4015: the frozen outline, the gated nets of the other clocks given to the tree builder, both SRAM clock buffers clkbuf_16 and the outer trees balanced per mid buffer. ``make route`` at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage report
     - Fifth layout
     - Sixth layout
   * - clock tree, clk_core insertion at ss, placement estimate (ns)
     - 2.300 to 3.023 (skew 0.724)
     - 2.399 to 2.983 (skew 0.584)
   * - global route, overflow, clk_core setup / hold (ns)
     - 0, +0.226 / +0.027
     - 0, +0.063 / +0.044
   * - detailed route, violations, clk_core setup / hold (ns)
     - 0, +0.163 / 0.000
     - 0, +0.345 / 0.000
   * - detailed route, clk_core insertion at ss, flow extraction (ns)
     - 2.076 to 2.760
     - 2.090 to 2.935

The ECO, with the trunk rerouted whole (it routed this way clean on the fifth layout's database, +0.230 ns setup and +0.045 ns hold for clk_core, every net connected), stopped on the sixth layout in its detailed route with ``[ERROR DRT-1231] Pin u_registers.harmonic\[12\]$_DFFE_PN0P_/RESET_B does not have access point``, on a flop that the ECO had not changed. The fix that the sign-off's notes give for this message (destroy the wires of the nets named and route again) is not yet in the stage. The sixth layout was finished from the routed database as the fifth was, and only the timing checks of the signoff command were run on it (below); DRC, LVS and the project's own checks were not run on it.

``signoff run signoff/llrf.toml --only parasitics,clocks,slack,electrical`` on the sixth layout: slack passes (setup +0.043 ns in ``func`` and +1.190 ns in ``shift`` at ss, hold +0.025 ns), electrical passes, and the clock slew at typical now passes (126 ps worst, against 530.79 ps on the fifth). Clocks fails on receive port skew only: ``0.55766 ns (at most 0.5), g_lane[1].u_rx_lane.fall_data[3]$_DFF_N_/CLK_N at 1.846, mean 2.404; 45 of 167 port registers over``. The falling-edge capture flops see the ``clk_rx`` tree about 0.12 ns ahead of the rising-edge ones, and the 5% derates widen the spread at ss. This is the next fix: the capture flops of both edges on one leaf level, or a delay in front of the falling-edge flops' clock.

Seventh layout
==============

RTL 78dae99, flow 3cf5ed1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout, 1 h 50 min from synthesis to the last own check, with the ECO stage in the chain.

Receive port skew
-----------------

The diagnosis on the sixth layout was wrong. Sign-off holds every register on a receive port path within 0.5 ns of the mean ``clk_rx`` arrival over all its registers, and that mean (2.404 ns at ss) is set by the 1,320 FIFO entry registers behind their clock gates, which arrive at 2.54 ns. The capture flops arrived at 1.85 to 1.92 ns (falling edge) and 1.99 to 2.09 ns (rising edge), measured with the arrival function of the signoff command's SDC library on the sixth layout with the sign-off's ss extraction. The data window was early as well: the skew report gave the window centre 0.30 to 0.71 ns after the clock at the flops at ss.

The clock stage now gives the capture flops of each leaf and clock edge a clkbuf_8 of their own below the leaf, and more in front of it, until they are within 0.1 ns of the ``clk_rx`` mean on the estimate (162 flops in 36 groups, worst 0.12 ns from the mean at the tree stage).

clk_core balance
----------------

The balance buffers in front of SRAM pins, gates and outer mid buffers were counted once from the first estimate, at 0.35 ns a clkbuf_8. A clkbuf_8 adds 0.15 to 0.35 ns there, depending on the wire that it takes over, and the outer groups came up to 0.36 ns ahead of the middle register after routing. The stage now adds one buffer a round and times the tree again, with a limit of 0.1 ns (five rounds, 167 buffers). The gate taps each take four gates instead of eight: a tap with twelve loads had 0.62 ns of slew at the gates' clock pins and 0.87 ns through a gate. On the sixth layout the skew report gave 0.806 ns at ss, which had not been measured before.

ECO stage
---------

With the DRT-1231 nets unrouted and routed again, the ECO on the sixth layout's database got past DRT-1231, then stopped with 1,023 shorts and spacing violations that no search iteration removed, between changed nets and the stored wires of untouched ones (the trunk's wide nets among them). The stage now routes every signal net again from the guides of the incremental global route once any cell has changed, and passes an unchanged database through. On the sixth layout's database that routed clean (0 violations, 0 open nets, 48 min at 8 threads beside other runs), with clk_core at +0.301 ns and hold at +0.053 ns on the flow's extraction. On the seventh the ECO changed 90 cells (6 added) and routed 70,384 nets clean.

Result
------

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Sixth layout
     - Seventh layout
   * - clock tree, clk_core at ss, placement estimate (ns)
     - 2.399 to 2.983
     - 2.634 to 3.024
   * - global route, overflow, clk_core setup / hold (ns)
     - 0, +0.063 / +0.044
     - 0, +0.053 / +0.057
   * - detailed route, violations, clk_core setup / hold (ns)
     - 0, +0.345 / 0.000
     - 0, +0.248 / +0.026
   * - ECO
     - stopped (DRT-1231)
     - 90 cells, routed clean, clk_core +0.244 / hold +0.030
   * - setup at ss, ``func`` / ``shift`` (ns)
     - +0.043 / +1.190
     - +0.124 / +1.044
   * - hold, worst corner (ns)
     - +0.025
     - +0.033 (ff)
   * - receive port skew at ss (ns)
     - 0.558, 45 of 167 over
     - 0.091, 0 over
   * - receive window centre at ss, skew report (ns)
     - +0.30 to +0.71
     - -0.11 to +0.19
   * - clock slew at typical (ps)
     - 126
     - 125
   * - clk_core skew at ss, sign-off / skew report (ns)
     - 0.767 / 0.806
     - 0.687 / 0.722
   * - clk_core insertion at ss / ff, skew report (ns)
     - 3.113 / 1.108
     - 3.194 / 1.183
   * - IR drop VDD / VSS
     - not run
     - 0.268% / 0.248%
   * - DRC, LVS, antenna
     - not run
     - pass

``signoff run`` gave ``SIGNOFF FAIL llrf (not signed off): 27 passed; failed: clocks``, and the one item that failed under clocks was the pending row of the receive port skew, which nothing failed under any more (``remove the row``). Every other check passed, DRC (0 violations, 1,368 s) and LVS among them. The own checks passed except the skew report, with ``skew 0.722 ns FAIL (budget 0.700 ns)`` at ss: earliest ``u_tables.breakpoint_3_read_data[23]`` at 2.472 ns, latest ``g_group[3].u_sequencer.g_word[3].word_value[10]`` at 3.194 ns.

The routed arrivals, against the tree stage's estimate of the same database, show the cause of the remaining skew. The band registers came 0.26 ns earlier on average (0.15 to 0.42 ns), the outer registers 0.32 ns, the SRAM pins 0.22 ns and the transmit flops 0.30 ns, while the gated registers came within 0.04 ns of the estimate. On the band's path the input buffer, a spine driver and a tap took 0.07, 0.12 and 0.06 ns less than estimated: the estimate charges the trunk's wide, double-spaced met3 and met4 wires at the met3 capacitance (0.293 pF estimated, 0.219 pF extracted on the input net). The gates had been balanced to the estimated middle, so all 512 gated registers came last, 2.7 to 3.0 ns against a band at 2.3 to 2.6 ns. The next layout balances the gates to 0.25 ns ahead of the middle register.

Eighth layout
=============

RTL 78dae99, flow 4def630: the seventh layout's flow with the sequencer gates balanced to 0.25 ns ahead of the middle register. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout, 2 h 7 min from synthesis to the last own check. This is release 1.0.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Seventh layout
     - Eighth layout
   * - clock tree, clk_core at ss, placement estimate (ns)
     - 2.634 to 3.024
     - 2.415 to 3.024
   * - global route, overflow, clk_core setup / hold (ns)
     - 0, +0.053 / +0.057
     - 0, +0.064 / +0.052
   * - global route, clk_core at ss (ns)
     - 2.439 to 3.004
     - 2.371 to 2.843
   * - detailed route, clk_core setup / hold (ns), flow extraction
     - +0.248 / +0.026
     - -0.014 / -0.000 (one endpoint each)
   * - detailed route, clk_core at ss (ns), flow extraction
     - 2.248 to 2.999
     - 2.254 to 2.761
   * - ECO
     - 90 cells, clk_core +0.244 / +0.030
     - 95 cells (9 added), clk_core +0.182 / +0.032, 0 router violations, 0 open nets
   * - setup at ss, ``func`` / ``shift`` (ns)
     - +0.124 / +1.044
     - -0.021 (1 endpoint) / +1.202
   * - hold, worst corner (ns)
     - +0.033
     - +0.030 (ff)
   * - receive port skew at ss (ns)
     - 0.091
     - 0.093
   * - clk_core skew at ss, sign-off / skew report (ns)
     - 0.687 / 0.722
     - 0.587 / 0.702
   * - clk_core insertion at ss / ff, skew report (ns)
     - 3.194 / 1.183
     - 3.182 / 1.175
   * - IR drop VDD / VSS
     - 0.268% / 0.248%
     - 0.268% / 0.248%
   * - utilization
     - 47.97%
     - 47.98%
   * - DRC, LVS, antenna
     - pass
     - pass

``signoff run`` gave ``SIGNOFF FAIL llrf (not signed off): 27 passed; failed: slack``. The one failing item was ``setup/func/ss_100C_1v60: -0.021299 ns (at least 0), u_ahb_bridge.copy_addr[7]$_DFFE_PP_/Q to g_group[3].u_sequencer.amp_acc[36]$_DFFE_PN0P_/D; 1 of 14746 endpoints miss``. The launch register sits in the band (clock at 2.795 ns), and the path is a register write that crosses to the east group with 10.85 ns of data path. The ECO stage saw the block on the route stage's own extraction, where clk_core had +0.182 ns after its repair, and the sign-off extracts the slow corner with maximum RC. The ECO's setup margin of 0.05 ns did not cover that difference. The next ECO round reads the sign-off's slow extraction in place of the flow's, as the sign-off's closing notes give for an ECO.

The own checks passed except the skew report at ss: ``skew 0.702 ns FAIL (budget 0.700 ns)``, earliest ``u_tables.breakpoint_3_read_data[23]`` at 2.481 ns, latest ``u_tables.u_integrator_ram.u_sram/clk0`` at 3.182 ns. The gated registers are no longer the latest. This is the third well-founded fix that misses the skew target (0.960 ns with the bisected tree on the fifth layout, 0.722 ns with the balance in rounds on the seventh, 0.702 ns here), so it stays in ``signoff/pending`` with its best figure. What limits it is that the clock stage balances on the placement estimate, which misjudges the routed trunk and the long wires to the SRAM clock pins by 0.2 to 0.3 ns. Balancing again on the global route's parasitics, or a small clock ECO on the routed database, is the next attempt.

Ninth layout
============

RTL 78dae99, flow e99340b: the eighth layout's flow up to the detailed route, with two changes in the ECO stage. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout. The stages up to the detailed route gave the eighth layout's files again (synthesized netlist and global-route report identical), so the routed database is the eighth's.

ECO on the sign-off's extraction
--------------------------------

A new stage, ``make route-parasitics``, runs ``signoff run signoff/llrf.toml --only parasitics`` on ``12_route.odb``, and the ECO reads its SPEF with maximum RC at ss and minimum RC at ff, in place of the route stage's own extraction. On that extraction the routed database reads clk_core -0.113 ns at ss (3 endpoints) before the repair, where the route stage's own extraction read -0.014 ns. The extraction takes 75 s.

SRAM clock pins
---------------

On the same extraction the ten used SRAM clock pins came 0.131 to 0.462 ns after the middle register at ss (late arrival of the setup edge, as in the skew report), and ``u_tables.u_integrator_ram.u_sram/clk0`` was the latest pin of clk_core. The clock stage had balanced them on the placement estimate, which misjudges their long wires from the taps. The ECO now takes out a balance buffer in front of an SRAM pin's driver while the pin is later than the middle register by more than half of that buffer's delay, and times the tree again after each round:

::

   eco: round 1, u_tables.u_integrator_ram.u_sram/clk0 +0.462 ns from the middle register, sram_clock_4_balance_ (0.210 ns) taken out
   eco: round 2, u_tables.u_integrator_ram.u_sram/clk0 +0.246 ns from the middle register, sram_clock_4_balance (0.353 ns) taken out
   eco: 14 balance buffers taken out in front of SRAM clock pins
   eco: 147 cells added, resized, moved or taken out (9 added, 14 taken out); 389 nets changed, 70501 nets routed again
   eco: 0 router violations, 0 open nets

The SRAM pins then lay between 2.677 and 2.811 ns against registers at 2.475 to 3.054 ns (middle 2.762 ns) on the routed database. Two earlier versions of the step were stopped during their detailed route. The first measured the midway arrival of the launch edge, as the signoff command's SDC library gives it, which put the integrator table's clk0 0.26 ns nearer the middle than the skew report does. The second read the arrivals without timing the graph again between rounds, saw the same arrival in the second round and took out a second buffer on five pins. The stage now measures as the skew report does and times the graph at the start of each round.

The repair ran with the setup margin of 0.05 ns and reached +0.081 ns for clk_core in its own view, in which the nets that it changed are timed with wire-load models (EST-0027), since they have no extracted or estimated parasitics in that session. After the route, the sign-off read +0.009 ns on a different endpoint of the same launch register. The margin left is small, and it is a known weakness of this ECO that it does not see its own changed nets as routed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Eighth layout
     - Ninth layout
   * - ECO input, clk_core setup / hold (ns)
     - -0.014 / -0.000, flow extraction
     - -0.113 / +0.014, sign-off extraction
   * - ECO
     - 95 cells (9 added), clk_core +0.182 / +0.032
     - 147 cells (9 added, 14 taken out), clk_core +0.277 / +0.027, 0 router violations, 0 open nets
   * - setup at ss, ``func`` / ``shift`` (ns)
     - -0.021 (1 endpoint) / +1.202
     - +0.009 / +1.270
   * - hold, worst corner (ns)
     - +0.030 (ff)
     - +0.031 (ff)
   * - receive port skew at ss (ns)
     - 0.093
     - 0.094
   * - clk_core skew at ss, sign-off / skew report (ns)
     - 0.587 / 0.702
     - 0.582 / 0.554
   * - clk_core insertion at ss / ff, skew report (ns)
     - 3.182 / 1.175
     - 3.036 / 1.126
   * - clk_core skew at ff, skew report (ns)
     - 0.264
     - 0.216
   * - clock slew at typical (ps)
     - 124.3
     - 123.5
   * - IR drop VDD / VSS
     - 0.268% / 0.248%
     - 0.268% / 0.247%
   * - power (mW)
     - 106.5
     - 106.4
   * - utilization
     - 47.98%
     - 47.98%
   * - DRC, LVS, antenna
     - pass
     - pass

``signoff run`` gave ``SIGNOFF PASS llrf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``, and ``make signoff`` ended ``signoff command and own checks completed without failure`` after 2 h 16 min. The skew report passed at both corners (earliest ``u_tables.breakpoint_3_read_data[23]`` at 2.482 ns, latest ``u_registers.gain_c[3]`` at 3.036 ns at ss), as did utilization (47.98%), the scan chain check, the scan shift (16 of 16 chains) and the four-state reset simulation, each with its bad case failing as it must. ``signoff/pending`` is empty. The worst setup path at ss is ``u_ahb_bridge.copy_addr[7]`` to ``u_ahb_bridge.response_data[1]`` at +0.009 ns, from the same launch register as the eighth layout's miss. The same ECO on a copy of the eighth layout's build, made before this run, gave the same figures.

The lock check is not applicable in a checkout that stands alone, and ``record`` is not applicable to a run with ``--record``, which wrote ``runs/signoff.csv``.

Ninth layout rebuilt
--------------------

The ninth layout was built again on a new machine with signoff 1.6d, by ``make signoff THREADS=8`` on a clean checkout of commit e99340b, in 2 h 8 min from synthesis to the last own check. Every stage gave the same figures: the global placement ended at the same wire length in the same iteration, the ECO took out the same 14 balance buffers, and the sign-off's setup slack (+0.008626 ns), hold slack (+0.030586 ns), cell area, wire length and power equal those of the first build to the last digit.

``signoff run`` ended ``SIGNOFF FAIL llrf (not signed off): 28 passed; failed: record``, on ``excepted_endpoints: 4410, recorded as 4396``. Commit e99340b holds the ``runs/signoff.csv`` of the eighth layout, since the first build of the ninth wrote its record with ``--record`` and that record came to main only in commit 27163ea. Every own check passed. The same build was then judged again from a checkout of commit 27163ea, where no stage had changed and ``make signoff`` ran only the signoff command and the own checks. It ended ``SIGNOFF PASS llrf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`` and ``signoff command and own checks completed without failure``, with ``record`` passing all 19 of its items. Release 1.1 is therefore commit 27163ea, the first commit at which ``make signoff`` on a clean checkout passes whole.

Tenth layout
============

RTL 78dae99, flow 7f5a219: the ninth layout's flow with met5 straps of 3.2 um in place of 1.6 um (runs/current_density.rst). The project's new current density check had found one via4 at 1.083 of the kit's DC limit on the ninth layout, at the node where the drop analysis feeds an SRAM's whole current into its ring. The stages up to taps were copied from the clean build of e99340b, whose inputs to them are the same, and ``make signoff`` reran from the power grid. ``make signoff SIGNOFF_FLAGS=--record`` then judged the same build from a checkout of 7f5a219, where no stage reran, and wrote ``runs/signoff.csv``.

Global placement ended at the same wire length in the same iteration, and the global route stage's own report gave the same worst slacks as on the ninth layout (``worst slack max -1.42``, ``worst slack min 0.05``). The detailed route came out differently, with one antenna net left after its third round, which the ECO repaired. The ECO took out 13 of the 19 SRAM balance buffers and changed 149 cells (6 added, 13 taken out).

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Ninth layout
     - Tenth layout
   * - setup at ss, ``func`` / ``shift`` (ns)
     - +0.009 / +1.270
     - +0.165 / +1.285
   * - worst setup path at ss
     - ``u_ahb_bridge.copy_addr[7]`` to ``u_ahb_bridge.response_data[1]``
     - ``u_ahb_bridge.copy_addr[15]`` to ``g_group[3].u_sequencer.phase_acc[41]``
   * - hold, worst corner (ns)
     - +0.031 (ff)
     - +0.031 (ff)
   * - clk_core insertion / skew at ss, skew report (ns)
     - 3.036 / 0.554
     - 2.969 / 0.510
   * - clk_core insertion / skew at ff, skew report (ns)
     - 1.126 / 0.216
     - 1.102 / 0.196
   * - receive spread at ss, all lanes (ns)
     - 0.312
     - 0.308
   * - receive port skew at ss (ns)
     - 0.094
     - 0.091
   * - clock slew at typical (ps)
     - 123.5
     - 123.6
   * - IR drop VDD / VSS
     - 0.268% / 0.247%
     - 0.173% / 0.153%
   * - current density, worst segment to its limit
     - 1.083 (via4, 1 cut)
     - 0.650 (via4, 2 cuts)
   * - placed cells, cell area (um2)
     - 75,218, 554,750
     - 75,166, 554,643
   * - DRC, LVS, antenna
     - pass
     - pass

The first run from the power grid ended ``SIGNOFF PASS llrf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with ``record`` passing against the ninth layout's figures, and every own check passed. The run with ``--record`` ended ``SIGNOFF PASS llrf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`` and ``make signoff: signoff command and own checks completed without failure``, the current density check and its bad case among them. The setup margin in ``func`` rose by 0.16 ns through the different detailed route, not through the grid change itself, and a later route of the same design can give less.

The run with ``--record`` did not build this layout from an empty build folder. Its stages up to taps came from such a build of e99340b, and the content stamps found their inputs unchanged at 7f5a219. The whole layout was built from an empty build folder later, at commit 8714776 (below).

Tenth layout from an empty build folder
---------------------------------------

``make signoff THREADS=8`` ran on a clean clone of commit 8714776, with ``build/`` linked to an empty folder, from synthesis to the last own check in 2 h 25 min. Commit 8714776 holds the RTL and flow of 7f5a219 and the tenth layout's ``runs/signoff.csv``. Every stage ran and gave the tenth layout again. The global route stage reported ``worst slack max -1.42`` and ``worst slack min 0.05``, the detailed route ``worst slack max -1.17`` and ``worst slack min 0.03``, and ``12_route.odb`` and ``final.odb`` are the same files, byte for byte, as those of the tenth layout's build. ``final.gds`` differs only in the time stamps of its library and cell header records (2,892 bytes, all inside BGNLIB and BGNSTR records).

.. code-block:: text

   PASS  slack        45 of 45 items passed, 233 s
   PASS  ir           2 of 2 items passed, 422 s
   PASS  lvs          11 of 11 items passed, 860 s
   PASS  drc          3 of 3 items passed, 1518 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS llrf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ...
   make signoff: signoff command and own checks completed without failure

Every figure of the signoff command's report equals that of the tenth layout, apart from the wall time of the RTL simulation, and ``record`` passed all 19 of its items, every one of the 17 recorded figures among them. The own checks gave the same results: the skew report at both corners (clk_core skew 0.510 ns at ss and 0.196 ns at ff), utilization 47.98%, the scan chain check, scan shift through all 16 chains, the four-state simulation (0 of 200 samples with an unknown control output) and current density (0.650 at the worst via4). Each bad case failed, as it must. ``lock`` is not applicable because the clone stands alone.

``make handoff handoff-check`` in the same checkout then built and loaded every view (``handoff-check: every view loaded, none warned``). The LEF, Liberty models, netlists, SDC files and scan chain table equal those of release 1.2 byte for byte, and the SPEF files differ only in their ``*DATE`` line.

This is the run that the closure of the tenth layout lacked. One ``make signoff`` on a clean checkout of main ends in ``SIGNOFF PASS`` with every own check passing.

Read-data nets at global route
------------------------------

The tenth layout's global route stage reports ``longest SRAM read-data net: 310.5 um of guides, u_tables.u_integrator_ram.u_sram/dout1[10]``, where the fifth layout's longest had 165.6 um. The stage was run again on a copy of the tenth layout's ``10_cts.odb``, with a read of the guides after the first global route and after the repair added to a copy of the stage script, and its log equalled the clean build's line for line. At the tree stage 256 read-data pins drive their capture flop directly and 48 drive the gate in front of one (port 1 of the gate-window and offset tables, through the load enable), every load pin 8.6 to 26.5 um from its read-data pin (the sum of the distances in x and y). The first global route took three of these nets far around (routing cells covered, against the distance between the pins):

.. list-table::
   :header-rows: 1

   * - Read-data pin
     - Routing cells covered (um)
     - Pins apart (um)
   * - ``u_window_ram.u_sram/dout0[1]``
     - 310.5
     - 13.4
   * - ``u_integrator_ram.u_sram/dout1[0]``
     - 289.8
     - 10.3
   * - ``u_integrator_ram.u_sram/dout1[10]``
     - 131.1
     - 17.7
   * - next longest (``u_offset_ram.u_sram/dout1[0]``)
     - 82.8
     - 13.4

The repair after the first route then split each of the three with a clkbuf_2 or buf_2 (``wire2199`` to ``wire2204``, six buffers), so 3 of the 304 read-data nets were repaired, against none asked for. The signoff command's load and slew checks pass on every read-data pin at every corner. The guides of the detours run along the first rows in front of the macro, where the capture flops, their clock leaves and the scan links share met1 to met3 with the pin escapes, but the stage gives no per-layer capacity of the routing cells, so the exact resource that ran out is not known. No fix was tried on this layout. The cause was found later, and the eleventh layout's floorplan removes it (Eleventh layout).

Tenth layout at commit 8bdb34d
------------------------------

Commit 8bdb34d adds the chain check's bad case (``make check-scan-bad``) to the own checks of ``make signoff``, three new checks to the testbench (other-row writes in ``test=collide``, a window word past the last slot in ``test=short_turn``) and corrections to the documents. RTL and flow are those of 7f5a219. ``make signoff THREADS=8`` ran on a clean clone of 8bdb34d from an empty build folder, from synthesis to the last own check in 2 h 22 min. ``11_global_route.odb``, ``12_route.odb``, ``12_eco.odb`` and ``final.odb`` are the same files, byte for byte, as those of the build of 8714776, and ``final.gds`` again differs only in its time stamps.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 135 s
   PASS  gatesim      24 of 24 items passed, 193 s
   PASS  drc          3 of 3 items passed, 1643 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS llrf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ...
   check_floorplan.py reported every broken chain, as it must
   ...
   make signoff: signoff command and own checks completed without failure

Every figure of the report equals that of the build of 8714776 except the wall time of the RTL simulation (5.7 s, was 4.9 s). The workload run's cycle count, a recorded figure, is unchanged at 9,851. The skew reports at both corners are the same files. The own checks passed, and each bad case failed as it must, the new one among them. The hand-off views were not built again, because the layout and the sign-off's extraction that they come from are unchanged.

Eleventh layout
===============

RTL 78dae99, flow b2b2de8: the tenth layout's flow with the SRAM edges that carry used pins on the north moved to 0.1 um below a global-routing cell boundary. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of b2b2de8 from an empty build folder, from 14:54 to the end of the signoff command at 17:08. The synthesized netlist was the tenth layout's, byte for byte. The layout is not signed off, and commit 5669d6b returns main to the tenth layout's floorplan.

Cause of the detoured read-data nets
------------------------------------

The first global route of the tenth layout, run again on a copy of its ``10_cts.odb`` with a congestion report after every rip-up iteration (``global_route -congestion_report_iter_step 1``), named the edges. In the second iteration's report two of the three detoured nets share an overflowing vertical edge with other nets, out of the routing cell that holds their read-data pin:

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:integrator_data\[0\] net:u_tables.integrator_read_data\[1\]
   	comment: capacity:1 usage:2 overflow:1
   	bbox = (745.2000, 469.2000) - (752.1000, 476.1000) on Layer -
   violation type: Vertical congestion
   	srcs: net:u_tables.u_window_ram.rdata0\[1\] net:u_tables.u_window_ram.rdata0\[2\] net:sram_input_buffer_279_out
   	comment: capacity:2 usage:3 overflow:1
   	bbox = (213.9000, 1649.1000) - (220.8000, 1656.0000) on Layer -

(``integrator_data[10]`` met the same at 807.3 to 814.2 um in the fourth iteration.) The global router's cells are 6.9 um square from the die origin. The integrator and offset tables' top edges lay at 470.0 um, 0.8 um into the cell from 469.2 to 476.1 um, and the gate-window table's at 1652.5 um, 3.4 um into its cell. The router counts a macro's obstruction in its top row of cells as blocking the vertical edges upward over the macro's whole width (the congestion reports give them a capacity of 1 or 2; the router's source, ``applyObstructionAdjustment`` and ``addResourcesForPinAccess`` in its global router, keeps at least one track and adds one for each pin of a north edge). The rest of that cell, 6.1 um (3.5 um at the gate window) above the macro, is the halo, and its horizontal tracks are free, so nets that run along the macro use that strip and need the same few vertical edges to get into it and out again. Where two pins fell into one column, or another net took the edge, one read-data net went round. No read-data net of a south edge was detoured. ``global_route -grid_origin`` does not move the cells in this OpenROAD: runs with origins of 0.9 and 1.5 um gave the same guides as the origin at 0.

The fix puts every SRAM edge with used pins on the north 0.1 um below a cell boundary (``macro_north_pin_gap`` in ``flow/config.tcl``): the pins' cell is then the macro's own top cell, whose horizontal tracks are blocked, and the cell above it is whole. The integrator and offset tables and breakpoint tables 2 and 3 moved 0.9 um down, the gate-window table 3.4 um up; the core and die are unchanged. On a copy of the tenth layout's ``10_cts.odb`` with the SRAMs moved so, the first global route took the longest read-data net to 41.4 um of routing cells and 75.9 um of guides, against 310.5 um and 358.8 um. In b2b2de8 the floorplan check held the north pin edges at that place and reported the former place off the grid for four macros of ``tests/cases/floorplan_bad.json``; CI (``.ci/run`` on a clean clone of b2b2de8) passed with the floorplan check at 0 failures.

A new own check, ``make read-nets`` (``flow/read_nets.py``), compares every read-data net of ``11_global_route.odb`` with the same net in ``10_cts.odb`` and fails on any net whose loads differ. On the tenth layout's databases it failed on four nets: the three buffered ones (``wire2199``, ``wire2201``, ``wire2204``), and ``offset_data[0]``, which had an antenna diode from the repair at global route. Its bad case puts a buffer in front of one read-data net's flop in a copy of the database, which it must reject.

Result
------

Global route: no overflow before or after the repair; clk_core +0.198 ns at ss and +0.040 ns of hold at ff (tenth layout +0.064 and +0.052 ns), ``longest SRAM read-data net: 117.3 um of guides, u_tables.u_integrator_ram.u_sram/dout0[21]`` (``reports/11_global_route.txt``), against 310.5 um. ``flow/read_nets.py`` of commit 9f11ed9 on this run's ``10_cts.odb`` and ``11_global_route.odb``:

.. code-block:: text

   read-data nets: 304 at global route, 304 at the clock stage, 0 failing
   longest read-data net: 117.3 um of guides, u_tables.u_integrator_ram.u_sram/dout0[21]
   farthest load: 42.0 um from its pin, u_tables.u_integrator_ram.u_sram/dout0[21] (pin to pin, in x plus y)
     guides (um)  cells covered (um)  pins apart (um)  pin
           117.3                55.2             42.0  u_tables.u_integrator_ram.u_sram/dout0[21]
   antenna diodes on 6 read-data nets

No read-data net was buffered, where three were on the tenth layout. Two weaknesses remain on these nets, and both are listed. The antenna repair at global route put a diode on six of them (three on the tenth layout), since the SRAM views give the read-data pins no diffusion area; the check counts diodes and does not fail on them. And the stage's first legalization, after it puts buffers beside the SRAM inputs on long nets, moved capture flops in front of the south edges' port 0: the D pin of the flop behind ``u_integrator_ram`` ``dout0[21]`` went from 19.3 um below the read-data pin at the clock stage to 35.6 um below it (``max displacement 14.1 u`` and ``6.8 u`` in the stage's two legalizations). The floorplan check holds the 25 um only on the placed database.

Detailed route: 0 violations, one antenna net left for the ECO; clk_core +0.181 ns, hold -0.001 ns at one clk_core endpoint at ff (``reports/12_route.txt``), which the ECO repairs.

The signoff command on the finished layout:

.. code-block:: text

   FAIL  electrical   7 of 19 items passed, 342 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_tables.breakpoint_3_read_data[0]$_DFF_P_/SCD 4.056 ns (at most 1.5), wire2262/X 4.011 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire2262/X 218.3 fF (at most 81.49)
   PASS  slack        45 of 45 items passed, 343 s
   ERROR lvs          5 of 6 items passed, 497 s
           error run: magic exited with -11: Switching to BOX tool.; see .../signoff/llrf/lvs/extract.log
   PASS  drc          3 of 3 items passed, 1677 s
   figures: ... power_mw=106.38 ... setup_slack_ns=0.13488 hold_slack_ns=0.026749 timed_endpoints=32366 ... excepted_endpoints=4466
   SIGNOFF FAIL llrf (not signed off): 26 passed; failed: lvs, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The electrical miss is one net: ``wire2262``, a buffer that a repair put on the scan link into the capture flop behind breakpoint table 3's ``dout0[0]``, drives 218.3 fF at ss, at every corner and in both modes, against 81.49 fF. The same miss is reported at tt and ff. Its cause was not read before this record (it was found later, see Twelfth layout). The lvs check did not run to a verdict, because Magic stopped with signal 11 during extraction. ``signoff run signoff/llrf.toml --only lvs`` on the same GDS, run later in a folder of its own, passed (``PASS  lvs  11 of 11 items passed, 681 s``), so the stop did not repeat and its cause is not known. Setup (+0.135 ns in ``func``) and hold (+0.027 ns at ff) passed, as did drc. The project's own checks that ran before the run was stopped: the skew report passed at both corners (clk_core insertion 3.041 ns and skew 0.543 ns at ss, 1.149 and 0.232 ns at ff; receive spread at most 0.364 ns in a lane and 0.392 ns across all five at ss; clk_rx insertion 2.639 ns; transmit spread at most 0.015 ns and 0.018 ns to the inverter), and its bad case failed as it must; utilization 47.98% passed, and its bad case failed as it must. The scan chain check failed, on the floorplan check's capture distance: ``FAIL u_tables.u_integrator_ram.u_sram/dout1[21]: load u_phase_loop.table_word\[21\]$_DFF_P_ at 25.4 um, beyond 25 um`` on ``9_scan.odb``. Its bad case reported every broken chain, as it must. The scan shift, the four-state reset simulation, the current density check and the read-data net check as a make target were not run: the run was stopped during the scan shift, once the verdict above was in, to keep the session's time for this record.

The floorplan change cured the read-data nets, but the layout that it gave fails one net's slew and load, has no LVS verdict, and has one read-data load 0.4 um beyond the capture reach after scan stitching. Main therefore keeps the tenth layout's floorplan, and the read-data nets buffered at global route stay open with the cause named. The next attempt is this floorplan with the scan net's miss repaired at its cause, and the south-edge capture flops held in place through the stage's legalizations.

Twelfth layout
==============

RTL 78dae99, flow 9935913: the eleventh layout's floorplan, the SRAM read capture cells placed clear of the taps and fixed to the end of the flow, and the ECO's repair given a placement estimate for the nets that it adds or changes. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone from an empty build folder. The stages up to the detailed route ran at commit 0f59976, whose inputs to them are those of 9935913. The ECO stopped there (below), and the run went on from the ECO at 9935913 in the same folder.

The repaired scan net
---------------------

``wire2262`` was added by the ECO: it is in ``13_final.odb`` and not in ``12_route.odb``. It sat on the link from the port buffer of ``scan_in[12]`` at (1206.6, 10.9) um to the head of its chain, the capture flop behind breakpoint table 3's ``dout0[0]`` at (2289.4, 437.9) um. The link is 1.5 mm long on the tenth layout too, driven by a buf_4. The ECO's repair found slew on it in the routed extraction and put a clkbuf_1 370 um from the driver, which then drove the other 1.1 mm. The repair of the ECO, run again on a copy of the eleventh layout's routed database, showed why: every net that it created had no wire.

.. code-block:: text

   new wire2262 sky130_fd_sc_hd__clkbuf_1 at 1632.01 178.985 drives net2261 loads 2
    Pin capacitance: 0.002-0.002
    Wire capacitance: 0.000

Only the extraction had been read, so the repair had no source of parasitics for nets that are not in it, and it sized each new buffer for the pins alone (six buffers, 0.003 to 0.064 pF). With ``estimate_parasitics -placement`` before the extraction was read, the same repair chose a buf_16 for ``wire2262`` with 0.158 pF of wire, and sized the other five for 0.016 to 0.154 pF. In the stage, the estimate first stood before the first read of the extraction. That stopped the ECO on the twelfth layout with ``[ERROR EST-0104] inconsistent parasitics state`` at its repair, because the balance buffers in front of the SRAM clock pins are taken out after it. The estimate is now made just before the repair, and the extraction is read again over it. On the twelfth layout's routed database that repair left no slew or load violator (``report_check_types -max_capacitance -max_slew -violators`` empty).

The capture cells
-----------------

On the eleventh layout the capture cells were placed over the taps and over each other, and released after global placement. The first legalization moved them: the flop behind ``u_integrator_ram`` ``dout1[21]`` went from 11.8 um to 25.4 um from its pin, past the floorplan check's 25 um, and the global-route stage's legalization took the one behind ``dout0[21]`` from 22.8 to 39.6 um. Three changes to the placement stage followed, each judged at detailed placement:

.. list-table::
   :header-rows: 1

   * - Placement of the capture cells
     - Result
   * - as before, but fixed to the end of the flow
     - detailed placement failed with 166 overlaps, against taps and between capture cells
   * - clear of taps and each other, two rows alternating
     - global placement stopped: a multiplexer and its flop (13.8 um) do not fit between taps 14 um apart (13.54 um free); placed cell by cell, the farthest first load stood 37.6 um from its pin
   * - each cell at the free place nearest its pin in the first four rows beyond the halo
     - farthest first load 14.4 um, then detailed placement failed with 47 overlaps: the repair stage had sized fixed capture flops up in place (sdfxtp_1 to sdfxtp_2) over the taps
   * - the same, each cell keeping room for the widest size of its cell
     - farthest first load 20.1 um at global placement, the same at the scan, clock and global-route stages

Global route
------------

No overflow before or after the repair; clk_core +0.279 ns at ss and +0.035 ns of hold at ff on the stage's estimate (``reports/11_global_route.txt``). ``make read-nets`` on this run's databases:

.. code-block:: text

   read-data nets: 304 at global route, 304 at the clock stage, 0 failing
   longest read-data net: 69.0 um of guides, u_tables.u_window_ram.u_sram/dout1[5]
   farthest load: 20.1 um from its pin, u_tables.u_offset_ram.u_sram/dout1[15] (pin to pin, in x plus y)
   antenna diodes on 0 read-data nets

Against the eleventh layout, the longest read-data net fell from 117.3 to 69.0 um of guides and the farthest load from 42.0 to 20.1 um, and no read-data net took an antenna diode (six on the eleventh). The capture cells were where global placement had put them.

The ECO stopped twice more on this layout before it ran through. At 9935913 it finished, but the finish stage's placement check failed: ``u_tables.integrator_read_data\[1\]$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_4) overlaps sram_input_buffer_179``. The ECO's repair had sized that fixed capture flop up into the room kept for it, where the global-route stage had put an SRAM input buffer, and the ECO locks every cell that the repair left as it was. A cell that overlaps a fixed cell that the repair sized up is now left free to move (commit 46605d0). That commit also checked the placement in the ECO, which failed on a tie cell beside its neighbour (``Padding check failed (1). u_tables.u_offset_ram.u_sram_488``), a check made with the tie cells' padding that the finish stage does not make, so commit f8ee6e0 takes the check out again. The run went on from the ECO at f8ee6e0.

