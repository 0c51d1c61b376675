=============
Design review
=============

The block plan was reviewed before design work from the requirements and the plan alone. Each finding below was shown with a failing case, and the fix is part of the specification. The last column names the testbench run, project script or sign-off check that covers it. Findings R1 to R13 come from the first review and S1 to S4 from a second one. T1 to T3 come from the review of the change made after the fourth layout (SRAM port 0 read capture and the bridge's core copies of its request), given the requirements, the specification and the change alone. L1 comes from a review of the released layout against the requirements, and B1 to B4 from the review of the change that followed it (the bridge's launch behind a request from before ``hresetn``, its copy of the core reset, and the cavity markers).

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
     - The FIFO pointers are cleared only by the core reset. ``rst_rx_n`` alone stops the FIFO writes and marks the next sample as a restart.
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
     - The bridge's AHB side takes ``hresetn`` at every ``hclk`` edge with no synchronizer, so a transfer in the first cycle after release is taken (sampled since T1, asynchronous before).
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
   * - T1
     - A write of 0xFFFFFFFF to 0x0404 is followed by a write of 0 to 0x0C10. ``hresetn`` falls 50 ps before the ``hclk`` edge that launches the second, and its asynchronous clear of the address capture and the response state changes the held registers' enables and inputs inside their setup window. Each flop settles on its own, so the core can write 0x0C04 or 0x0414 with mixed data.
     - Medium
     - ``hresetn`` is sampled at every ``hclk`` edge and clears nothing asynchronously. The address capture, the held registers and the request toggle have no ``hresetn`` clear, and ISSUE is the state code with every bit set, so every launch is decided from registered state and passes whole or not at all.
     - bench run ``test=ahb``, ``hresetn`` falling at 79 phases from 40 ns before to 20 ns after the launch edge, each between two writes, checking that nothing or exactly the second write is performed
   * - T2
     - Read capture and core copies together: a table read answers two core cycles later and a register access one, and a breakpoint is ready six cycles after its fetch begins, one cycle inside the shortest segment of eight. The review worked the fetch, back-to-back transfers, a core reset in flight, the copy bound (the copies load at the third ``clk_core`` edge after the toggle is sampled, at least about 23 ns after the held registers, against a 12 ns bound) and the port 1 collisions, and found no fault. It asked for the cycle counts, the restart outcome and the integrator read in a write-back cycle to be stated.
     - High
     - The interface description gives the data phase of each access class, the run-write outcome and the integrator read in a write-back cycle. The specification gives the capture edge, the copy edge and the bound's derivation.
     - bench runs ``test=bus_timing`` (each access class at 24 phases, run writes in each fetch cycle and the cycle after) and ``test=collide``; sign-off setup at ss in ``func`` and ``shift`` and capacitance on the fifth layout
   * - T3
     - Left open by T1: a master whose own asynchronous reset changes its address-phase outputs inside the setup window of the edge that takes them can still have a mixed address taken and launched at the next edge. The bridge's decisions on ``ready`` and ``outstanding``, which ``rst_core_n`` cleared asynchronously, settle bit by bit when ``rst_core_n`` falls inside the setup window of an ``hclk`` edge. A write in its first data-phase cycle can then end OKAY without being performed, or with a one-cycle ERROR, and a read can end OKAY with some data bits cleared.
     - Medium
     - The bridge's copy of the core reset in ``hclk`` is asserted on an ``hclk`` edge by a two-flop synchronizer without a clear, as in ``clk_core``, so ``ready``, the acknowledge synchronizer and the request toggle never change inside the setup window of the response state and the read data. The master's own reset is left to the master. Closing it would cost one ``hclk`` cycle per transfer, and the interface description requires the master to hold its write data until the launch edge.
     - ``make bridge-race``, two copies of the block with ``rst_core_n`` falling on either side of an ``hclk`` edge and every mix of their state bits and random mixes of the other flops without a clear, which fails on the asynchronous copy
   * - L1
     - Four of the 85 receive capture points are captured by nothing. With the markers of the cavity lanes ignored, synthesis removes their capture flops and FIFO bits, ``rx_mark[1]`` to ``rx_mark[4]`` are unread, and the lane skew report measures 81 points, so the receive budgets are met without four of the timed pins.
     - High
     - A marked sample on a cavity lane restarts that lane's sum, so every lane's marker reaches its FIFO and the core.
     - bench run ``test=resets``, with cavity markers at every position of the sum's count and at the restart flag, and the skew report with 34 capture flops in every lane
   * - B1
     - ``rst_core_n`` falls 0.5 ns before a ``clk_core`` edge and 16.5 ns before an ``hclk`` edge E1. The bridge's copy asserts only after E2, so an access whose address phase ends at E1 or E2 is taken with ``ready`` still at 1. One taken at E1 is launched into a core already in reset and gets its ERROR after three wait states, where the interface description promised the ERROR at once.
     - Medium
     - None in the design, since the copy cannot assert before its second ``hclk`` edge. The interface description gives the wait states and the bound for an access taken at the first two edges (three with a late synchronizer), and no such access has an effect, because the core reset acts before the request reaches the core's decode.
     - ``make bridge-race``, falls from the edge before the end of the address phase on
   * - B2
     - The first repair of the launch behind a request from before ``hresetn`` gated ``issue`` with the ``hresetn`` pin. ``hresetn`` falling inside the setup window of the edge that finds the core free can then flip the request toggle while the held registers keep the earlier request, so the core performs that earlier write again, or a mix of old and new bits.
     - Medium
     - The waiting request takes its address and data at that edge from registered state alone, and one flop samples ``hresetn`` there and launches it at the next edge.
     - ``make bridge-race``, ``hresetn`` falling on either side of every edge of an ordinary and of a waiting write, with each mix of the bridge's flops, and ``make bridge-race-bad-hresetn``, which fails on the first repair
   * - B3
     - The new outcome of a transfer in flight at a core reset said that a fall in the setup window of the first edge makes a data phase that ends at the fourth edge end OKAY, and that every ERROR ends at the sixth edge. The first flop of the copy can resolve either way, and an ERROR from ISSUE or CHECK ends at the fifth edge.
     - Low
     - The interface description and the specification give both as bounds: OKAY can also come at the fourth edge, and the ERROR ends by the sixth edge, or the seventh.
     - ``make bridge-race``, which measured the latest end of an ERROR at 119.9 ns after the fall, the sixth edge
   * - B4
     - With ``CAV_ENGINES`` at 4 a cavity sum is one sample and never reads ``sample_mark``, so synthesis removes the markers of lanes 1 to 4 again and the skew report stops on them.
     - Low
     - None in the design, because a sum of one sample has nothing to restart. The specification says that the 85 capture points hold only with one or two engines, and the block is built with one.
     - not covered, because the block is built with one engine only
