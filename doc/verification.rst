============
Verification
============

The block is verified by a self-checking top-level testbench (``tb/``), written from the specification and the interface description, and run by ``signoff`` in Verilator. A bit-accurate reference model in Python (``model/``), written from the same documents before the RTL, writes the vector files in ``tests/cases``. Each run first checks the testbench's own reference functions (CORDIC, loop arithmetic, segment values, combiner) against those vectors, and then compares the design against them at the pins and through register reads.

Where a crossing's exact cycle depends on clock phases that the specification leaves open, the testbench keeps one model history for each allowed latency and drops those that the pins or the read data contradict. A check fails when no history is left.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=workload``
     - all five lanes at 64 MHz, eight slots over a turn of 160 samples, four sequencers with event waits, bus traffic. Prints ``setpoint_rate_pct``, ``sample_rate_pct`` and ``bunch_latency_cycles``
   * - ``test=rx_clock``
     - ``clk_rx`` at 40 MHz, then a sweep to 64 MHz within the run
   * - ``test=resets`` (seeds 1 and 3)
     - each reset alone in mid-traffic with an access in the first cycle after it, and the resets at their minimum lengths, alone and together, from a running state
   * - ``test=crossings``
     - ``rst_core_n`` and ``hresetn`` in each cycle of a bus write, ``rst_core_n`` and ``rst_tmg_n`` across an event, ``rst_core_n`` at six phases of ``clk_core`` (R9, S1), ``rst_rx_n`` over a whole ``clk_rx`` period
   * - ``test=shift_mode``
     - the resets with ``test_mode`` at 1, which checks that every reset synchronizer is bypassed
   * - ``test=collide``
     - R1 on all three slot tables, and R3 with an integrator write in each cycle of a bunch's flight
   * - ``test=short_turn``
     - R2, a turn shorter than the pipeline
   * - ``test=events``
     - R4 and S3, an event in each of the last cycles of the preceding segment and before the breakpoint is fetched, and R6 after odd and even event counts
   * - ``test=ahb``
     - non-word, unaligned and unmapped accesses, accesses during the core reset and at each ``hclk`` edge after its release, back-to-back transfers, a transfer in the first cycle after ``hresetn`` (S2)
   * - ``test=scenario``
     - the model's two-turn bunch scenario, with ``TERM``, ``LAST_BUNCH`` and the integrators read back

The last sign-off of the bench (``make mutants``, and the full run of the third layout) passed all eleven runs in 3.7 s of simulation, caught 29 of 30 mutants and 20 of 20 in control logic, and reached 100% of lines and 99.6% of branches.

Project checks
==============

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - reference model self-test
     - ``make model-test``
     - a corrupted vector record
   * - floorplan and scan targets
     - ``flow/check_floorplan.py``, in ``make ci-flow``
     - ``tests/cases/floorplan_bad.json`` (``make check-floorplan-bad``)
   * - scan shift through every chain
     - ``make scan-shift``
     - a netlist with one chain link cut (``make scan-shift-bad``)
   * - no unknown control output after reset
     - ``make reset-xcheck``
     - a run in which ``rst_core_n`` is never asserted (``make reset-xcheck-bad``)
   * - clock insertion and skew, receive and transmit lane budgets, one corner a session
     - ``make skew-report``
     - every budget cut to 1 ps (``make skew-report-bad``)
   * - utilization of cells, taps and macros over the core
     - ``make utilization``
     - a core stretched by half (``make utilization-bad``)

``make signoff`` runs all of these on the finished layout after the signoff command, and the skew report then reads the signoff run's extracted parasitics for its corner.

The four-state simulation uses the synthesized netlist with the kit's cell models, because Icarus does not read the ``inside`` operator of the bridge RTL.

Known gaps
==========

* The mutant ``ahb_haddr[4]`` stuck at 0 in the bridge's upper address compare survives. Bit 4 cannot change a comparison with 0x3000, and the tool's proof timed out.
* The saturation of the beam sample counter is not reached (one branch). It needs 65,535 samples without a marker, and no legal window table can tell it from a wrap.
* After a functional release of ``rst_rx_n`` or ``rst_core_n``, the testbench also accepts a capture or write one ``clk_rx`` edge earlier than the specification gives.
* Extra mutant draws (seeds 2 to 4) pass, but leave survivors that look equivalent: resets removed from flops whose inputs are already cleared, one extra cycle of hold on an AHB table write, and logic that matters only when a FIFO is full.
* In ``test=collide`` the AHB integrator write lands in a chosen cycle of the bunch's flight only for cycles 4 to 12, 17 and 18. Cycles 1 to 3 and 13 to 16 are reached within ranges whose exact cycle the bus crossing decides, and the testbench checks them against every allowed history.
* Gate-level simulation, equivalence, the RTL match and the clock-domain crossing check passed in the full sign-off run of the third layout (runs/first_signoff.rst). The RTL match rests on 20,000 random cycles for 32 of its 21,346 compare points (transmit phase bits), where the proof was incomplete. Crossings are judged for their structure only: Gray coding, pulse widths and data stability rest on the bench.
