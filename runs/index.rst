====
Runs
====

Each run that decided something has a record in this folder. Slacks are at the slow corner in the ``func`` mode for setup, and at the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - first synthesis, 1, 2 and 4 engines (first_synthesis.rst)
     - fdccf2a
     - synthesis
     -
     -
     -
     -
     -
     - 0.42, 0.49, 0.63
   * - two engines, pins free (first_placement.rst)
     - fdccf2a
     - detailed placement
     - -0.535
     - -16.41
     - +0.023
     - not run
     - not run
     - 0.49
   * - one engine, pin flops fixed (first_placement.rst)
     - 27baf7a, with the receive reset change of the next commit
     - detailed placement
     - +0.001
     - 0
     - +0.027
     - not run
     - not run
     - 0.47
   * - clock trees and global route (clock_tree_and_routing.rst)
     - de67eb8
     - global route
     - -1.312
     - -229.8
     - +0.031
     - 48 cells
     - not run
     - 0.54
   * - first global route, routed as it stood, sign-off trial (first_signoff.rst)
     - de67eb8
     - full sign-off
     - -1.807
     - not read
     - -1.555 (shift output hold)
     - 48 cells
     - 0 (signoff drc passed)
     - 0.554
   * - second layout (first_signoff.rst)
     - de67eb8
     - sign-off, stopped during DRC
     - -0.537
     - -18.77
     - met
     - 0
     - not read
     - not read
   * - third layout, full make signoff (first_signoff.rst)
     - 12d4d0b
     - full sign-off, GDS
     - -0.445
     - -3.705
     - +0.042
     - 0
     - 0 (signoff drc passed)
     - 0.561
   * - fourth layout, SRAM input buffers, full make signoff (first_signoff.rst)
     - 12d4d0b
     - full sign-off, GDS
     - -0.183
     - -0.486
     - +0.040
     - 0
     - 0 (signoff drc passed)
     - 0.562
   * - fifth layout, read capture, bridge copies, own clk_core tree, finished without the ECO (closure.rst)
     - 78dae99
     - full sign-off, GDS
     - +0.037
     - 0
     - +0.006
     - 0
     - 0 (signoff drc passed)
     - 0.546
   * - sixth layout, frozen outline, gated nets of the other clocks, finished without the ECO, timing checks only (closure.rst)
     - 78dae99
     - signoff parasitics, clocks, slack, electrical
     - +0.043
     - 0
     - +0.025
     - 0
     - 0 (router)
     - not read
   * - seventh layout, receive capture buffers, clk_core balance in rounds, ECO in the chain, make signoff on a clean checkout (closure.rst)
     - 78dae99, flow 3cf5ed1
     - full sign-off, GDS
     - +0.124
     - 0
     - +0.033
     - 0
     - 0 (signoff drc passed)
     - 0.554
   * - eighth layout, gates balanced for the routed trunk, make signoff on a clean checkout, release 1.0 (closure.rst)
     - 78dae99, flow 4def630
     - full sign-off, GDS
     - -0.021
     - -0.021
     - +0.030
     - 0
     - 0 (signoff drc passed)
     - 0.555
   * - ECO on the eighth's routed database, sign-off's extraction, without ``--record`` (closure.rst, Ninth layout)
     - 78dae99, flow 8c289c2
     - full sign-off, GDS
     - +0.009
     - 0
     - +0.031
     - 0
     - 0 (signoff drc passed)
     - 0.555
   * - ninth layout, ECO on the sign-off's extraction, SRAM clock pins balanced there, make signoff on a clean checkout, SIGNOFF PASS, release 1.1 (closure.rst)
     - 78dae99, flow e99340b
     - full sign-off, GDS
     - +0.009
     - 0
     - +0.031
     - 0
     - 0 (signoff drc passed)
     - 0.555
   * - ninth layout rebuilt on a new machine, signoff 1.6d, make signoff on a clean checkout of e99340b (record fails on the eighth's signoff.csv), judged again at 27163ea, SIGNOFF PASS with record (closure.rst, Ninth layout rebuilt)
     - 78dae99, flow e99340b, records 27163ea
     - full sign-off, GDS
     - +0.009
     - 0
     - +0.031
     - 0
     - 0 (signoff drc passed)
     - 0.555
   * - tenth layout, met5 straps 3.2 um (two via4 cuts), make signoff from the power grid on, then with ``--record`` at 7f5a219, SIGNOFF PASS, current density 0.650, release 1.2 (closure.rst, current_density.rst)
     - 78dae99, flow 7f5a219
     - full sign-off, GDS
     - +0.165
     - 0
     - +0.031
     - 0
     - 0 (signoff drc passed)
     - 0.555
   * - tenth layout from an empty build folder, make signoff on a clean clone of 8714776, same databases, SIGNOFF PASS with record, every own check and the hand-off views (closure.rst, Tenth layout from an empty build folder)
     - 78dae99, flow 7f5a219, records 8714776
     - full sign-off, GDS
     - +0.165
     - 0
     - +0.031
     - 0
     - 0 (signoff drc passed)
     - 0.555
   * - tenth layout's global route stage again from its ``10_cts.odb``, with the read-data nets' guides read after the first route and after repair; three nets detoured and buffered, no fix tried (closure.rst, Read-data nets at global route)
     - 78dae99, flow 7f5a219
     - global route
     - -1.42 (stage estimate)
     - -181.15 (stage estimate)
     - +0.05 (stage estimate)
     - 0
     -
     -
   * - tenth layout at 8bdb34d (new testbench checks, chain check's bad case), make signoff on a clean clone from an empty build folder, same databases, SIGNOFF PASS with record and every own check (closure.rst, Tenth layout at commit 8bdb34d)
     - 78dae99, flow 7f5a219, records 8bdb34d
     - full sign-off, GDS
     - +0.165
     - 0
     - +0.031
     - 0
     - 0 (signoff drc passed)
     - 0.555
   * - eleventh layout at b2b2de8 (SRAM edges with used north pins 0.1 um below a routing cell boundary), make signoff on a clean clone from an empty build folder: read-data nets unrepaired, SIGNOFF FAIL on one scan net's slew and load and an LVS tool stop; not taken (closure.rst, Eleventh layout)
     - 78dae99, flow b2b2de8
     - full sign-off, GDS
     - +0.135
     - 0
     - +0.027
     - 0
     - 0 (signoff drc passed)
     - 0.555
   * - twelfth layout, SRAM read capture cells fixed from global placement: make signoff on clean clones with the capture placement of 55861c5 and of e382e50 stopped at global placement (no free place for a multiplexer and flop between taps) and at detailed placement (47 overlaps of capture flops sized up over taps) (closure.rst, Twelfth layout)
     - 78dae99, flow 55861c5, e382e50
     - global placement, detailed placement
     -
     -
     -
     -
     -
     -
   * - twelfth layout at 0f59976, make signoff on a clean clone from an empty build folder: global route with 0 read-data nets changed, then ECO stops (EST-0104 at 0f59976, an overlap at the finish stage at 9935913, a padding check at 46605d0) (closure.rst, Twelfth layout)
     - 78dae99, flow 0f59976 to 46605d0
     - ECO
     - +0.279 (global route estimate)
     - 0
     - +0.035 (global route estimate)
     - 0
     - 0 (router)
     -
   * - twelfth layout, make signoff on a clean clone from an empty build folder, stages to the route at 0f59976, ECO and later at f8ee6e0: no read-data net changed at global route, SIGNOFF PASS with record (closure.rst, Twelfth layout)
     - 78dae99, flow f8ee6e0
     - full sign-off, GDS
     - +0.160
     - 0
     - +0.032
     - 0
     - 0 (signoff drc passed)
     - 0.556
   * - twelfth layout in one run: make signoff on a clean clone of ce5a8cd from an empty build folder, without a stop; the same databases as the run above, SIGNOFF PASS with record, every own check passing (closure.rst, Twelfth layout in one run)
     - 78dae99, flow ce5a8cd
     - full sign-off, GDS
     - +0.160
     - 0
     - +0.032
     - 0
     - 0 (signoff drc passed)
     - 0.556
   * - thirteenth layout, trial: clk_core band registers beyond 75 um of their leaf buffer moved to a nearer leaf; make signoff on a clean clone from an empty build folder, without a stop: clock slew at typical 118.1 ps (twelfth 141.8), SIGNOFF FAIL on one pin's load (81.58 fF against 81.49) after the ECO's full re-route; not on main (closure.rst, Thirteenth layout, a trial of the leaf reach)
     - 78dae99, flow ce5a8cd with the leaf pass
     - full sign-off, GDS
     - +0.110
     - 0
     - +0.015
     - 0
     - 0 (signoff drc passed)
     - 0.555
   * - fourteenth layout, first run: the bridge repairs (first version) and the cavity markers; the clock stage stopped with an empty band after the tree builder's clock net repair buffered clk_core_buffered (closure.rst, Fourteenth layout)
     - 00fc5a2
     - clock trees (stopped)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - fourteenth layout, make signoff on a clean clone of 96b5342 from an empty build folder, with the testbench of that commit, which did not yet follow the cavity rule: every layout check passed, and the bench, gate-level simulation, mutants, coverage, power and drop failed or did not run on the old testbench (closure.rst, Fourteenth layout)
     - 2f8326b, flow 96b5342
     - full sign-off, GDS
     - +0.189
     - 0
     - +0.028
     - 0
     - 0 (signoff drc passed)
     - 0.550
   * - fourteenth layout, make signoff on a clean clone of 07b2f53 from an empty build folder, without a stop: the same databases as the run above, SIGNOFF PASS with record, every own check passing (closure.rst, Fourteenth layout)
     - 2f8326b, flow 96b5342
     - full sign-off, GDS
     - +0.189
     - 0
     - +0.028
     - 0
     - 0 (signoff drc passed)
     - 0.550
   * - fourteenth layout, make signoff on a clean clone of 430a34b (the waiting-status reads of test=events) from an empty build folder, without a stop: SIGNOFF PASS, record passing against the run above, every own check passing (closure.rst, Fourteenth layout with the waiting-status test)
     - 2f8326b, flow 96b5342
     - full sign-off, GDS
     - +0.189
     - 0
     - +0.028
     - 0
     - 0 (signoff drc passed)
     - 0.550

``runs/signoff.csv`` is written by the signoff command (``signoff run signoff/llrf.toml --record``) from the fourteenth layout's run, and its check ``record`` compares later runs with it.
