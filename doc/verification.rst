============
Verification
============

The block is verified by a self-checking top-level testbench (``tb/``), written from the specification and the interface description, and run by ``signoff`` in Verilator. A bit-accurate reference model in Python (``model/``), written from the same documents before the RTL, writes the vector files in ``tests/cases``. Each run first checks the testbench's own reference functions (CORDIC, loop arithmetic, segment values, combiner, cavity sums with markers) against those vectors, and then compares the design against them at the pins and through register reads.

Where a crossing's exact cycle depends on clock phases that the specification leaves open, the testbench keeps one model history for each allowed latency and drops those that the pins, the read data or the length of a bus data phase contradict. A check fails when no history is left.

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
     - each reset alone in mid-traffic with an access in the first cycle after it, and the resets at their minimum lengths, alone and together, from a running state. Cavity markers on each of lanes 1 to 4 on the restart sample after an ``rst_rx_n`` release and on the first, second, third and fourth sample of a sum, with each group in turn the loop reference for two turns, checked through ``CAVITY[g]`` reads and the transmit phase
   * - ``test=crossings``
     - ``rst_core_n`` and ``hresetn`` in each cycle of a bus write, ``rst_core_n`` and ``rst_tmg_n`` across an event, ``rst_core_n`` at six phases of ``clk_core`` (R9, S1), ``rst_rx_n`` over a whole ``clk_rx`` period
   * - ``test=shift_mode``
     - the resets with ``test_mode`` at 1, which checks that every reset synchronizer is bypassed
   * - ``test=collide``
     - R1 on all three slot tables, and R3 with an integrator write performed in each cycle 1 to 18 of a bunch's flight. Writes due in cycles 3 and 16 must be held one cycle, by the port 1 read of their row and by the write-back. Gate-window and offset writes to another row in cycle 2 and in cycle 3 of a port 1 read must not be held
   * - ``test=short_turn``
     - R2, a turn shorter than the pipeline, with a gate-window word past the last slot that would open slot 0 at sample 1 if the gate used it at a marker
   * - ``test=events``
     - R4 and S3, an event in each of the last cycles of the preceding segment and before the breakpoint is fetched, and R6 after odd and even event counts. ``SEQ_STATUS`` is read while a group waits for an event at breakpoints of durations 1 to 8, after a run write and after a segment, and must show ``waiting`` and ``running`` at 1. A breakpoint of duration 0 with its wait bit set on a line that never pulses ends the program, and a ``SEQ_STATUS`` read placed in its decide cycle at six phases of ``hclk`` must show ``waiting`` at 0 and ``running`` at 1
   * - ``test=ahb``
     - non-word, unaligned and unmapped accesses, accesses during the core reset and at each ``hclk`` edge after its release, back-to-back transfers, a transfer in the first cycle after ``hresetn`` (S2), and ``hresetn`` falling at 79 phases around the launch edge of a write. A ``HARMONIC`` write in the first cycle after an ``hresetn`` release waits for a read cut off by that reset, with the read's acknowledge at six phases of ``clk_core`` from 7.75 ns before to 3.75 ns after the write's H1, and ``hresetn`` falls again so that it is first sampled low at the first, second or third ``hclk`` edge after that H1. The write must be dropped when the edge at which it takes its address and data samples ``hresetn`` low, and performed otherwise, which is checked by reading ``HARMONIC`` back and at the transmit phase
   * - ``test=scenario``
     - the model's two-turn bunch scenario, with ``TERM``, ``LAST_BUNCH`` and the integrators read back
   * - ``test=bus_timing``
     - every access class of the transfer timing table at 24 phases of ``hclk`` against ``clk_core``, with every word written read back, and a ``SEQ_CTRL`` write with the run bit in the start cycle of a segment, in each of the six cycles of the fetch that follows it and in the cycle after that fetch

In the sign-off of the tenth layout (``make signoff`` on a clean checkout of 8714776) all twelve runs passed in 5.0 s of simulation, the longest being ``test=ahb`` with 0.7 s. The bench caught 29 of 30 mutants and 20 of 20 in control logic, and reached 100% of lines and 99.6% of branches (254 of 255, the one left being the saturation below). Gate-level simulation passed every run on the synthesized and the final netlist, from three random starts and from all ones. The bench then gained the other-row writes of ``test=collide`` and the past-the-last-slot word of ``test=short_turn``. With them, ``signoff run signoff/llrf.toml --only lock,design,bench,gatesim,mutants,coverage`` on the same netlists passed every run in 4.3 s of simulation (the longest ``test=events`` with 0.6 s), every gate-level run, 29 of 30 and 20 of 20 mutants, and the same coverage. After the cavity markers of ``test=resets`` and the waiting write of ``test=ahb`` were added, ``signoff run signoff/llrf.toml --only lock,design,bench,mutants,coverage`` on the RTL passed every run in 5.8 s of simulation (the longest ``test=workload`` with 0.8 s), caught 29 of 30 mutants and 20 of 20 in control logic, and reached the same coverage. With the ``SEQ_STATUS`` reads of ``test=events`` added, ``.ci/run`` on a clean clone of commit 430a34b passed every run in 6.0 s of simulation (the longest ``test=bus_timing`` with 0.9 s, ``test=events`` 0.4 s for 73 us of simulated time), caught 29 of 30 mutants and 20 of 20 in control logic, and reached the same coverage. ``make signoff`` on a clean clone of the same commit passed every run on the synthesized and the final netlist as well, from three random starts and from all ones (runs/closure.rst, Fourteenth layout with the waiting-status test). The bench is at the sign-off's limit of twelve runs, so a new test must join an existing run.

Bus transfer timing
-------------------

Every run checks each AHB transfer against the interface description (AHB-Lite, Transfer timing). The testbench takes C1 as the first ``clk_core`` edge after the launch edge H1 and expects the access in the first cycle from C1 + 2 in which its port is free. Its model of the ports holds a breakpoint access during the four read cycles of a fetch, an integrator access during a write-back, and an integrator write during the port 1 read of its row in cycle 3 of a bunch. The acknowledge follows the access by one core cycle for a register, two for a table write and four for a table read, and ``hclk`` takes it at the fourth edge before the end of the data phase. The length of the data phase therefore places the access, and the histories that perform it elsewhere are dropped. A change less than 1 ns before the edge that samples it may be taken one edge late, both for the request in ``clk_core`` and for the acknowledge in ``hclk``. The length must also lie in the table's row for the access and the cycles it waited.

A transfer taken within ten ``hclk`` edges of a core release, or behind a request cut off by ``hresetn``, may be launched late, so it is held only to its data phase and not to the first free cycle. With ``test_mode`` at 1 no transfer timing is checked, because the specification gives none.

The model takes ``BEAM_CTRL`` in cycle 2 of a marked sample, as the gate does. The model reads a gate window or an offset with the writes performed up to cycle 2 of the sample, and lets a write to the row in cycle 2 or 3 be held or not, so it does not check the cycle of the port 1 read, cycle 2, that the specification gives.

In ``test=bus_timing`` each access is placed by stretching one low phase of ``hclk`` by up to 20 ns, so that H1 lies 0.25 to 11.75 ns before a chosen ``clk_core`` edge, in steps of 0.5 ns. A breakpoint access is placed in each read cycle of a fetch of group 0, and an integrator access in the cycle of a write-back. Every class must be reached at 20 phases or more. The data phases seen in the sign-off run above are:

.. list-table::
   :header-rows: 1

   * - Access
     - Data phase seen (``hclk`` cycles)
     - Interface description
   * - register read or write
     - 7 to 8
     - 7 to 8
   * - slot-table write
     - 8
     - 8 to 9
   * - slot-table read
     - 9 to 10
     - 9 to 10
   * - breakpoint write, no fetch
     - 8
     - 8 to 11
   * - breakpoint read, no fetch
     - 9 to 10
     - 9 to 12
   * - breakpoint write behind a fetch
     - 9 to 11
     - 8 to 11
   * - breakpoint read behind a fetch
     - 10 to 12
     - 9 to 12
   * - integrator write held by a write-back
     - 9
     - 9
   * - integrator read in a write-back cycle
     - 10
     - 10

The run writes go to group 1, whose breakpoints have distinct durations, amplitude steps and targets. After a write performed in cycle *w*, the amplitude at the pins must hold until the first new segment starts in *w* + 7, step by the increment of breakpoint 0 in *w* + 8 and land on its target. Each of the eight sequencer states from the segment start to the ready breakpoint must be met.

Bus reset
---------

In ``test=ahb``, ``hresetn`` falls at 79 phases from 40 ns before the launch edge H1 of a write to 20 ns after it, in steps of 1 ns and of 0.25 ns within 1 ns of each ``hclk`` edge. A write of another word comes just before it, and while ``hresetn`` is low the master drives that word's address and junk data, so that a request made of parts of two transfers shows when both words are read back. ``hresetn`` is released after two edges, with a read of the written word in the first cycle after the release, which must be taken and performed.

.. list-table::
   :header-rows: 1

   * - ``hresetn`` falls
     - The write must be
   * - before the master drives the address phase, or more than 1 ns before the edge that ends it (H0)
     - not performed
   * - within 1 ns before H0, or at H0
     - not performed, or performed whole
   * - after H0, up to one cycle after H1
     - performed whole

Every edge that samples ``hresetn`` low must leave ``ahb_hreadyout`` at 1, ``ahb_hresp`` at 0 and ``ahb_hrdata`` at 0.

The waiting write of ``test=ahb`` is taken in the first cycle after an ``hresetn`` release while a read cut off by that reset is still in the core. It must be dropped when the edge that finds the core free samples ``hresetn`` low, and performed whole otherwise. Zero-delay simulation never puts that fall inside a setup window, which ``make bridge-race`` models instead.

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
   * - scan chains against the plan (count, length, domain, edge order, last flop, own output)
     - ``make check-scan``
     - the same chains with one fault of each kind (``make check-scan-bad``)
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
   * - current density in the supply grid against the kit's DC limits
     - ``make current-density``
     - one met1 segment carrying 0.1 A (``make current-density-bad``)
   * - every SRAM read-data net at global route reaches the cells that it reached after the clock stage, so that no repair touched it
     - ``make read-nets``
     - a copy of the global-route database with a buffer in front of one read-data net's flop (``make read-nets-bad``)
   * - bridge and receive lanes against ``rst_core_n`` or ``hresetn`` falling inside a setup window, each flop without a clear taking its old or new value (tests/bridge_race/README.rst)
     - ``make bridge-race``
     - the ``hclk`` copy of the core reset built to clear asynchronously (``make bridge-race-bad``), and the launch gated by the ``hresetn`` pin (``make bridge-race-bad-hresetn``)

``make signoff`` runs the skew report, utilization, chain check, scan shift, four-state simulation, current density check, read-data net check and reset race check, each with its bad cases, after the signoff command. The skew report then reads the signoff run's extracted parasitics for its corner. The read-data net check failed on the tenth layout, where three read-data nets were buffered by the repair at global route (runs/closure.rst, Read-data nets at global route), and passed on the eleventh and twelfth layouts' global routes (runs/closure.rst, Twelfth layout). The model self-test, the floorplan check and the reset race check run in ``make ci``.

The four-state simulation uses the synthesized netlist with the kit's cell models, because Icarus does not read the ``inside`` operator of the bridge RTL.

Known gaps
==========

* The mutant ``ahb_haddr[4]`` stuck at 0 in the bridge's upper address compare survives. Bit 4 cannot change a comparison with 0x3000, and the tool's proof timed out.
* The saturation of the beam sample counter is not reached (one branch). It needs 65,535 samples without a marker, and no legal window table can tell it from a wrap.
* After a functional release of ``rst_rx_n`` or ``rst_core_n``, the testbench also accepts a capture or write one ``clk_rx`` edge earlier than the specification gives.
* The extra mutant draws (``signoff run signoff/llrf.toml --only design,bench,mutants --seed N``) on the bench of commit 430a34b catch 29, 26 and 27 of 30 mutants for seeds 2, 3 and 4, and 20 of 20 in control logic. The draws differ from those of earlier releases because the RTL has changed since. Five of the eight survivors are the classes of the next two items: ``toggle_seen`` without its reset (seeds 2 and 3), bit 0 of lane 1's read pointer synchronized into ``clk_rx`` stuck at 1 (seed 3) and the two changes to ``restart_done`` (seed 4). The other three have no test:

  * The Booth digit compare ``bits == 3'b011`` of the ``Kp`` multiplier changed to ``3'b010`` (seed 3). The tool does not name the digit. In digit 0 the lowest bit is the padding 0, so ``011`` never occurs there, and ``010`` already selects the single multiple, so the product cannot change. The same change made in digit 0 alone passed every run, and made in digit 1 or in digit 7 alone it failed ``test=workload`` and ``test=rx_clock``. Digits 2 to 6 were not tried.
  * The receive capture reset synchronizer not bypassed in ``shift`` (``test_mode`` stuck at 0, seed 3). With ``test_mode`` at 1 this releases the capture reset two ``clk_rx`` edges late. Its effect at the ports was not analysed.
  * The reset of the bridge's acknowledge synchronizer taken straight from the core reset in ``func`` (``test_mode`` inverted, seed 4). The bridge then sees a fall or a release of ``rst_core_n`` up to two ``hclk`` edges early. The testbench accepts either response for a transfer cut by ``rst_core_n`` (below), and no run was made to show whether a port can tell the change.
* With its reset removed, ``toggle_seen`` of the event synchronizer (seeds 2 and 3) loads ``toggle_synced`` at every ``clk_core`` edge. The core reset holds the synchronizer at 0 for at least one such edge, so ``toggle_seen`` is 0 at the release as with the reset. Only a core reset without a ``clk_core`` edge could tell them apart.
* Bit 0 of a read pointer synchronized into ``clk_rx`` stuck at 1 (seed 3) and the two changes to ``restart_done`` (seed 4) act only through the full flag of a receive FIFO. The first needs seven words seen by the write side and the others a full FIFO. At 64 MHz a word is freed within about 80 ns of its write, so the write side sees at most five words, or six when every synchronizer takes its change one edge late.
* The gate-window case of ``test=short_turn`` rests on the window rules applying only to slots 0 to ``last_slot``. Its row 2 lies past the last slot and opens and closes at sample 1.
* Zero-delay simulation never takes a change one edge late, so a data phase of 9 cycles for a table or breakpoint write that does not wait for its port is not reached. The allowance for a late edge is used only where two edges lie within 1 ns.
* The testbench lets a write to a gate window or an offset in cycle 2 or 3 of a sample that reads its row be held or not, so it also accepts such a write held in both cycles, or in neither.
* A run write cannot be placed in the fetch that follows another run write, because two bus accesses are at least twelve core cycles apart. The run writes of ``test=bus_timing`` meet only fetches that follow a segment start.
* The RTL match of the tenth layout's sign-off rests on 20,000 random cycles for 34 of its 22,165 compare points (transmit phase bits), where the proof was incomplete. Equivalence and the RTL match compare only with ``scan_en`` and ``test_mode`` at 0. Crossings are judged for their structure only: Gray coding, pulse widths and data stability rest on the bench.
* The testbench accepts either OKAY or ERROR for a transfer cut by ``rst_core_n``. The window in which such a transfer still ends OKAY and the bound on the end of its ERROR are checked only by ``make bridge-race``, on one register and one gate-window word.
* Random cavity markers are held off for 2.5 us after each core release, so that a one-sample slip of a FIFO's write pointer is not realigned by a marker before a cavity read shows it. Markers on the restart sample come only from the two directed ``rst_rx_n`` releases of ``test=resets``.
