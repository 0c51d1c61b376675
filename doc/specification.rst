=========================
Kefalonia-LLRF block plan
=========================

Kefalonia-LLRF is the bunch split-and-merge controller of the proton-synchrotron beam-control chip. The block, ``llrf``, is one flat sky130hd block with seven SRAM macros. It receives the beam pickup and the gap voltages of four cavity groups on five receive lanes, closes a phase loop on every bunch slot, steps each cavity group through a program of breakpoints and drives four setpoint lanes. Registers and tables are loaded over AHB-Lite.

The block is timed at the slow corner (ss_100C_1v60) with 5% on-chip variation at a ``clk_core`` period of 12.0 ns, and hold is also closed at the fast corner (ff_n40C_1v95). What is seen at the ports and registers is specified in the interface description, which also gives the address map.

Data flow
=========

.. code-block:: text

   rx lanes 0..4 ──> FIFOs ──┬─ lane 0 ──> beam gate ──> beam CORDIC ──> phase loop ──┐
                             └─ lanes 1..4 ──> cavity averaging ──> cavity CORDICs ───┤ reference phase
   events ──> event synchronizers ──> sequencers 0..3 ──> program ──────────────────> combiner ──> tx lanes 0..3
   AHB-Lite ──> bridge ──> registers, table access ──> seven SRAMs

Lane 0 carries the beam pickup. Lanes 1 to 4 carry the gap voltage of cavity groups 0 to 3. Every unit named here is one module of the RTL.

Receive lanes
-------------

Each lane captures 16-bit I on the rising edge and 16-bit Q on the falling edge of ``clk_rx``. The revolution marker is captured on both edges. A sample is formed from the I half of rising edge *n* and the Q half of the falling edge that follows it, and is marked when either marker half is high. It is written into the lane's FIFO at rising edge *n* + 1.

The FIFO holds eight words of 34 bits (I, Q, marker and a restart flag). Its pointers cross between the clocks in Gray code through two-flop synchronizers. The core reads a FIFO whenever it is not empty and loads the word into the lane's sample register, so each lane accepts one sample per core cycle. At the fastest receive clock of 64 MHz a sample arrives in at most 77% of the core cycles, so the FIFO never fills. A write to a full FIFO would be dropped. This cannot happen with the clocks in their specified ranges.

A word written at ``clk_rx`` edge *W* reaches the sample register as follows. The first ``clk_core`` rising edge after *W* (C1) and the next (C2) take the write pointer through the synchronizer. The FIFO is seen not empty in the cycle after C2, and the sample register is loaded at C3. The sample is present in the core cycle that starts at C3, which is cycle 1 of the latency count. The read pointer returns through the same kind of synchronizer.

The first sample written after the receive side leaves reset carries the restart flag. The beam side and the cavity averaging use it to realign (see Resets).

Beam gate and accumulator
-------------------------

A turn begins at each marked beam sample. A sample counter is set to 0 by the marked sample and counts every later beam sample, saturating at 65535. The bunch slot pointer is set to 0 at the marked sample. ``BEAM_CTRL`` is sampled at each marked sample: the turn is processed only if its enable bit was 1, and slots 0 to ``last_slot`` are processed in order.

The gate-window table gives slot *b* its first and last sample number (``first`` in bits 15:0, ``last`` in bits 31:16). Windows must obey these rules, or the results of the turn are undefined (the block never hangs on a bad table):

* ``first[0]`` is at least 2.
* ``first[b] <= last[b]`` and ``last[b] - first[b] <= 255``.
* ``first[b+1] >= last[b] + 2``, so at least one sample lies between two windows.

The gate test of a sample is made in cycle 2, the cycle after the sample is in the sample register. When the count equals ``first`` of the current slot, the window opens and the 24-bit sums of I and Q restart from that sample. Every later sample up to and including the one whose count equals ``last`` is added. At that sample the window closes, the sums are complete, the bunch is passed to the beam CORDIC, and the slot pointer advances. After slot ``last_slot`` has closed, no window opens until the next marked sample. A marked sample abandons a window that is still open, and that bunch is lost. A restart flag on a beam sample that is not marked stops the turn, and the gate waits for the next marked sample.

The offset of a slot is read from the phase-offset table in cycle 2 of the sample that opens its window, and its integrator from the integrator table when its window closes. Port 1 reads row 0 of the gate windows in cycle 2 of a marked sample and row *slot* + 1 (modulo 256) in cycle 2 of the sample that closes a window.

CORDIC engines
--------------

The beam engine and the cavity engines are identical pipelined vectoring CORDICs. The input is a 24-bit signed pair (X, Y). The datapath is 26-bit signed for x and y, and the angle z is a 20-bit unsigned number in units of 2\ :sup:`-20` of a turn, wrapping.

The first stage pre-rotates into the right half plane. When X < 0, x = -X, y = -Y and z = 2\ :sup:`19`. Otherwise x = X, y = Y and z = 0.

Sixteen iterations follow, two in each of eight stages. In iteration *i* (0 to 15), with ``>>>`` an arithmetic shift:

* if y >= 0: x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A\ :sub:`i`
* otherwise: x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A\ :sub:`i`

A\ :sub:`i` is round(2\ :sup:`20` atan(2\ :sup:`-i`) / 2π):

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A\ :sub:`i`
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
     - 1304
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

The phase is ((z + 8) >> 4) mod 65536, where 65536 is a full turn. The magnitude is x after the last iteration, which carries the CORDIC gain of about 1.6468. No overflow can occur: the magnitude of x stays below 1.6468 · √2 · 2\ :sup:`23` < 2\ :sup:`25`. The engine takes one input per cycle, and its result is available nine cycles after the input enters the pre-rotation stage.

Cavity averaging and engines
----------------------------

``CAV_ENGINES`` (*E*) is the sizing parameter of ``llrf`` and takes 1, 2 or 4. Each cavity lane sums *N* = 4 / *E* consecutive samples, I and Q separately, and the sum is sign-extended to 24 bits. The count restarts on a marked sample, on a sample with the restart flag and after a core reset. The sample that restarts the count is the first of a new sum, and the unfinished sum before it is dropped, so the sums of every cavity lane are aligned with the revolution. With four engines a sum is one sample and the cavity markers have no use, so synthesis removes their capture flops and the 85 capture points hold only with one or two engines.

Engine *e* serves groups *eN* to *eN* + *N* - 1. Each group holds one completed sum until its engine takes it. An engine takes at most one sum per cycle, and when several are waiting it takes them in round-robin order, starting after the group it took last. After reset the order starts at the engine's first group. A group produces a sum at most every *N* cycles, so a held sum is never overwritten. A sum completed by the sample of cycle 1 is held from cycle 3 and can be taken in cycle 3.

For group *g*, the status register ``CAVITY[g]`` holds the phase and the amplitude min(x >> log2 *N*, 65535) from the tenth cycle after its sum was taken (a sum taken in cycle *t* shows from cycle *t* + 10). The reference phase of the beam loop is the phase in ``CAVITY[REF_GROUP]``.

Phase loop
----------

For a bunch of slot *b*, the phase error is

   e = (bunch phase - reference phase - offset[b]) mod 65536,

read as a signed 16-bit number. The reference phase is the one held in cycle 12 of the bunch. A bunch whose magnitude is below ``MAG_THRESHOLD`` is empty. An empty bunch changes no loop state, that is neither the integrator, the term nor the common correction.

The gains ``GAIN_P``, ``GAIN_I`` and ``GAIN_C`` are signed 16-bit numbers. With 32-bit signed products, saturating sums sat32 and sat16, and ``>>>`` an arithmetic shift, a bunch that is not empty computes

   integrator' = sat32(integrator[b] + GAIN_I · e)

   term = sat16((GAIN_P · e >>> 8) + (integrator' >>> 16))

   common' = sat32(common + GAIN_C · e)

and writes integrator' back to slot *b*. The common correction ``c`` is bits 31:16 of ``common``, shared by all bunches and all four groups.

The integrator is read when the window closes, but the value used is the table's content for slot *b* at the start of the bunch's cycle 15, including every write made before it. The loop forwards the write-backs of earlier bunches of the same slot that are still in the pipeline. This matters when a turn is shorter than the pipeline. Two bunches of one slot are at least three cycles apart, because ``first[0]`` is at least 2.

An AHB write to ``integrator[b]`` that is performed in a cycle between the bunch's integrator read (cycle 3) and its write-back (cycle 16), both included, drops that write-back. The written value stands, and the bunch's term and common correction still take effect. An empty bunch, and a bunch whose write-back is dropped, make no write-back, so port 0 is free in their cycle 16.

Sequencers
----------

Each group has a sequencer that steps through a program in its own breakpoint table of 128 breakpoints. Breakpoint *k* occupies words 4\ *k* to 4\ *k* + 3:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - target amplitude (unsigned)
   * - 0
     - 31:16
     - target phase (a full turn is 65536)
   * - 1
     - 31:0
     - amplitude increment, signed
   * - 2
     - 31:0
     - phase increment, signed
   * - 3
     - 25:0
     - duration in core cycles (0 ends the program)
   * - 3
     - 28:26
     - event line to wait for
   * - 3
     - 29
     - wait for the event before starting
   * - 3
     - 31:30
     - increment scale *s*

The sequencer keeps amplitude and phase in 44-bit accumulators with 28 fraction bits. The program output is bits 43:28 of each accumulator. An increment is in units of 2\ :sup:`-(16+4s)`, so each cycle of a segment adds the increment, sign-extended and shifted left by 12 - 4\ *s*, to the accumulator. Both accumulators wrap. A segment lasts exactly its duration *D* in cycles, with durations from 1 to 7 taken as 8. In the last cycle the accumulator is loaded with the target and a zero fraction, so the program lands exactly on every target. Software computes an increment as (target - start) · 2\ :sup:`16+4s` / *D*, rounded to the nearest integer, and chooses the largest scale whose increment fits in 32 bits. With *s* = 3 the landing step is below 0.1 units for a segment of 0.5 s. After breakpoint 127 the sequencer continues at breakpoint 0.

A segment that starts in cycle *t0* gives the outputs start + *j* · increment in cycle *t0* + *j* for *j* = 1 to *D* - 1, and the target in cycle *t0* + *D*. The next segment can start in cycle *t0* + *D*.

The next breakpoint is fetched over port 0 of the group's table in the four cycles after a segment starts, or after the run command. Its words reach the word registers through the table's capture register (see Memories), and the breakpoint is ready six cycles after its fetch begins. A segment of at least eight cycles therefore hides the fetch with one cycle to spare. In each cycle in which the group is running, is not inside a segment and has its next breakpoint ready, the sequencer decides:

* A duration of 0 ends the program, whatever its wait bit. The group stops running in the next cycle and the outputs hold.
* A breakpoint that waits for event line *l* waits while line *l* has neither pulsed in this cycle nor been seen.
* Otherwise the segment starts in this cycle.

Each sequencer keeps one seen flag for each of the eight event lines. A pulse sets the flag of its line. The run command clears all flags, and a pulse in the cycle of that command is dropped. A ``SEQ_CTRL`` write with the run bit at 0 keeps the flags and adds the pulses of its cycle. When a segment starts, the flags are loaded with the pulses of that cycle, except the pulse that released the breakpoint. A breakpoint whose seen flag is already set is released by the flag, so a pulse of its line in the start cycle is kept. An event that arrives during a segment, before the breakpoint that waits for it has even been fetched, is therefore kept, and an event that released one breakpoint never releases the next one too.

Writing ``SEQ_CTRL[g]`` with the run bit set starts the program at its start index, also when the group is already running. The segment in progress is abandoned, the cycle of the write makes no step, and the outputs hold until the first new segment starts. The group runs from the cycle after the write is performed, and the first breakpoint is fetched then. A fetch in progress is abandoned as well. With the write performed in cycle *w*, the words that fetch read in cycles *w* - 1 and *w* would reach the word registers at the end of cycles *w* + 1 and *w* + 2, and the restart discards both loads and the ready they would set, so only the new fetch fills the word registers. Writing the run bit as 0 stops the group in the next cycle, and the cycle of the write makes no step. The accumulators keep their values through stops and starts and are cleared only by the core reset.

Events
------

Each of the eight event lines is sampled at every rising ``clk_tmg`` edge. A high sample toggles the line's toggle register. Pulses on one line are at least ten ``clk_tmg`` cycles apart. In the core, the toggle passes a two-flop synchronizer, and a change gives a pulse of one core cycle. A toggle at ``clk_tmg`` edge *T* gives a pulse in the core cycle that starts at the third ``clk_core`` rising edge after *T*, counted as for the FIFO. A pulse reaches all four sequencers in the same cycle.

Combiner and transmit lanes
---------------------------

For every group *g* and every core cycle the combiner forms

   phase[g] = prog_phase[g] + term + h[g] · c (mod 65536)

   amplitude[g] = prog_amp[g]

with ``h[g]`` the unsigned 8-bit harmonic number from ``HARMONIC``. All four groups take the same term and the same ``c`` in the same cycle. The sum is pipelined as the latency table shows, and the result is registered in the output flops beside the east pins. Seen at the pins in cycle *t*:

* ``tx_phase[g]`` = prog_phase[g](*t* - 2) + term(*t* - 2) + h[g](*t* - 1) · c(*t* - 1), mod 65536
* ``tx_amp[g]`` = prog_amp[g](*t* - 2)
* ``tx_valid[g]`` = 1 when group *g* was running in cycle *t* - 2 and the core reset was not active in cycle *t* - 1

Here a value at cycle *x* is the register's content during that cycle. ``clk_tx`` is ``clk_core`` inverted. The output flops launch on the rising edge of ``clk_core``, which is the falling edge of ``clk_tx``, so the data are centred on the rising edge of ``clk_tx``.

Latency
=======

The latency bound is 21 core cycles from the cycle in which the last gated sample of a bunch is in the sample register (cycle 1) to the cycle in which its corrected setpoint is on the east pins. The design uses 18 and keeps three in reserve.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - FIFO read into the sample register
   * - 2
     - gate test and accumulation, sums complete
   * - 3
     - CORDIC pre-rotation, integrator read address
   * - 4 to 11
     - CORDIC iterations, two per stage
   * - 12
     - phase error and empty test
   * - 13 to 14
     - ``GAIN_P · e``, ``GAIN_I · e`` and ``GAIN_C · e``, two-stage multipliers, the gains are taken in cycle 13
   * - 15
     - integrator update and term
   * - 16
     - common correction update into four per-group copies of ``c``, ``prog + term`` for each group, integrator write-back
   * - 17
     - ``(prog + term) + h[g] · c`` for all four groups
   * - 18
     - output flops at the east pins

The cycle 17 path is the critical one, since neither the fan-out of ``c`` nor the sum may be split over two cycles. Each group has its own copy of ``c``, loaded in cycle 16 with the same value and kept apart in synthesis, so each product tree sees a local register. ``h[g]`` is Booth-recoded in radix 4 from its register off the path, which leaves five partial products, and ``prog + term`` is summed in cycle 16, which leaves six rows in all. With a plain 8 x 16 array and one ``c`` register for four trees along the east edge, the path would need about 11.9 ns of the 12 ns at the slow corner.

Table reads are off the loop path. The offset is read when the window opens and the integrator when it closes, and each read has its data in a register two cycles later.

Memories
========

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Count
     - Ports
   * - breakpoints, one per group (128 x 4 words)
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 4
     - port 0 only, the sequencer first and AHB in free cycles
   * - gate windows
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - port 1 datapath read, port 0 AHB
   * - phase offsets
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - port 1 datapath read, port 0 AHB
   * - loop integrators
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - port 1 datapath read, port 0 write-back first and AHB in free cycles

A write on port 0 and a read on port 1 of the same row in the same cycle give undefined read data in these macros. The table access logic therefore holds an AHB write for as long as port 1 reads the same row, so the datapath reads the old word and the write follows. A datapath read on port 1 that meets an integrator write-back on port 0 gets undefined data, which the loop's forwarding replaces.

The macros have a typical Liberty view only and drive read data after the falling clock edge. Each port 0 read-data pin drives exactly one flop of a 32-bit capture register in ``table_access``, placed beside its macro, and nothing else. The capture registers load at every rising edge. A read requested in cycle *P* is driven after the falling edge in *P* + 1 and taken at the rising edge that ends *P* + 1, a path of half a cycle. No later edge can take it, because the macro's read data are undefined after that edge. The readers take the capture registers in the next cycle, a whole cycle later.

.. list-table::
   :header-rows: 1

   * - Capture register
     - Table
     - Read by
   * - ``window_read_data``
     - gate windows
     - bus read select
   * - ``offset_read_data``
     - phase offsets
     - bus read select
   * - ``integrator_read_data``
     - loop integrators
     - bus read select
   * - ``breakpoint_0_read_data`` to ``breakpoint_3_read_data``
     - breakpoints of groups 0 to 3
     - bus read select, word registers of the group's sequencer

On port 1 the read data go into the datapath registers that use them, those of the gate window and the offset through their load enable.

Every timing figure on the half-cycle paths carries a 10% derate on the typical view and is an estimate. The unused port 1 of each breakpoint table is disabled by its chip select (``csb1``), which is tied high, and its clock and address are tied low. Each macro sits behind a wrapper (``sram_512x32``, ``sram_256x32``). Clock gates (``clock_gate``, on sky130_fd_sc_hd__sdlclkp), synchronizers (``sync_bit``), reset synchronizers and the ``clk_tx`` inverter (``clock_inverter``) have wrappers too.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Contents
   * - ``clk_core``
     - input, chip PLL
     - 12.0
     - everything not listed below, all seven SRAMs
   * - ``clk_rx``
     - input, forwarded by the front end, 40 to 64 MHz
     - 15.625
     - capture flops, FIFO write sides
   * - ``clk_tx``
     - output, ``clk_core`` inverted
     - 12.0
     - generated clock on the ``clk_tx`` port
   * - ``hclk``
     - input, fabric
     - 20.0
     - AHB side of the bridge
   * - ``clk_tmg``
     - input, timing receiver
     - 16.0
     - event toggle registers

``clk_rx``, ``hclk`` and ``clk_tmg`` are asynchronous to ``clk_core`` and to each other. Every crossing passes a ``sync_bit`` or a structure qualified by one: Gray pointers for the FIFOs, request and acknowledge toggles with held address and data for the bridge, and toggles for the events. Each crossing is bounded by a maximum delay of at most 12 ns that ignores clock latency, and its hold check is cut.

The bridge's request crosses flop to flop. Its held address, direction and write data (``held_addr``, ``held_write``, ``held_wdata``) load at the ``hclk`` edge that toggles the request and stay until the acknowledge. Let C1 be the first ``clk_core`` edge that samples the toggle. The change shows at the second synchronizer flop after C2, and the core copies (``copy_addr``, ``copy_write``, ``copy_wdata``) load from the held registers at C3. ``bus_request``, a register loaded from the same change, is high in the cycle that starts at C3, and the register file and the table access decode only the copies. The held registers therefore load at least two core periods before the copies, about 23 ns with clock skew, and the 12 ns bound on the path between them leaves about 11 ns of margin. A copy enabled from the first synchronizer flop would load at C2 and leave no margin.

Resets
======

Each domain has its own active-low reset. The rule for every crossing is that a reset of one side alone never clears state that the other side reads. Pointers, toggles and acknowledges that cross are therefore cleared only by the core reset, which also clears their readers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Acts on
   * - ``rst_core_n``
     - 200 ns
     - the core, both pointers of every FIFO and their synchronizers, the event toggles, the bridge's request toggle, acknowledge synchronizer and ``bus_request`` register
   * - ``rst_rx_n``
     - 100 ns
     - the FIFO write enable and the restart state of every lane (the capture flops have no reset)
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - the bridge's response state and read data, synchronously
   * - ``rst_tmg_n``
     - 3 ``clk_tmg`` cycles
     - the sampling of the event lines

``rst_core_n`` is sampled by a two-flop synchronizer in ``clk_core`` that asserts and releases the core reset synchronously. The core reset acts from the second ``clk_core`` rising edge after ``rst_core_n`` falls to the second edge after it rises. The core logic therefore never sees a reset edge inside its setup window, and the transmit output flops, which are cleared synchronously, change only just after a ``clk_core`` edge. The bridge's copy of the core reset in ``hclk`` comes from a synchronizer of the same kind, asserted and released at the second rising ``hclk`` edge after ``rst_core_n`` changes, so ``hclk`` must run while ``rst_core_n`` is low. That copy clears ``ready``, the acknowledge synchronizer and the request toggle. The response state and the read data have no clear and decide from those three, so the copy must never change inside their setup window. ``rst_core_n`` also enters a reset synchronizer in ``clk_rx`` and in ``clk_tmg``, asserted asynchronously and released after two edges of that clock. There it clears the FIFO write pointers with the read-pointer synchronizers, and the event toggles. In ``clk_rx`` the FIFO entries, their clock-gate enables and the restart state have no clear and see the pointers cleared, so at the edge of the fall they can take old or new values. Every entry is written again before the read side can reach it, and the restart flag has no use after a core reset (below), so neither outcome is seen. In ``clk_tmg`` no flop without a clear reads the toggles.

A transfer in flight when ``rst_core_n`` falls ends as follows. The copy is asserted after the second ``hclk`` edge that samples the fall, and a transfer whose acknowledge has already reached the response state by then ends as usual, with OKAY. This holds for a data phase that ends at one of the first three rising ``hclk`` edges after the fall, and can hold for one that ends at the fourth when the fall lies in the setup window of the first. Any other transfer waits at most one more edge for the cleared toggles to look like an acknowledge, one edge for the readiness check and two for the ERROR response, so it ends by the sixth edge after the fall, or the seventh, within seven ``hclk`` cycles (140 ns) whatever its access class. An access whose address phase ends at one of the first two edges (three with a late synchronizer) is still taken, and it gets its ERROR within the same bound. The minimum length is the longest of three times, rounded up: two cycles of the slowest receive clock for the release (50 ns), the end of an AHB transfer in flight (140 ns), and sixteen core cycles (192 ns). The longest transfer, a breakpoint read behind a fetch of 12 ``hclk`` cycles, therefore does not set the length.

The transmit output flops are cleared at the first edge at which the core reset is active, the third rising ``clk_core`` edge after ``rst_core_n`` falls, so in the first cycle of the reset they still show the values loaded at the second edge. From then on ``tx_valid`` and the other transmit outputs are 0 until the reset ends. While the core is in reset, event pulses are dropped, samples are not taken, and an AHB access completes with an ERROR response and no effect. The bridge learns of the release through two synchronizers, so a transfer whose address phase is at one of the first six rising ``hclk`` edges after ``rst_core_n`` rises can still get ERROR. Every later transfer is performed. Registers return to their reset values. The tables keep their contents. ``rst_core_n`` does not act on the capture flops. After it rises alone, the first sample is written at the third rising ``clk_rx`` edge and carries no restart flag, because the core reset itself restarts the beam gate and the cavity sums.

``rst_rx_n`` alone stops the FIFO writes and clears the restart state of every lane through a reset synchronizer in ``clk_rx``. The capture flops have no reset. After it rises, the first sample is captured at the third rising ``clk_rx`` edge, or at the fourth when the release falls in the setup window of the first. The first rising ``clk_rx`` edge after ``rst_rx_n`` or ``rst_core_n`` falls can still write the sample captured before it, and no later sample enters the FIFO while the reset is low. With ``rst_core_n`` low the write pointer stays at 0 and entry 0 is written again at every edge. In the two core cycles before the core reset acts, the core can still read that entry, and whatever it starts is cleared by the core reset before it reaches a table or a pin. The FIFO pointers are kept, so the words already written are read out as usual. The first sample after the release carries the restart flag, so the beam gate waits for the next marked sample and the cavity sums start afresh.

``hresetn`` may fall at any time and must be released synchronously to ``hclk``, as AHB-Lite requires. The bridge samples it at every rising ``hclk`` edge like the other AHB inputs and clears its response state and read data there. Nothing in the bridge has an asynchronous ``hresetn`` clear, and the held registers, the address capture and the request toggle are never cleared by ``hresetn``. Every request launch is therefore decided from registered state, so a transfer reaches the core whole or not at all (the outcomes are in the interface description, Where requests meet). A transfer in the first cycle after the release is taken and performed. A request that was already passed to the core is still performed, and the bridge issues no new request until it is acknowledged. A request that had to wait for that acknowledge takes its address and write data at the edge that finds the core free, and one flop decides there whether it is launched at the next edge. It is dropped with the response state when that edge samples ``hresetn`` low, because a master in reset no longer holds its write data.

The core copies of the request have no reset, because they load before each request and are used only while it is performed.

``rst_tmg_n`` alone stops the sampling of the event lines through a reset synchronizer in ``clk_tmg``. The toggles keep their state, so no false event is made. Events that arrive while it is low are lost.

In the ``shift`` mode every reset synchronizer passes its reset pin straight through, selected by ``test_mode``, so that shifting a 0 through its flops never clears a domain. With ``test_mode`` at 1 the first sample after ``rst_rx_n`` rises is captured at the first or second rising ``clk_rx`` edge, and the first write after ``rst_core_n`` rises comes at the first or second edge. No other cycle timing of the function is specified with ``test_mode`` at 1.

Modes and scan
==============

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1 and every clock input runs at 25 MHz (40 ns). Full scan covers every flop. Clock gates are opened by ``scan_en`` on their test enable. Chains stay within one clock domain, negative-edge flops come first in a chain, and no chain ends on the first stage of a synchronizer. With at most 600 flops in a chain, the design has 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``). In the RTL the scan outputs are tied low and the chains are stitched after placement.

Floorplan
=========

The outline is a rectangle sized so that standard cells, taps and macros of the routed block fill 48% of the core, with fill and decap cells not counted. The core is sized from the placed and repaired cell area, which is about a quarter above the synthesized area because of taps, the clock trees, repair buffers and receive delay cells. The macros take 1.71 mm\ :sup:`2`. The width follows the data, which runs from the west pins to the east pins.

.. code-block:: text

                   north: AHB, events, hclk, clk_tmg (between the macros)
      +-------------------------------------------------------------------+
      | [gate windows]        AHB bridge, registers   [bp 0]     [bp 1]    |
    W | rx lanes, FIFOs  beam gate, CORDIC   PI loop   sequencers  combiner | E
      | cavity averaging, cavity CORDICs                          tx flops  |
      | [offsets] [integrators]   clock root          [bp 2]     [bp 3]    |
      +-------------------------------------------------------------------+
                   south: clk_core, resets, test and scan (between the macros)

The breakpoint tables of groups 0 and 1 are placed on the north edge and those of groups 2 and 3 on the south edge, in the east half beside the sequencers and the combiner, with port 0 facing the band. The three slot tables are placed in the west half near the beam path, with port 1 facing the band. Where a used port faces a die edge or another macro, a channel of at least 60 um is left. The global router works on cells of 6.9 um from the die origin and counts a macro's top row of cells as blocked upward, so an SRAM edge with used pins on the north ends 0.1 um below a cell boundary: the pins' cell is then the macro's own and the cell in front of them is whole, with no free strip along the halo that other nets would take. Each used read-data pin drives one capture flop, or the one gate in front of such a flop, placed at most 25 um from the pin in the first four rows beyond the 5 um halo, clear of the taps, and fixed from global placement to the end of the flow. Receive pins are grouped by lane along the west edge within the band with ``clk_rx`` in the middle, and transmit pins by group along the east edge with ``clk_tx`` in the middle.

Clock trees
===========

``clk_core`` enters at the south edge and is built as one balanced tree, with an insertion delay of at most 3.5 ns and a skew of at most 0.7 ns. The SRAM clock pins are on the register tree. ``clk_tx`` is made by the clock inverter, which is placed beside the east pins. The 132 transmit output flops and the inverter hang on one sub-tree of ``clk_core`` whose branch point is at most 0.5 ns above them. The clock arrival spread over the 33 flops of each transmit lane is at most 0.6 ns, and each flop is within 0.3 ns of the inverter's clock input.

The ``clk_core`` tree is laid out by the clock stage's own script rather than by the tree builder, whose tree had seven levels of clkbuf_16 and an insertion delay of 3.9 ns at ss on the routed block. Its levels follow from the sink count, the leaf load and the distances of the floorplan. At ss a clkbuf_16 takes about 0.34 ns into 0.05 pF, 0.40 ns into 0.1 pF, 0.51 ns into 0.2 pF and 0.61 ns into 0.3 pF, and its output slew stays under 0.35 ns up to 0.2 pF. A register clock pin is about 1.8 fF and a clock wire is estimated at 0.215 fF/um (met3).

A leaf of at most 20 registers within about 95 by 95 um sees about 0.1 pF, which gives 0.18 ns of clock slew at ss and stays under the 150 ps allowed at the typical corner. The median split does not bound a leaf's span, however, and on the twelfth layout one band leaf reaches a register 269 um away, which gives 141.8 ps at the typical corner. About 4,600 registers lie in the band between the macro rows, so the band is split by recursive bisection at the median, across the longer side of each part, into 2\ :sup:`8` = 256 leaves of 18 registers. The table gives the levels above them. Every buffer is a clkbuf_16 and sits at the centre of the registers below it, except the input buffer, which sits at the south pin, and the spine drivers, which sit at the centre of the band. The nets of the input buffer, the spine and the taps are routed with wires of twice the width and spacing on met3 and met4.

.. list-table::
   :header-rows: 1

   * - Level
     - Count
     - Drives
     - Load (pF)
   * - input buffer
     - 1
     - about 850 um of wire from the south pin to the centre of the band, and the drivers below
     - 0.23
   * - spine
     - 2
     - four taps over one half of the band, about 1,400 um of wire
     - 0.35 to 0.47
   * - tap
     - 8
     - four mid buffers over an eighth of the band, about 690 by 415 um
     - 0.15 to 0.25
   * - mid
     - 32
     - eight leaf buffers over about 350 by 210 um
     - 0.15 to 0.2
   * - leaf
     - 256
     - 18 registers
     - 0.05 to 0.1

The registers outside the band (about 240, such as the bridge's core side at the north edge and the SRAM capture flops in front of the pins that face the die edge) and the 16 sequencer word gates have trees of their own from the root: a tap buffer beside the spine drivers for each group of outer registers and for every four gates, then mid buffers of at most four leaves and leaves of at most 20 registers within 150 um. A gate drives its mid buffers, so that gate, mid and leaf stand in for the tap, mid and leaf levels of the band. Each used SRAM clock pin has a clkbuf_16 beside its nearest tap and a clkbuf_16 beside the pin. The transmit lane buffers hang on a mid-level buffer of their own beside the clock inverter, on the nearest tap.

After the tree is built, the stage times it on the placement estimate and balances it in rounds. In each round every SRAM pin, gate or outer group whose mean arrival is more than 0.1 ns ahead of the middle register gets one clkbuf_8 in front of it, which adds 0.15 to 0.35 ns depending on the wire that it takes over, and the tree is timed again. The gates are balanced to 0.25 ns ahead of the middle register instead, because the estimate charges the trunk's wide, double-spaced wires at the met3 capacitance, and the routed trunk comes about 0.26 ns faster than estimated at the band registers but not at the gated ones. The insertion delay is then about 0.04 + 0.42 + 0.8 + 0.6 + 0.45 + 0.35 = 2.7 ns at ss on the placement estimate for a band register.

The long wires from the taps to the SRAM clock pins are later on the routed block than on the estimate. On the sign-off extraction of the eighth routed layout the SRAM pins came 0.13 to 0.46 ns after the middle register at ss and were the latest pins of the tree. The ECO stage therefore times the SRAM pins again on that extraction and takes out a balance buffer in front of a pin while the pin is later than the middle register by more than half of that buffer's delay. On the eighth routed layout this took out 14 of the 19 balance buffers and left the SRAM pins between 0.09 ns ahead of and 0.05 ns after the middle register.

``clk_rx`` is built by the tree builder over the capture flops, the pointer synchronizers and the FIFO entry gates, each gate with a sub-tree of its own, and has an insertion delay of at most 3.0 ns. The port budgets count from the mean arrival over all ``clk_rx`` registers, which the 1,320 FIFO entry registers behind their gates dominate, and sign-off holds every capture flop within 0.5 ns of that mean. The capture flops of each leaf and clock edge therefore get a clkbuf_8 of their own below the leaf, and more in front of it, in the same rounds, until they are within 0.1 ns of the mean on the estimate. The receive data are delayed where needed so that the data-to-clock offset at the capture flops is centred in the window of ±2.4 ns, with a spread of at most 0.5 ns within a lane and 1.0 ns across all five. ``hclk`` and ``clk_tmg`` drive small local trees at the north edge.

Power
=====

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps. Signal routing uses met1 to met4 only. The met5 straps cross the SRAMs and connect to their met4 rings (``vccd1``, ``vssd1``). The block is fed at the ends of its met5 straps on the west and east edges, and the static drop on each rail must stay within 3% with 5 mW for each SRAM.

The met1 rails are 0.48 um wide. The met4 straps are 1.6 um wide at a pitch of 27.14 um, and the met5 straps 3.2 um wide at a pitch of 27.2 um for each net, the two nets alternating. The met5 width is set by the vias, not by the drop. A via4 cut is 0.8 um square at 0.8 um spacing, with 0.31 um of met5 enclosure, so a strap of 1.6 um takes one cut at each crossing and a strap of 3.2 um takes two. Where a met5 strap overlaps the end of a met4 strap at an SRAM halo by less than two cuts, the via keeps one cut. The kit's DC limit is 2.49 mA for each via4 cut. The drop analysis puts each SRAM's whole current (5 mW, 2.8 mA at 1.8 V) into its ring at one node. With 1.6 um met5 straps the via4 beside that node carried 2.70 mA with one cut (ninth layout), and with 3.2 um straps the worst via4 carries 3.238 mA over two cuts, 0.650 of its limit (tenth layout). Every segment of the grid is held to the kit's DC limits (the technology LEF's ``DCCURRENTDENSITY``) by ``make current-density`` on the sign-off's drop analysis.

Size
====

The first synthesis of the whole RTL (Yosys, ss Liberty, mapping for the 12 ns clock) gave these counts, with buffers, ties and clock gates and without the macros:

.. list-table::
   :header-rows: 1

   * - ``CAV_ENGINES``
     - Cells
     - Flip-flops
     - Cell area (mm\ :sup:`2`)
   * - 1
     - 65,513
     - 6,899
     - 0.42
   * - 2
     - 78,988
     - 7,460
     - 0.49
   * - 4
     - 106,149
     - 8,542
     - 0.63

One engine comes nearest the planned 38,000 cells, so ``CAV_ENGINES`` is 1 and each cavity lane is summed over four samples. The planned size is therefore about 66,700 cells at synthesis with one engine, in place of the first estimate. The limits plan 76,000 synthesized cells, and the signoff command's size check allows up to 114,000 without buffers and ties (64,744 on the tenth layout). Each engine costs about 13,500 cells. With scan flops the cell area is 0.468 mm\ :sup:`2`. Sized for 48% with a growth of a quarter for taps, trees and repair, and with 1.71 mm\ :sup:`2` of macros, the first sizing gave a core of 2,826 by 1,692 um, which the first placed block filled to 47.1%. The outline was then fixed at RTL freeze from the routed cell area, with a core of 2,825.78 by 1,708.16 um, which the tenth layout fills to 47.98%.

RTL freeze
==========

The RTL under ``rtl/`` is frozen at the revision that holds this section, the RTL of the first full layout. From the freeze on, an RTL change needs a reason from a timing, sign-off or skew report, a review finding or a failing test, and its commit names that reason. The outline is frozen: a die of 2,845.90 by 1,729.04 um with the core from (10.12, 10.88) to (2,835.90, 1,719.04) um.

Two changes follow the first layout's RTL (de67eb8). The first ties the clock of each breakpoint table's unused port low: hung on the register tree, these pins face the die edge and had 0.29 to 0.33 ns of clock slew at the typical corner in sign-off, against 0.15 ns, and took their leaves' flops over the limit too.

The second comes from the sign-off timing and load reports of the fourth layout. Setup at ss in ``func`` missed by 0.183 ns on the SRAM read paths into the bus read register, and the SRAM read-data pins carried up to 74.67 fF against their limit of 27.56 fF (51.34 fF at worst on port 0). Setup at ss in ``shift`` missed by 0.056 ns on the bridge's bounded crossing from ``held_addr`` through the register decode to ``response_data``, and about 12,700 of the 31,400 timed endpoints lay under crossing exceptions. Each port 0 read-data pin now drives one capture register (see Memories), and the bridge copies its held request into ``clk_core`` registers, so the crossing ends at the copies (see Clocks). The port 1 read-data pins are left to the layout, which must place their registers beside the macros. An AHB table read answers two core cycles later and a register access one cycle later, and a breakpoint is ready one cycle later. The same change removes the asynchronous ``hresetn`` clear from the bridge (design review, T1).
