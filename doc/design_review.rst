=============
Design review
=============

The block plan was reviewed before design work from the requirements and the plan alone. Each finding below was shown with a failing case, and the fix is part of the specification. The last column names the testbench run, project script or sign-off check that covers it. Findings R1 to R13 come from the first review and S1 to S4 from a second one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Software rewrites ``offset[5]`` while slot 5 opens. The AHB write on port 0 and the datapath read on port 1 of row 5 fall in one cycle, the macro returns undefined data, and the error can be off by half a turn.
     - High
     - The table access logic holds the AHB write while port 1 reads the same row.
     - bench run ``test=collide``, on the gate-window, offset and integrator tables
   * - R2
     - One bunch in slot 0 with a window of 250 of 256 samples. The next window of slot 0 opens about 9 cycles after the last sample, before the write-back, so each update starts from a value two turns old.
     - Medium
     - The integrator is read at window close, and the loop forwards in-flight write-backs of the same slot.
     - bench run ``test=short_turn``, a turn shorter than the pipeline
   * - R3
     - Software clears ``integrator[5]`` while bunch 5 is in the pipeline, and the write-back overwrites the clear.
     - Medium
     - An AHB write to an in-flight slot wins and drops that bunch's write-back.
     - bench run ``test=collide``, a write in each cycle of the flight
   * - R4
     - Event 2 reaches the core one cycle before group 0 ends segment 5 and is lost, so group 0 holds until the next machine cycle.
     - Medium
     - Seen flags for all eight lines from each segment's start (see S3).
     - bench run ``test=events``, the event in each of the last four cycles of the preceding segment
   * - R5
     - The unit estimate and the engine rule disagree on the number of cavity engines.
     - Low
     - ``CAV_ENGINES`` takes 1, 2 or 4 and is set from the first synthesis count.
     - the first synthesis record in ``runs/``, with the count for 1, 2 and 4 engines
   * - R6
     - After an odd number of events, a reset of one side of an event synchronizer clears the toggle and the other side makes a false pulse.
     - High
     - The toggles are cleared only by the core reset, which also clears the core side. ``rst_tmg_n`` alone only stops the sampling.
     - bench run ``test=events``, each reset alone after odd and even event counts
   * - R7
     - ``rst_rx_n`` alone clears the write pointer while the read pointer stays, and the core reads stale words.
     - High
     - The FIFO pointers are cleared only by the core reset. ``rst_rx_n`` alone clears the capture and marks the next sample as a restart.
     - bench run ``test=resets``, ``rst_rx_n`` and ``rst_core_n`` alone in mid-traffic
   * - R8
     - The second flop of a reset synchronizer is on a scan chain, and shifting a 0 through it clears the domain being shifted.
     - High
     - In ``shift`` every reset synchronizer passes its pin through, selected by ``test_mode``.
     - ``make scan-shift`` through all 16 chains, and bench run ``test=shift_mode``
   * - R9
     - ``rst_core_n`` falls 5 ns after a ``clk_core`` edge and clears the transmit flops inside the receiver's window.
     - Medium
     - The core reset is synchronous to ``clk_core`` and the transmit flops are cleared synchronously.
     - bench run ``test=crossings``, ``rst_core_n`` at six phases of ``clk_core``
   * - R10
     - A 20 ns scan input delay misses the falling-edge chain head at 25 MHz.
     - High
     - The scan port budget is 10 ns.
     - sign-off setup in ``shift`` at the slow corner
   * - R11
     - 132 transmit flops and the ``clk_tx`` inverter on one clock leaf exceed its slew limit, and a lane on another branch misses the window.
     - Medium
     - The transmit flops and the inverter hang on one sub-tree branching at most 0.5 ns above them.
     - the project's skew report at both corners, sign-off output timing
   * - R12
     - The cycle 17 multiply-add takes about 11.9 ns of 12 ns at the slow corner.
     - Medium
     - A copy of ``c`` beside each tree, Booth-recoded ``h[g]``, ``prog + term`` summed in cycle 16.
     - placed timing at the slow corner, cycle 17 path reported by name
   * - R13
     - A core sized from synthesized cells lands at about 50% once taps, trees and repair are added.
     - Medium
     - The outline is sized on the expected routed cell area and fixed at RTL freeze.
     - utilization measured on the routed database
   * - S1
     - ``rst_core_n`` falls 0.1 ns before a ``clk_core`` edge, and an asynchronously asserted core reset clears some transmit bits while ``tx_valid`` stays 1.
     - High
     - The core reset is asserted as well as released synchronously. The bridge's held address and data have no reset, and crossing state is cleared only by the core reset.
     - bench run ``test=crossings``, ``rst_core_n`` at six phases and in each cycle of a bus write
   * - S2
     - A transfer in the first cycle after ``hresetn`` release meets a slave still held by its reset synchronizer and is lost with an OKAY response.
     - High
     - The bridge's AHB side uses ``hresetn`` directly, which is released synchronously to ``hclk`` and timed for recovery and removal.
     - bench run ``test=ahb``, a transfer in the first cycle after release
   * - S3
     - One pending flag for the next breakpoint's event cannot hold an event that arrives before that breakpoint is fetched, and the start cycle's clear and set are ambiguous.
     - Medium
     - Seen flags for all eight lines from each segment's start, with start-cycle pulses kept except the one that released the breakpoint.
     - bench run ``test=events``
   * - S4
     - A 0.5 s segment with a 16.16 increment lands 313 units short and jumps 1.7 degrees in one cycle.
     - Medium
     - An increment scale field of two bits adds 0, 4, 8 or 12 fraction bits, with 44-bit accumulators.
     - the model's segment vectors with the 0.5 s example, checked at the start of every bench run
