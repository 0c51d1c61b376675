===================
llrf release notes
===================

Release 1.6
===========

Release 1.6 of ``llrf`` is the layout of release 1.4 with a stronger testbench, tagged ``v1.6`` on the commit that adds these notes. Its RTL, constraints and flow are those of commit 07b2f53, and commit 430a34b adds to ``test=events`` the reads of ``SEQ_STATUS`` that the sequencer's ``waiting`` bit had lacked. One ``make signoff THREADS=8`` on a clean checkout of 430a34b, from an empty build folder, ran every stage without a stop in 2 h 32 min and ended ``SIGNOFF PASS llrf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`` and ``make signoff: signoff command and own checks completed without failure``. Its ``record`` check found every recorded figure of release 1.4 again (runs/closure.rst, Fourteenth layout with the waiting-status test). The hand-off views were not built again. Those of release 1.4 come from a build whose recorded figures, wire length and cell area among them, this run gave exactly, but the two builds' files were not compared byte for byte.

Changes from release 1.5
------------------------

- ``test=events`` reads ``SEQ_STATUS`` while a group waits for an event at breakpoints of durations 1 to 8, after a run write and after a segment, and requires ``waiting`` and ``running`` at 1. It also places a read in the decide cycle of a duration-0 breakpoint whose wait bit is set, at six phases of ``hclk``, and requires ``waiting`` at 0 with ``running`` still at 1. A sequencer that reports ``waiting`` only for durations other than 1 passed every earlier run and now fails this one. No RTL was changed.
- The verification notes give the extra mutant draws on this bench (seeds 2, 3 and 4 catch 29, 26 and 27 of 30, and 20 of 20 in control logic) and list the three survivors outside the known classes, which have no test yet (Verification, Known gaps).

The figures of release 1.4 hold unchanged. Its known weaknesses stand, and the three mutant survivors above are added to them.

Release 1.5
===========

Release 1.5 of ``llrf`` is the layout of release 1.4 with corrected documents, tagged ``v1.5`` on the commit that adds these notes to commit dab65cb. Its RTL, constraints, flow, testbench and checks are those of commit 07b2f53, as in release 1.4, and every later commit changes only the README, the run records and the notes (``git diff --stat 07b2f53 dab65cb``). The sign-off of release 1.4 therefore stands for this release (runs/closure.rst, Fourteenth layout), and no stage was run again.

Changes from release 1.4
------------------------

- The README and the run record of the fourteenth layout said that the AHB bridge never launches a waiting request at an edge that samples ``hresetn`` low. The bridge takes such a request's address and write data at one ``hclk`` edge and launches it at the next only if the first edge sampled ``hresetn`` high. A fall of ``hresetn`` in the cycle after the first edge therefore still launches the request whole at an edge that samples ``hresetn`` low, and the core performs it with no response, as the interface description gives (Where requests meet). Both sentences now say this, and the release 1.4 note on the bridge names the edge that decides the launch.

The figures and the known weaknesses of release 1.4 hold unchanged.

Release 1.4
===========

Release 1.4 of ``llrf`` is the fourteenth layout, tagged ``v1.4``. Its RTL (2f8326b), flow (96b5342), testbench and checks are those of commit 07b2f53, and the tagged commit, 082b421, adds the run records, the hand-off record and these notes. It is signed off. One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of 07b2f53, from an empty build folder, ran every stage without a stop in 2 h 56 min and ended ``SIGNOFF PASS llrf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`` and ``make signoff: signoff command and own checks completed without failure`` (runs/closure.rst, Fourteenth layout). The hand-off views were built from the same layout and loaded (runs/handoff.rst, Fourteenth layout views).

Changes from release 1.3
------------------------

- A transfer that waits behind a request from before ``hresetn`` takes its address and write data at the ``hclk`` edge that finds the core free, and is launched at the next edge only if the edge that took them sampled ``hresetn`` high. Release 1.3 launched it at an edge that sampled ``hresetn`` low, with the data of a master in reset, and performed the write with no response. Such a launch now comes one ``hclk`` edge later (interface description, Transfer timing).
- The bridge's copy of the core reset in ``hclk`` is asserted on an ``hclk`` edge. In release 1.3 it cleared ``ready``, the acknowledge synchronizer and the request toggle asynchronously, so a fall of ``rst_core_n`` inside a setup window could end a write OKAY without performing it, give a one-cycle ERROR, or return read data with bits cleared (design review, T3). A transfer whose data phase ends within three ``hclk`` edges of the fall now ends OKAY and is performed, and any other gets the two-cycle ERROR within seven ``hclk`` cycles, where release 1.3 gave five. ``hclk`` must run during the core reset.
- A marked sample on a cavity lane restarts that lane's sum. The markers of lanes 1 to 4 are therefore captured at both ``clk_rx`` edges and carried through their FIFOs, and all 85 receive pins have capture flops (170 flops). In release 1.3 the cavity markers were ignored, synthesis removed their capture flops, and the receive budgets were met on 81 of the 85 capture points.
- The clock stage takes clk_core's sinks off its net before it builds the other clocks' trees, because the tree builder's clock net repair buffered ``clk_core_buffered`` as one long wire on the new netlist.
- The specification and the interface description give the cycles that a reader had to guess: the port 1 reads of the gate windows and offsets, the cycle in which the gains are taken, the stop command, a start-cycle pulse after a flag release, ``SEQ_STATUS`` and ``TERM``, port 0 after an empty or dropped write-back, the launch behind a request from before ``hresetn``, the ERROR during the core reset and refused transfers behind such a request. The integration notes give what ``rst_rx_n`` acts on as the specification does.
- The project's own checks gain ``make bridge-race``, with its two bad inputs, in ``make ci`` and ``make signoff``.

The outline and the supply grid are unchanged. No metal-only change or ECO patch was made, so none is left outside the build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.4
     - Release 1.3
   * - setup slack at ss, ``func`` / ``shift`` (ns)
     - 0
     - +0.189 / +0.577
     - +0.160 / +0.858
   * - hold slack, worst corner (ns)
     - 0
     - +0.028 at ff_n40C_1v95
     - +0.032
   * - clock slew at typical (ps)
     - 150
     - 122.2
     - 141.8
   * - clk_core insertion / skew at ss, skew report (ns)
     - 3.5 / 0.7
     - 3.026 / 0.544
     - 2.996 / 0.605
   * - clk_core insertion / skew at ff, skew report (ns)
     - 3.5 / 0.7
     - 1.138 / 0.249
     - 1.128 / 0.246
   * - clk_rx insertion at ss / ff (ns)
     - 3.0
     - 2.562 / 0.956
     - 2.679 / 1.011
   * - receive capture points in the skew report
     - 85
     - 85 (170 flops)
     - 81 (162 flops)
   * - receive offset spread, worst lane and all five, ss (ns)
     - 0.5 and 1.0
     - 0.244 and 0.259
     - 0.265 and 0.355
   * - read-data nets changed at global route
     - 0
     - 0
     - 0
   * - static IR drop VDD / VSS
     - 3%
     - 0.173% / 0.149%
     - 0.174% / 0.150%
   * - current density, worst segment to its limit
     - 1
     - 0.723
     - 0.724
   * - power (mW)
     -
     - 105.3
     - 106.4
   * - bridge reset race cases failed
     - 0
     - 0 of 4,781
     - not run

Known weaknesses
----------------

The ECO routes every signal net again after its repair, and nothing checks the load limits on that route before sign-off. It failed the thirteenth layout on one pin and passed this one. The ECO locks the tie cells, so a cell that it moves can stand inside a tie cell's padding, which only the sign-off DRC judges. The link from a scan input port to its chain head is up to 1.7 mm long and is buffered only by repair. SRAM read paths rest on the kit's typical-only SRAM view with a 10% derate, so their slacks are estimates. Scan capture has no constraints of its own and is not timed. The current density check uses the drop analysis at the typical corner against the kit's limits at 90 C. The lock check of the signoff command compares nothing in a checkout that stands alone. The testbench accepts either OKAY or ERROR for a transfer cut by ``rst_core_n``, and the window and bound of that outcome are checked by ``make bridge-race`` on one register and one gate-window word only. With four cavity engines the cavity markers have no use and the 85 capture points do not hold, and that build is not run. Why the tree builder's clock net repair took ``clk_core_buffered`` for a long wire on this netlist and not on release 1.3's was not found. Tags are kept in the local repository only.

Release 1.3
===========

Release 1.3 of ``llrf`` is the twelfth layout, tagged ``v1.3``. Its RTL (78dae99) and flow are those of commit ce5a8cd, and the tagged commit adds the run records and these notes. It is signed off. One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of ce5a8cd, from an empty build folder, ran every stage without a stop in 2 h 22 min and ended ``SIGNOFF PASS llrf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`` and ``make signoff: signoff command and own checks completed without failure`` (runs/closure.rst, Twelfth layout in one run). The hand-off views were built from the same layout and loaded (runs/handoff.rst, Twelfth layout views).

Changes from release 1.2
------------------------

- Each SRAM edge with used north pins ends 0.1 um below a global-routing cell boundary, so the global router no longer detours read-data nets at the macro edges. The SRAMs moved slightly, and the west and east signal pins by up to 3.4 um with them.
- The SRAM read capture cells take the free place nearest their read-data pins in the first four rows beyond the halo, keep room for the widest size of their cell, and stay fixed to the end of the flow. No read-data net is buffered at global route, as the own check ``make read-nets`` holds.
- The ECO's repair times the nets that it adds or changes with a placement estimate. Before, they had no wire at all, and on the eleventh layout a clkbuf_1 was sized for 0.002 pF and then drove 0.218 pF.

The RTL, constraints, outline and supply grid are unchanged. Where a met5 strap ends over an SRAM halo, 46 via4 keep a single cut (four on release 1.2). The current density check passes on every segment.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.3
     - Release 1.2
   * - setup slack at ss, ``func`` / ``shift`` (ns)
     - 0
     - +0.160 / +0.858
     - +0.165 / +1.285
   * - hold slack, worst corner (ns)
     - 0
     - +0.032 at ff_n40C_1v95
     - +0.031
   * - clock slew at typical (ps)
     - 150
     - 141.8
     - 123.6
   * - clk_core insertion / skew at ss, skew report (ns)
     - 3.5 / 0.7
     - 2.996 / 0.605
     - 2.969 / 0.510
   * - clk_core insertion / skew at ff, skew report (ns)
     - 3.5 / 0.7
     - 1.128 / 0.246
     - 1.102 / 0.196
   * - clk_rx insertion at ss / ff (ns)
     - 3.0
     - 2.679 / 1.011
     - 2.624 / 0.996
   * - receive offset spread, worst lane and all five, ss (ns)
     - 0.5 and 1.0
     - 0.265 and 0.355
     - 0.308 and 0.308
   * - read-data nets changed at global route
     - 0
     - 0
     - 3
   * - static IR drop VDD / VSS
     - 3%
     - 0.174% / 0.150%
     - 0.173% / 0.153%
   * - current density, worst segment to its limit
     - 1
     - 0.724
     - 0.650
   * - power (mW)
     -
     - 106.4
     - 106.4

Known weaknesses
----------------

Clock slew at typical was the least margin. Its cause was a clk_core band leaf whose buffer drives one register 269 um away. A trial that bounds the reach of the band leaves gave 118.1 ps, but its layout failed on one pin's load after the ECO's re-route, so this release does not have it (runs/closure.rst, Thirteenth layout, a trial of the leaf reach). The ECO routes every signal net again after its repair, and nothing checks the load limits on that route before sign-off. The ECO locks the tie cells, so a cell that it moves can stand inside a tie cell's padding, which only the sign-off DRC judges. The link from a scan input port to its chain head is up to 1.7 mm long and is buffered only by repair. SRAM read paths rest on the kit's typical-only SRAM view with a 10% derate, so their slacks are estimates. Scan capture has no constraints of its own and is not timed. The current density check uses the drop analysis at the typical corner against the kit's limits at 90 C. The lock check of the signoff command compares nothing in a checkout that stands alone. Design review T3 has no test.

Release 1.2
===========

Release 1.2 of ``llrf`` is tagged ``v1.2``. The tagged commit holds the RTL (78dae99) and flow of commit 7f5a219 with the run records and these notes. It is the tenth layout, and it is signed off. ``make signoff SIGNOFF_FLAGS=--record`` (8 threads, the default) ended ``SIGNOFF PASS llrf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`` and ``signoff command and own checks completed without failure``. An earlier run of the signoff command on the same build, without ``--record``, passed all 29 checks, ``record`` among them. The stages up to taps were taken from the clean build of e99340b, whose inputs to them are unchanged, and every stage from the power grid on ran for this layout (runs/closure.rst, Tenth layout). The hand-off views were built from it and loaded (runs/handoff.rst, Release 1.2 views).

The tagged commit was later built by one ``make signoff THREADS=8`` on a clean checkout, from an empty build folder, in 2 h 25 min. Every stage gave the same database as before, the GDS differing only in its time stamps, and the run ended ``SIGNOFF PASS llrf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`` with every own check passing. ``make handoff handoff-check`` in that checkout built the same views and loaded each (runs/closure.rst, Tenth layout from an empty build folder).

Commit 8bdb34d, after the tag, leaves the RTL, constraints and flow as they are. It adds three testbench checks, a bad case for the scan chain check, and corrections to the specification and the interface description where they did not say what the RTL does: the transmit outputs in the first cycle of a core reset, slot-table writes held for more than one cycle, an event pulse in the cycle of a run command, ``COMMON`` updated by bunches, a core reset in the last cycle of a data phase, and what ``rst_rx_n`` clears. ``make signoff`` on a clean checkout of 8bdb34d built the same layout and ended ``SIGNOFF PASS`` with every own check passing (runs/closure.rst, Tenth layout at commit 8bdb34d). The release views stand for it.

Main after commit 8bdb34d adds an own check, ``make read-nets``, which compares every SRAM read-data net at global route with the clock stage and fails where a repair changed its loads. It fails on this release's layout on four read-data nets, the three buffered at global route and one that took an antenna diode there. The twelfth layout, which has no such net, is release 1.3.

Changes from release 1.1
------------------------

- The met5 supply straps are 3.2 um wide in place of 1.6 um, at the same pitch, so the met4 to met5 vias have two cuts, apart from four at met4 strap ends beside ``u_window_ram`` that carry about 0.02 mA each. The supply pins at the strap ends are 1.6 by 3.2 um.
- A new own check, ``make current-density``, holds every segment of the sign-off's drop analysis to the kit's DC current limits. On release 1.1 one via4 at an SRAM ring stood at 1.083 of its limit. On release 1.2 the worst segment is at 0.650 (runs/current_density.rst).

The RTL, constraints, outline, pins and clock trees are unchanged. The detailed route came out differently, and the figures moved as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.2
     - Release 1.1
   * - setup slack at ss, ``func`` / ``shift`` (ns)
     - 0
     - +0.165 / +1.285
     - +0.009 / +1.270
   * - hold slack, worst corner (ns)
     - 0
     - +0.031 at ff_n40C_1v95
     - +0.031
   * - clk_core insertion / skew at ss, skew report (ns)
     - 3.5 / 0.7
     - 2.969 / 0.510
     - 3.036 / 0.554
   * - clk_core insertion / skew at ff, skew report (ns)
     - 3.5 / 0.7
     - 1.102 / 0.196
     - 1.126 / 0.216
   * - clk_rx insertion at ss / ff (ns)
     - 3.0
     - 2.624 / 0.996
     - 2.618 / 0.994
   * - receive offset spread, worst lane and all five, ss (ns)
     - 0.5 and 1.0
     - 0.308 and 0.308
     - 0.312 and 0.312
   * - static IR drop VDD / VSS
     - 3%
     - 0.173% / 0.153%
     - 0.268% / 0.247%
   * - current density, worst segment to its limit
     - 1
     - 0.650
     - 1.083 (not checked at release)
   * - power (mW)
     -
     - 106.4
     - 106.4

Known weaknesses
----------------

The ECO timed the nets that it changes with no wire at all (in the twelfth layout's flow, with a placement estimate), and the route after it moves the slack by tens of picoseconds, so the setup margin depends on the route. SRAM read paths rest on the kit's typical-only SRAM view with a 10% derate, so their slacks are estimates. Scan capture has no constraints of its own and is not timed. The current density check uses the drop analysis at the typical corner against the kit's limits at 90 C, and that analysis feeds each SRAM's current into its ring at one node. The lock check of the signoff command compares nothing in a checkout that stands alone. Three of the 304 SRAM read-data nets are detoured by the global router and get a buffer from the repair at global route, where none should need one (runs/closure.rst, Read-data nets at global route; fixed in the twelfth layout).

Release 1.1
===========

Release 1.1 of ``llrf`` is commit 27163ea, tagged ``v1.1``. The commit is named here as well, since a tag may not travel with the branch. Its RTL (78dae99) and flow are those of commit e99340b, and it adds the ninth layout's run record (``runs/signoff.csv``) and these notes. The release is the ninth layout, built first by one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of e99340b in 2 h 16 min, from synthesis to the last of the project's own checks, and built again on a new machine (runs/closure.rst, Ninth layout rebuilt). The hand-off views were built from the same layout by ``make handoff`` and loaded by ``make handoff-check`` (runs/handoff.rst, Release 1.1 views).

Changes from release 1.0
------------------------

The RTL, constraints and every flow stage up to the detailed route are those of release 1.0, and they gave the same routed database. The ECO stage changed in two ways (runs/closure.rst, Ninth layout):

- It repairs on the signoff command's own extraction of the routed database (``make route-parasitics``), maximum RC at ss and minimum RC at ff, in place of the route stage's extraction. This closed the setup miss of release 1.0.
- It times the SRAM clock pins again on that extraction and takes out balance buffers in front of the pins that come late there (14 of 19). This closed the clk_core skew miss of release 1.0 in the skew report.

Verdict
-------

Release 1.1 is signed off. The signoff command ended ``SIGNOFF PASS llrf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``, and every own check passed. ``signoff/pending`` is empty. A second run on the same build with ``--release`` (``signoff run signoff/llrf.toml --release --out build/signoff/release``) ended ``SIGNOFF PASS llrf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``.

The rebuild on a new machine with signoff 1.6d gave the same figures to the last digit. At commit e99340b its ``record`` check failed on one figure (``excepted_endpoints: 4410, recorded as 4396``), because that commit still holds the eighth layout's ``runs/signoff.csv``. Judged from a checkout of 27163ea, the same build ended ``SIGNOFF PASS llrf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with ``record`` passing, and every own check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - signoff command
     - 28 checks pass (design, size, structure, bench, equiv, crossings, coverage, mutants, placement, antenna, electrical, parasitics, gatesim, corners, grid, macros, power, constrained, clocks, exceptions, sdc, routing, ir, rtl, lvs, drc, goals, slack)
   * - skew report (``make skew-report``)
     - passes at ss and ff, every budget met
   * - utilization, scan chain check, scan shift, four-state reset simulation
     - pass, each with its bad case failing as it must

Figures
-------

Every figure below comes from the ``make signoff`` runs of the ninth layout, which gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.1
     - Release 1.0
     - From
   * - setup slack at ss, ``func`` / ``shift`` (ns)
     - 0
     - +0.009 / +1.270
     - -0.021 / +1.202
     - signoff slack
   * - hold slack, worst corner (ns)
     - 0
     - +0.031 at ff_n40C_1v95
     - +0.030
     - signoff slack
   * - clk_core insertion / skew at ss (ns)
     - 3.5 / 0.7
     - 3.036 / 0.554
     - 3.182 / 0.702
     - skew report
   * - clk_core insertion / skew at ff (ns)
     - 3.5 / 0.7
     - 1.126 / 0.216
     - 1.175 / 0.264
     - skew report
   * - clk_rx insertion at ss / ff (ns)
     - 3.0
     - 2.618 / 0.994
     - 2.620 / 0.994
     - skew report
   * - receive offset spread, worst lane and all five, ss (ns)
     - 0.5 and 1.0
     - 0.312 and 0.312
     - 0.304 and 0.304
     - skew report
   * - transmit spread per lane and to the inverter, ss (ns)
     - 0.6 and 0.3
     - 0.013 and 0.019
     - 0.013 and 0.020
     - skew report
   * - receive port registers against the clk_rx mean, ss (ns)
     - 0.5
     - 0.094
     - 0.093
     - signoff clocks
   * - clock slew at typical (ps)
     - 150
     - 123.5
     - 124.3
     - signoff clocks
   * - static IR drop, VDD / VSS
     - 3%
     - 0.268% / 0.247%
     - 0.268% / 0.248%
     - signoff ir
   * - power, bench workload at tt (mW)
     -
     - 106.4
     - 106.5
     - signoff power
   * - bunch latency (core cycles)
     - 21
     - 18
     - 18
     - signoff bench
   * - utilization
     - 48%
     - 47.98%
     - 47.98%
     - ``make utilization``
   * - die (um)
     - 2,845.90 by 1,729.04
     - 2,845.90 by 1,729.04
     - 2,845.90 by 1,729.04
     - signoff size
   * - cells at synthesis, placed
     -
     - 66,467, 75,218
     - 66,467, 75,229
     - signoff size
   * - mutants, control mutants
     - 85%, 70%
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - signoff mutants
   * - line and branch coverage
     - 90%
     - 100%, 99.6%
     - 100%, 99.6%
     - signoff coverage
   * - DRC, LVS, antenna
     - clean
     - pass (0 DRC violations)
     - pass
     - signoff drc, lvs, antenna

Known weaknesses
----------------

The setup margin at ss in ``func`` is +0.009 ns, on ``u_ahb_bridge.copy_addr[7]`` to ``u_ahb_bridge.response_data[1]``. The ECO times the nets that it changes with wire-load models, since they have no parasitics in its session, and the route that follows it moves the slack by a few tens of picoseconds. SRAM read paths rest on the kit's typical-only SRAM view with a 10% derate, so their slacks are estimates. Scan capture has no constraints of its own and is not timed, and current density in the supply grid is not judged by the sign-off.

Not run
-------

The lock check of the signoff command found no locked limits beside the checkout and compared nothing, since the checkout stands alone. The checks ``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply to this block (no ECO configuration, no hardened partition, no listed fault), and ``record`` does not apply to a run with ``--record``, which wrote ``runs/signoff.csv``. The hand-off views were loaded only into OpenROAD, OpenSTA and KLayout.

Release 1.0
===========

Release 1.0 was commit 4def630, tagged ``v1.0``, the eighth layout. It was not signed off. The signoff command ended ``SIGNOFF FAIL llrf (not signed off): 27 passed; failed: slack``, on one setup endpoint at ss in ``func`` (-0.021 ns, ``u_ahb_bridge.copy_addr[7]`` to ``g_group[3].u_sequencer.amp_acc[36]``), because the ECO stage repaired on the flow's own extraction while the sign-off extracts the slow corner with maximum RC. The skew report missed clk_core skew at ss (0.702 ns against 0.7, latest pin ``u_tables.u_integrator_ram.u_sram/clk0``), because the clock stage balanced the SRAM clock pins on the placement estimate. Its figures are in the table above and in runs/closure.rst, Eighth layout.
