===================
llrf interface
===================

This is what the block shows at its ports and registers. Function and timing inside the block are given in the block plan.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 83.3 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``clk_rx``
     - in
     - 1
     -
     - west
     - receive clock, 40 to 64 MHz
   * - ``rst_rx_n``
     - in
     - 1
     - async
     - west
     - receive reset, active low
   * - ``rx_iq``
     - in
     - 80
     - ``clk_rx``, both edges
     - west
     - lane *L* owns bits 16\ *L* + 15 to 16\ *L*, I at the rising edge and Q at the falling edge, two's complement
   * - ``rx_mark``
     - in
     - 5
     - ``clk_rx``, both edges
     - west
     - revolution marker of lane *L*. On lane 0 it starts the turn, and on a cavity lane it restarts the sum (not used with four engines)
   * - ``clk_tx``
     - out
     - 1
     -
     - east
     - ``clk_core`` inverted
   * - ``tx_amp``
     - out
     - 64
     - ``clk_tx``
     - east
     - amplitude setpoint, group *g* owns bits 16\ *g* + 15 to 16\ *g*
   * - ``tx_phase``
     - out
     - 64
     - ``clk_tx``
     - east
     - phase setpoint, group *g* owns bits 16\ *g* + 15 to 16\ *g*
   * - ``tx_valid``
     - out
     - 4
     - ``clk_tx``
     - east
     - group *g* running
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB reset, active low, sampled at every rising edge, released synchronously
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``clk_tmg``
     - in
     - 1
     -
     - north
     - timing receiver clock, 62.5 MHz
   * - ``rst_tmg_n``
     - in
     - 1
     - async
     - north
     - timing reset, active low
   * - ``evt_pulse``
     - in
     - 8
     - ``clk_tmg``
     - north
     - machine timing events, one-cycle pulses at least ten cycles apart on each line
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in the ``shift`` mode and in scan capture
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - 1 while shifting
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - chain's own clock
     - south
     - scan chains

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Timing at the pins
   * - receive
     - ``func``
     - every data and marker bit valid from 2.4 ns before to 2.4 ns after each ``clk_rx`` edge
   * - transmit
     - ``func``
     - every bit valid from 4.2 ns before to 4.2 ns after each rising ``clk_tx`` edge, at both corners
   * - AHB-Lite and ``hresetn``
     - ``func``
     - 9 ns input and 8 ns output delay from ``hclk``, minimum 0
   * - events
     - ``func``
     - 7 ns input delay from ``clk_tmg``, minimum 0
   * - scan
     - ``shift``
     - 10 ns input and output delay at 40 ns, minimum 0

Every input is driven by sky130_fd_sc_hd__buf_4 and every output drives 10 fF.

AHB-Lite
========

The block is an AHB-Lite slave on ``hclk``. A transfer is taken at a rising ``hclk`` edge with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high. Only word transfers are accepted. A transfer whose ``ahb_hsize`` is not 2, whose address is not a multiple of 4, or whose address is not mapped, gets an ERROR response and has no effect. The response is two cycles long as AHB-Lite requires: ``ahb_hresp`` is 1 in both, and ``ahb_hreadyout`` is 0 in the first and 1 in the second.

A valid transfer is passed to the core with its address and, for a write, the data of the first data-phase cycle. ``ahb_hreadyout`` is held at 0 until the core has performed the access, then goes to 1 with ``ahb_hresp`` at 0 (OKAY) and, for a read, the data on ``ahb_hrdata``. Only one transfer is in the core at a time, and transfers are performed in the order of their address phases. ``ahb_hrdata`` is 0 except in the last cycle of a read. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 while the slave is idle. IDLE and BUSY transfers get a zero-wait OKAY.

Transfer timing
---------------

The request of a valid transfer is launched at the rising ``hclk`` edge that ends its first data-phase cycle (H1), or later if a request from before ``hresetn`` is still in the core. Such a waiting request takes its address and write data at the second ``hclk`` edge after the first one that follows the core edge that acknowledges the earlier request, and is launched at the next edge. The core counts from C1, the first ``clk_core`` rising edge that samples the request. It performs the access in core cycle 3, the cycle that starts at the third edge C3, and one cycle later for each cycle in which the access waits for its port. The table gives the core cycle of the access, the core edge at which it is acknowledged, and the data phase in ``hclk`` cycles, from the edge that ends the address phase to the edge that ends the transfer. A data phase of *L* cycles has *L* - 1 wait states. The counts hold over every phase of ``hclk`` against ``clk_core``, also when a synchronizer takes a change one edge late.

.. list-table::
   :header-rows: 1

   * - Access
     - Core cycle
     - Acknowledged at
     - Data phase (``hclk`` cycles)
   * - register read or write
     - 3
     - C4
     - 7 to 8
   * - gate-window, offset or integrator write
     - 3
     - C5
     - 8 to 9
   * - the same, held one cycle by a port 1 read of its row or by a write-back
     - 4
     - C6
     - 9
   * - integrator write held by a port 1 read and then by a write-back
     - 5
     - C7
     - 9 to 10
   * - integrator write held by a write-back, a port 1 read of its row and a second write-back
     - 6
     - C8
     - 10
   * - gate-window write to row 0 held by port 1 reads of that row in two consecutive cycles
     - 5
     - C7
     - 9 to 10
   * - gate-window, offset or integrator read
     - 3
     - C7
     - 9 to 10
   * - integrator read in a write-back cycle
     - 4
     - C8
     - 10
   * - breakpoint write, behind a fetch of up to four cycles
     - 3 to 7
     - C5 to C9
     - 8 to 11
   * - breakpoint read, behind a fetch of up to four cycles
     - 3 to 7
     - C7 to C11
     - 9 to 12

A slot-table write waits one cycle for each consecutive cycle in which port 1 reads its row or, for the integrators, a write-back takes port 0. Row 0 of the gate windows is read at every marked sample and row ``last_slot`` + 1 (modulo 256) when the last slot closes, so two marked samples in a row, or a marked sample in the cycle after slot 255 closes, hold a write to row 0 for two cycles. An integrator write waits at most three cycles, because two reads of one slot are at least three cycles apart.

Address map
===========

All addresses are byte addresses on ``ahb_haddr[15:0]``.

.. list-table::
   :header-rows: 1

   * - Range
     - Contents
     - Words
   * - 0x0000 to 0x005C
     - registers
     - 24
   * - 0x0400 to 0x07FC
     - gate-window table, word *b* for slot *b*
     - 256
   * - 0x0800 to 0x0BFC
     - phase-offset table, bits 15:0 of word *b* for slot *b*
     - 256
   * - 0x0C00 to 0x0FFC
     - integrator table, word *b* for slot *b*
     - 256
   * - 0x1000 + 0x800 · *g* to 0x17FC + 0x800 · *g*
     - breakpoint table of group *g* (0 to 3)
     - 512
   * - all else
     - unmapped, ERROR
     -

Table words read back as written. Bits 31:16 of an offset word are stored but not used. The tables are not cleared by any reset, and their contents after power-up are undefined.

Registers
=========

Fields not listed read as 0 and ignore writes. RW fields read back as written, except ``COMMON``, which every bunch that is not empty also updates.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x4C4C5246
     - block identifier
   * - 0x004
     - ``BEAM_CTRL``
     - RW
     - 7:0 ``last_slot``, 8 ``enable``
     - 0
     - last bunch slot of a turn, and beam processing enable, both sampled at each marked sample
   * - 0x008
     - ``MAG_THRESHOLD``
     - RW
     - 23:0
     - 0
     - a bunch whose magnitude is below this is empty
   * - 0x00C
     - ``REF_GROUP``
     - RW
     - 1:0
     - 0
     - group whose cavity phase is the loop reference
   * - 0x010
     - ``GAIN_P``
     - RW
     - 15:0
     - 0
     - proportional gain, signed
   * - 0x014
     - ``GAIN_I``
     - RW
     - 15:0
     - 0
     - integral gain, signed
   * - 0x018
     - ``GAIN_C``
     - RW
     - 15:0
     - 0
     - common correction gain, signed
   * - 0x01C
     - ``HARMONIC``
     - RW
     - 7:0 ``h0``, 15:8 ``h1``, 23:16 ``h2``, 31:24 ``h3``
     - 0
     - harmonic number of each group, unsigned
   * - 0x020
     - ``COMMON``
     - RW
     - 31:0
     - 0
     - common correction accumulator, ``c`` is bits 31:16. A bunch that is not empty adds ``GAIN_C`` times its error in its cycle 16 to the value that ``COMMON`` holds then, so a write performed up to its cycle 15 is included
   * - 0x024
     - ``TERM``
     - RO
     - 15:0 ``term``, 31:16 ``c``
     - 0
     - per-bunch term of the last bunch that was not empty, from its cycle 16, and ``c``
   * - 0x028
     - ``LAST_BUNCH``
     - RO
     - 15:0 ``phase``, 23:16 ``slot``, 24 ``empty``
     - 0
     - phase and slot of the last bunch, empty or not, from its cycle 13
   * - 0x030 + 4\ *g*
     - ``CAVITY[g]``
     - RO
     - 15:0 ``phase``, 31:16 ``amplitude``
     - 0
     - latest cavity result of group *g*
   * - 0x040 + 4\ *g*
     - ``SEQ_CTRL[g]``
     - RW
     - 6:0 ``start``, 8 ``run``
     - 0
     - start breakpoint, writing ``run`` as 1 starts the program and as 0 stops it
   * - 0x050 + 4\ *g*
     - ``SEQ_STATUS[g]``
     - RO
     - 6:0 ``index``, 8 ``running``, 9 ``waiting``, 23:16 ``seen``
     - 0
     - ``index`` is the breakpoint of the segment in progress or of the last one started, from the cycle after its start, and it is kept after a run command until the first new segment starts. ``running`` is 1 while the group runs, ``waiting`` is 1 in each cycle in which the group waits for an event, and ``seen`` holds the seen flags.

A register write takes effect from the core cycle after it is performed. ``BEAM_CTRL`` is used only from the next marked sample.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB write to a gate-window or offset word while the datapath reads the same word on port 1
     - The write is held while port 1 reads that row. The datapath reads the old word, and the write follows.
   * - AHB write to ``integrator[b]`` while a bunch of slot *b* is between its integrator read and its write-back (R3)
     - The AHB value is written and stands. The bunch's write-back is dropped. Its term and common correction take effect.
   * - AHB write to an integrator in the cycle of a write-back to any slot
     - The write-back goes first, and the AHB write follows in the next free cycle.
   * - AHB read of an integrator in the cycle of a write-back to any slot
     - The write-back goes first, and the read follows in the next cycle and returns the table word after the write-back, the new value for the same slot.
   * - integrator read of a slot whose write-back is still in the pipeline (R2)
     - The bunch uses the value written by the earlier bunch.
   * - AHB access to a breakpoint table while its sequencer fetches
     - The fetch goes first, and the AHB access waits at most four cycles. A breakpoint rewritten before its fetch starts is used, one rewritten later takes effect on its next fetch.
   * - AHB write to ``COMMON`` in the cycle in which a bunch updates it
     - The AHB value is written, and that bunch's update of ``common`` is lost.
   * - AHB write to ``SEQ_CTRL[g]`` while the group runs
     - A run bit of 1 restarts the program at ``start``. A run bit of 0 stops it.
   * - AHB write to ``SEQ_CTRL[g]`` with the run bit set, performed in core cycle *w*
     - The first breakpoint is fetched from cycle *w* + 1, and its segment starts in cycle *w* + 7 at the earliest. A fetch in progress is abandoned up to the cycle in which its last word would be loaded, and none of its words is used.
   * - event pulse in the core cycle in which ``SEQ_CTRL[g]`` is written
     - Dropped by group *g* when the run bit is 1, since the run command clears every seen flag. Kept when the run bit is 0.
   * - event pulse in the cycle in which a segment starts
     - Kept in the seen flags, unless it is the pulse that released that segment's breakpoint.
   * - event pulse before the breakpoint that waits for it has been fetched (R4)
     - Kept in the seen flag of its line from the start of the current segment, and releases the breakpoint when it is reached.
   * - any AHB access while the core is in reset
     - The two-cycle ERROR response at once, with no wait state, and no effect. An access whose address phase ends at one of the first two rising ``hclk`` edges after ``rst_core_n`` falls, or three when the fall lies in the setup window of the first, is taken before the bridge sees the reset. It ends with the ERROR response after wait states, within the bound of the next row, and has no effect.
   * - AHB read or write in flight when ``rst_core_n`` falls
     - A transfer whose data phase ends at one of the first three rising ``hclk`` edges after the fall ends OKAY, with its access performed and a read returning its data. When the fall lies in the setup window of the first edge, one that ends at the fourth edge can end OKAY too. Every other transfer gets the two-cycle ERROR response, which ends by the sixth rising ``hclk`` edge after the fall, or the seventh when the fall lies in the setup window of the first, so within seven ``hclk`` cycles for every access class. A write may or may not be performed.
   * - AHB transfer in the first cycle after ``hresetn`` is released
     - Taken and performed as usual.
   * - AHB request already passed to the core when ``hresetn`` falls
     - Performed, with no response. The next valid transfer waits for it, and a refused one gets its ERROR at once.
   * - ``hresetn`` falling in the ``hclk`` cycle that ends at H1, the edge that launches a request
     - The request is launched whole at H1 with the write data on ``ahb_hwdata`` at H1, so the master must keep them valid until H1. It is performed with no response. A request that waits behind one from before ``hresetn`` is dropped if the edge at which it takes its address and data samples ``hresetn`` low, and a fall in the cycle after that edge launches it whole at the next edge with no response, as at H1. No other request is launched while ``hresetn`` is low. A fall in the setup window of an edge may count for that edge or the next, and the request is then launched whole or not at all. The held address and data and the request toggle are never cleared by ``hresetn``. ``ahb_hreadyout`` is 1 from the first edge that samples ``hresetn`` low.
   * - ``rst_rx_n`` alone in mid-traffic (R7)
     - Samples in the FIFOs are read out. The next sample carries the restart flag. The beam gate waits for the next marked sample, and the cavity sums restart.
   * - ``rst_core_n`` alone in mid-traffic (R7)
     - Both FIFO pointers of every lane are cleared. After the release the beam gate waits for the next marked sample.
   * - ``rst_tmg_n`` alone, after an odd or even number of events (R6)
     - No pulse is made. Events during the reset are lost.
   * - ``rst_core_n`` alone, after an odd or even number of events (R6)
     - Toggles on both sides are cleared. No pulse is made.
   * - ``rst_core_n`` falling at any phase of ``clk_core`` (R9)
     - The transmit pins change only just after a ``clk_core`` rising edge, all bits of a lane together.

Measured figures
================

The testbench reports three figures from its sustained workload:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Bound
   * - ``setpoint_rate_pct``
     - valid setpoints as a share of the cycles in which the groups run
     - 100
   * - ``sample_rate_pct``
     - samples taken as a share of samples offered at the pins
     - 100
   * - ``bunch_latency_cycles``
     - largest latency from a bunch's last gated sample in the sample register to its corrected setpoint at the pins
     - 21
