=====================================
First clock trees and global route
=====================================

The stitched database (``9_scan.odb``) went through ``make cts`` and ``make global-route`` at 8 threads. Figures come from ``flow/summary.tcl`` (both corners in one session) and from ``flow/skew_report.tcl`` (one corner a session, estimated wires on ``10_cts.odb``).

Clock trees
===========

Without a buffer beside each clock pin, the input port alone cost 0.95 ns of insertion at ss, so the tree now starts at such a buffer. The SRAM clock pins are taken off the net before the tree is built and joined to the nearest ungated register leaf afterwards, which keeps them on the register tree. A separate root buffer for the transmit flops put their branch point 0.91 ns above them. Hanging them and the ``clk_tx`` inverter on one trunk through four lane buffers brought it to 0.51 to 0.53 ns at ss.

From the skew report on ``10_cts.odb``::

   clk_core insertion (5,230 pins, 14 on SRAMs)   4.296 ns ss   1.753 ns ff   budget 3.5
   clk_core skew                                  0.736 ns ss   0.345 ns ff   budget 0.7
   clk_rx insertion                               2.976 ns ss   1.178 ns ff   budget 3.0
   receive spread, all five lanes                 0.287 ns ss   0.120 ns ff   budget 1.0
   transmit spread per lane                      <= 0.005 ns                  budget 0.6
   transmit flop against the clk_tx inverter     <= 0.023 ns                  budget 0.3

The latest clk_core pin is the gate-window SRAM's ``clk0`` and the earliest a sequencer flop. clk_core misses its insertion and skew budgets at ss and meets both at ff. The receive data window is not yet centred: its centre lies 1.2 to 1.5 ns before the clock at ss, and no delay cells were added.

Global route
============

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - After the tree, placement estimate
     - After global route
   * - clk_core setup at ss (ns)
     - -0.016 (1 endpoint)
     - -1.271 (TNS -50.3, 158 endpoints)
   * - bounded crossings at ss (ns)
     - +0.052
     - -1.312 (TNS -179.5, 377 endpoints)
   * - clk_rx, hclk, clk_tmg setup at ss (ns)
     - +2.29, +5.99, +6.64
     - +2.24, +5.76, +6.67
   * - worst hold at ff, clk_tx aside (ns)
     - +0.042
     - +0.031
   * - overflowing routing cells
     -
     - 48

The 48 overflowing cells all lie in the cell row along the gate-window SRAM's north edge, where its port-0 pins are. The router maps those pins into the row inside the macro, whose edges have no capacity, and moving the router's grid origin changed nothing. The run allows this congestion and stops on overflow anywhere else. Antenna repair added 4,603 diodes and 392 jumpers and left 19 nets over the rule.

Timing repair on global-route parasitics was left out, because ``repair_design`` was still running single-threaded after five minutes. That explains the drop from about 0 to -1.3 ns. The worst paths are the gate-window SRAM's read data through long repeater chains, and the bridge's held address into the sequencers under the 12 ns crossing bound. The 4,600 diodes add load too.

The clk_tx figures of the two-corner session (-2.1 ns setup, -0.5 ns hold) time slow data against a fast-corner strobe and are not real. A one-corner check of ``10_cts.odb`` gives +0.351 ns setup at ss and +1.98 ns hold at ff.

Detailed routing was started on this database against the rule that it waits for timing, to see the router's convergence. Its first pass ended with 0 violations after six iterations (3.14 m of wire, 507,495 vias, 17.5 minutes). Seven antenna violations remained. The diode repair and re-route that followed were stopped at 40% of an iteration with 5,044 violations, so no routed database exists yet.

Next
====

Move the gate-window SRAM so that its port 0 does not face the die edge, or widen its channel, to remove the overflow. Repair setup on global-route parasitics before detailed routing. Bring clk_core insertion at ss under 3.5 ns, centre the receive window with delay cells, and run ``signoff`` on the routed database.
