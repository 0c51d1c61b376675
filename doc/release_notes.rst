======================
llrf 1.0 release notes
======================

Release 1.0 of ``llrf`` is commit 4def630, tagged ``v1.0``. The commit is named here as well, since a tag may not travel with the branch. The release is the eighth layout (RTL 78dae99), built by one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of that commit in 2 h 7 min, from synthesis to the last of the project's own checks. The hand-off views were built from the same layout by ``make handoff`` and loaded by ``make handoff-check`` (runs/handoff.rst, Release 1.0 views).

Verdict
=======

Release 1.0 is not signed off. The signoff command ended ``SIGNOFF FAIL llrf (not signed off): 27 passed; failed: slack``, and the skew report missed clk_core skew at ss. Since items are open, ``signoff run signoff/llrf.toml --release`` was not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - signoff command
     - 27 checks pass (design, size, structure, bench, equiv, crossings, coverage, mutants, placement, antenna, electrical, parasitics, gatesim, corners, grid, macros, power, constrained, clocks, exceptions, sdc, routing, ir, rtl, lvs, drc, goals), slack fails on one endpoint
   * - skew report (``make skew-report``)
     - fails on clk_core skew at ss, every lane budget met at both corners
   * - utilization, scan chain check, scan shift, four-state reset simulation
     - pass, each with its bad case failing as it must

Figures
=======

Every figure below comes from the ``make signoff`` run of commit 4def630.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.0
     - From
   * - setup slack at ss, ``func`` / ``shift`` (ns)
     - 0
     - -0.021 (1 of 14,746 endpoints) / +1.202
     - signoff slack
   * - hold slack, worst corner (ns)
     - 0
     - +0.030 at ff_n40C_1v95
     - signoff slack
   * - clk_core insertion / skew at ss (ns)
     - 3.5 / 0.7
     - 3.182 / 0.702
     - skew report
   * - clk_core insertion / skew at ff (ns)
     - 3.5 / 0.7
     - 1.175 / 0.264
     - skew report
   * - clk_rx insertion at ss / ff (ns)
     - 3.0
     - 2.620 / 0.994
     - skew report
   * - receive offset spread, worst lane and all five, ss (ns)
     - 0.5 and 1.0
     - 0.304 and 0.304
     - skew report
   * - transmit spread per lane and to the inverter, ss (ns)
     - 0.6 and 0.3
     - 0.013 and 0.020
     - skew report
   * - clock slew at typical (ps)
     - 150
     - 124.3
     - signoff clocks
   * - static IR drop, VDD / VSS
     - 3%
     - 0.268% / 0.248%
     - signoff ir
   * - power, bench workload at tt (mW)
     -
     - 106.5
     - signoff power
   * - bunch latency (core cycles)
     - 21
     - 18
     - signoff bench
   * - utilization
     - 48%
     - 47.98%
     - ``make utilization``
   * - die (um)
     - 2,845.90 by 1,729.04
     - 2,845.90 by 1,729.04
     - signoff size
   * - cells at synthesis, placed
     -
     - 66,467, 75,229
     - signoff size
   * - mutants, control mutants
     - 85%, 70%
     - 29 of 30, 20 of 20
     - signoff mutants
   * - line and branch coverage
     - 90%
     - 100%, 99.6%
     - signoff coverage
   * - DRC, LVS, antenna
     - clean
     - pass (0 DRC violations)
     - signoff drc, lvs, antenna

Open items
==========

These are the rows of ``signoff/pending`` at the release.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup at ss in ``func``
     - -0.021 ns, ``u_ahb_bridge.copy_addr[7]`` to ``g_group[3].u_sequencer.amp_acc[36]``
     - The ECO stage repairs on the flow's own extraction, on which this path met timing, while the sign-off extracts the slow corner with maximum RC. The ECO's setup margin of 0.05 ns did not cover the difference.
   * - clk_core skew at ss, skew report
     - 0.702 ns against 0.7 (earliest ``u_tables.breakpoint_3_read_data[23]`` at 2.481 ns, latest ``u_tables.u_integrator_ram.u_sram/clk0`` at 3.182 ns)
     - The clock stage balances the tree on the placement estimate, which misjudges the routed trunk and the long wires to the SRAM clock pins by 0.2 to 0.3 ns. Three fixes have been made (0.960, 0.722 and 0.702 ns).

Not run
=======

The lock check of the signoff command found no locked limits beside the checkout and compared nothing, since the checkout stands alone. The checks ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` do not apply to this block or this run (no ECO configuration, no hardened partition, no listed fault, and ``--record`` writes ``runs/signoff.csv`` instead of comparing with it). ``signoff run --release`` was not run, because items are open. The hand-off views were loaded only into OpenROAD, OpenSTA and KLayout.
