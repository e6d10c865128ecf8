.. ===========================================================================
.. specification.rst    Block specification, floorplan and clocking
.. ===========================================================================

==================================
harmonium-tsb block specification
==================================

1 Design
========

harmonium-tsb is a time-synchronized die-to-die bridge in ASAP7 at 1.0 GHz. It
is one of four bridges on each die of a two-die switch, and both dies forward
scheduled frames on one shared gate schedule. In the transmit direction it
takes frames from the switch pipeline on the north edge, holds them in
per-class queues and sends them to the PHY on the south edge as 512-bit flits
when their egress gates open. In the receive direction it takes flits from the
PHY, filters each frame by stream and passes it to the switch pipeline. A time
servo keeps 64-bit nanosecond time, loaded from the die's time-of-day unit and
trimmed from sync exchanges over the link.

Each direction moves one 512-bit segment per clk_core cycle, which is
512 Gb/s raw and 511.5 Gb/s with the default sync flit rate. Both latencies
are fixed, 8 cycles on transmit and 7 on receive, because both dies offset
their schedules by them.

The block is one flat level, ``harmonium_tsb``, of about 48,000 cells and
13 SRAM macros. A partition boundary would cut through the one-cycle loops of
section 8, and the size does not call for one. The number of gated queues is
the parameter ``NUM_QUEUES`` (4 to 8), set from the first synthesis
(section 12). Throughput does not depend on it.

What is seen at the ports and registers is given in the interface
specification (``interface.rst``), which is the reference for verification.
This document gives the structure behind it, the physical plan and the
derivations of the main sizes and margins.

2 Units and modules
===================

The RTL has one module per file. The units and their modules are listed below.
The transmit modules are grouped under ``transmit_path``.

======================  ===========================  ====================================
Unit                    Modules                      Contents
======================  ===========================  ====================================
Transmit port           ``tx_port``                  switch input registers, header
                                                     parse, segment count, credits,
                                                     half-row write staging, row write
                                                     queue
Hold buffer             ``hold_buffer``,             eight 256x128 SRAMs, write and read
                        ``queue_ctrl``               phases, queue pointers, length
                                                     FIFOs, read residue
Gate scheduler          ``gate_scheduler``,          egress gate lists, look-ahead, fit
                        ``gate_list_walker``         check, queue selection
Flit framer             ``flit_framer``              flit FIFO, data, sync and idle
                                                     flits, transmit timestamps, PHY
                                                     output registers
Receive filter          ``rx_filter``,               PHY input registers, sync flit
                        ``gate_list_walker``         extraction, stream table, stream
                                                     gate lists, delay line, switch
                                                     output registers
Time servo              ``time_servo``               time counter, rate word, load,
                                                     offset and path delay, PI loop
Register port           ``reg_port``, ``reg_bank``   clk_reg front end, handshake into
                                                     clk_core, registers, memory windows
Time-of-day port        ``tod_port``                 snapshot handshake, pulse per
                                                     second
Primitives              ``reset_sync``,              reset synchronizers, two-flop
                        ``sync_cell``,               synchronizers, clock gate,
                        ``clock_gate``,              SRAM wrappers
                        ``sram_256x128``,
                        ``sram_256x32``,
                        ``sram_256x64``,
                        ``sram_128x64_2p``
======================  ===========================  ====================================

``gate_list_walker`` serves both gate lists. Parameters set its gate count (8
or 32), its entry width (32 or 64 bits) and its look-ahead (40 cycles for the
egress list, 0 for the stream list). Clock gates are instantiated through
the ``clock_gate`` wrapper (section 10.5).

3 Memories
==========

The 13 macros are the platform's fake SRAM models. Their Liberty views are
typical only and are derated by 10% at each corner, and timing figures that
rest on them are estimates. Because the platform's model of the two-port
register file has the wrong ports, the project keeps a behavioural model
written from the macro's LEF and Liberty pins. The macros are listed below.

===========================  =====  ========================  ============  ===================================
Use                          Count  Master                    Size (um)     Ports used
===========================  =====  ========================  ============  ===================================
Hold buffer row slices       8      ``fakeram_256x128``       16.72 x 84.0  one access a cycle, write and read
                                                                            cycles alternate
Egress gate lists            2      ``fakeram7_256x32``       8.36 x 42.0   walker reads the operational list,
                                                                            registers write the admin list
Stream table                 1      ``fakeregfile_128x64``    8.36 x 33.6   read port for lookups and register
                                                                            reads, masked write port for counts
                                                                            and register writes
Stream gate lists            2      ``fakeram_256x64``        16.72 x 42.0  as the egress gate lists
===========================  =====  ========================  ============  ===================================

The macros occupy 13,623 um2 together. Their pins lie on M4 along one edge,
and each input needs 50 ps of setup and of hold.

4 Hold buffer and transmit path
===============================

4.1 Row layout
--------------

A hold-buffer row is 1,024 bits, two segments, at one address in all eight
macros. Slice i holds bits 64i to 64i+63 of both segments and lines up with
one 64-bit column of the 512-bit ports on both long edges. The row is written
on even cycles and read on odd cycles.

4.2 Queues and packing
----------------------

Queue q owns the ``QUEUE_ROWS`` rows from q x ``QUEUE_ROWS`` on, which is 32
rows or 64 segments at eight queues. Rows left over when 256 is not a multiple
of ``NUM_QUEUES`` are unused. Each queue keeps its write and read pointers in
flops, with a FIFO of the segment counts of its queued frames. The head of
that FIFO is the head-frame length, and selection does not wait for a header
read from the SRAM.

Frames are packed segment by segment. A row can end one frame and start the
next frame of the same queue. An odd segment waits in the queue's 512-bit
write staging register until its pair arrives. A frame counts as whole at its
end of frame. A tail that is still staged, because its pair is the next frame
of the same queue and has not arrived, takes no row read: it is copied at the
commit into a two-entry, 512-bit tail copy shared by all queues, and enters
the flit FIFO at the even edge after the frame's last row. The frame must be
its queue's last whole frame, and its pair is then captured as the next
frame's residue. When the queue's residue register is free, the capture is
armed from the commit. A frame that starts from its residue takes the copy
when a row lies between its residue and its tail (four segments or more).
Such a frame, and a frame whose queue's residue still belongs to an earlier
frame waiting for its reads, owns the residue until its job starts, and arms
the capture two edges after that, by which time every earlier residue of the
queue has left. Several frames of a queue can own its residue at once, so
each queue counts them, and only the job of the last one frees the residue
and arms the capture. A pair stored before then is lost, and the next frame
reads its first row again. That read costs no more than the tail row read that
the copy saved. A half row left over after a read waits in
the queue's 512-bit read residue register. When that half was not yet written,
the residue is captured from the input as the segment is stored. Each residue
register selects its own input, so a capture and a row residue of another
queue can be kept in the same cycle. A pair stored in the cycle of the first
read of a frame that starts from its residue cannot be captured, because the
old residue leaves one edge later, so that read takes the second half from
the write queue slot that the row enters, as for a complete row. A lost
capture would make the next frame read its first row again, which costs a
read slot that a reader busy at line rate cannot make up.

4.3 Row write queue
-------------------

When odd-length frames of several classes interleave, rows complete faster
than the even cycles can write them for a while. Completed rows then wait in a
shared row write queue of ``NUM_QUEUES``/2 + 1 rows, rounded down (section
13.3). Each row read is compared with the rows in the write queue and with a
write in flight, and a matching row is read from there. A read cannot return
a row that has not reached the SRAM yet.

The rows that the open frame has completed are the newest in the write
queue. The rollback that removes the frame (section 4.4) takes them out at
its edge, so no row of a removed frame waits for a write. A tail in the first
half of such a row is staged again by the rollback, and a read of it takes
the staging register until the row completes again, also when the read was
decided in the cycle of the rollback. The last segment of a malformed frame
is not stored. A row whose residue a rollback took back (section 4.6) has
been read for good and is not written again.

4.4 Credits and malformed frames
--------------------------------

The switch pipeline sends each segment against one credit of its queue, one
credit being one segment of space. After reset each queue returns its full
size in credits, and afterwards one credit for each segment that leaves it.
``tx_port`` counts the segments of each frame and writes the count of each
whole frame to its queue's length FIFO. A malformed frame is rolled back when its
end is detected: the write position returns to its first segment and its
credits return at once, so the length FIFOs hold whole frames only. The
accepted and dropped cases are tabled in the interface specification,
section 6.1.

A malformed frame whose first segment was stored in a second half completed
the row whose first half holds the tail of its queue's last whole frame. The
rollback returns the write position to that second half, and the tail
returns to the staging register from a 512-bit copy taken when the malformed
frame's first segment was stored, so the next frame of the queue completes
the row again and no row holds a pad. One copy serves every queue, since one
frame is open at a time. A first segment of another queue that loads its own
staging register in the cycle of the rollback owns the one staging input.
The restore then waits for the next edge without a first-half store, and
until then the copy stands in for the staging register.

4.5 Selection and look-ahead
----------------------------

The egress walker runs 40 cycles ahead of the gate state. It compares each
end time with the time that the deciding edge will have at the present
``RATE_TRIM``, kept in a look-ahead time register that advances with the time
counter, so the gate state is exact at every trim. Its gate bits enter a
40-stage look-ahead shift register in ``gate_scheduler``, which shows the
scheduler the state of each gate over the next 40 cycles. Whenever the gates change in a way the
shift register cannot follow (enable, disable, a time jump or the start of a
restart), the walker pulses a flush and all stages are loaded with the current
gate state.

The scheduler selects by strict priority among the queues that hold a whole
frame, whose gate is open and whose head frame fits. A frame of n segments
that will start k flit slots after the earliest free slot fits when its gate
is open from its start through n further slots, the extra slot covering a sync
flit. The count k covers flit slots already committed to the frame ahead. The
next frame is chosen only when at most ``K_MAX`` slots are committed, which
bounds k at ``K_MAX``: 2 at four queues and 4 at more (``transmit_path``). This rule makes a frame
start only if it ends before its gate closes, which takes the place of a fixed
guard band (see *Time Aware Shaper Options*, sections "Timing analysis
assumptions" and "Optimization 1, Frame Stuffing").

A selected frame is sent in consecutive slots, apart from sync flits. The
bridge does not cut through. A frame must be whole before it is selected,
because the fit check and the skip of malformed frames need its true length
(compare *Time Aware Shaper Options*, section "Time aware egress Entitlement
(cut through)").

4.6 Flit FIFO and framer
------------------------

A flit FIFO after segment select lets row reads and selection run one frame
ahead. It holds ``BANK`` + 4 segments, where ``BANK`` is the number of edges
by which the reader may run ahead of need: 8 segments at four queues and 10
at more (``transmit_path``). Back-to-back frames from different queues then
leave without gaps. ``flit_framer`` drives one flit a cycle: data from the
FIFO, a sync flit when due, or idle. A sync flit carries the time at the edge
that drives it and the transmit and receive times of the last sync flit
received from the peer (interface specification, section 3.3).

A segment that segment select pushes at the edge that sends it passes the
empty FIFO to the flit register, so the scheduler plans each first read one
edge later than the FIFO alone would allow (``gate_scheduler``). That edge is
needed when the reader falls behind.

A frame of n segments costs the reader n/2 row reads, rounded down when it
starts from a residue or ends in a staged tail, one less when it does both,
and rounded up otherwise. A frame that starts a row and ends in a first half whose pair has
not arrived therefore costs one read less than its slots. A queue whose next
frame has already arrived when its frame is read pays the extra half row,
and that next frame starts from the residue and gives the edge back.

A queue's frames read back to back thus cost at most the slots of their
segments, as long as the last one's tail is staged or the queue's next frame
follows in the same row. Rolled-back frames leave no gap in that packing
(section 4.4). When the frame ahead has already read its tail row, or has
that read on its way, the rollback takes the residue of that row back. The
half is awaited again and captured from the next frame's first segment,
which then starts from its residue and gives the edge back. When the frame
ahead left with a staged tail whose pair was stored before its commit and
lost, the rollback arms the capture of the pair again, once the frame's own
residue has been pushed.

Each queue can owe the reader one half row at a time, which its next frame
gives back. The first flit of an uncontended frame is met while the reader
runs no more than four edges behind the flits already committed. At four
queues the owed half rows never exceed that. A queue whose last whole frame
waits for its pair owes nothing, since that frame takes the tail copy
whatever its queue's residue holds (section 4.2). At five to eight queues
the bound is not derived for every mix of frames. The bench runs of section
12, random mixes of removed frames among them, start every uncontended frame
at E + 8 at every queue count (sections 21.1 and 22.1).

5 Receive path
==============

The PHY input registers capture one flit a cycle and stamp it with the time.
Sync flits are taken out of the stream and their times go to the servo and to
the framer. The header segment of a frame gives the stream handle, which
addresses the 128-entry stream table. An entry holds the maximum and minimum
frame length, the stream gate number, a valid bit and the discard count. A
frame passes when its entry is valid, its header length lies within both
limits and its stream gate is open at the time of its first segment. This is
the per-stream filtering of maximum and minimum frame size proposed in
*Minimum Frame Size Filter for PSFP*, section "Proposal: MinSDUSize
filtering", with the stream gate added.

The 512-bit data waits in a delay line while the decision is made, and a
discarded frame is removed before the switch output registers. The filter
counts the segments of each frame against its header. A frame whose end
disagrees with its header, which reaches a 26th segment or which is cut short
by an idle flit or a new start of frame is ended on ``sw_rx`` with
``sw_rx_error``. Because a truncation is seen only at the flit after the last
segment, the decision runs one data segment behind the capture.

Discard counts are written through the table's bit mask into the upper word,
so a count update never overwrites a field that a register write has just
changed. A lookup that follows a count update of the same handle still in
flight takes the count from that update. Lookups have priority on the read
port, and a register read waits at most one cycle.

6 Time servo
============

The time counter ``time_count`` holds 96 bits, 64 of nanoseconds and 32 of
fraction. Its upper 80 bits are the time. It advances every clk_core cycle by
the rate word, 1 ns plus ``RATE_TRIM`` x 2^-32 ns.

With ``SERVO_EN`` set, each measurement of the time error is applied the same
way in both roles. At start-up (``TIME_VALID`` still 0) or when the error
exceeds ``STEP_THRESHOLD``, the time is stepped. Otherwise a
proportional-integral loop with power-of-two gains trims the rate word. The
exact rules, widths and saturation are in the interface specification, section
4.5.

The roles differ in the source of the measurement. In the master role it comes
from the time-of-day unit. The snapshot taken by handshake is compared with
the time at the synchronized pulse per second, allowing 3 ns for the
synchronizer. The master therefore loads the time only at start-up or after a
large error, and otherwise trims its rate against the time of day. Its gates
are not disturbed at each pulse. In the slave role the measurement is the
offset from each completed two-way sync exchange over the link.

A load or a step raises ``time_jump`` for one cycle, and both walkers restart
(section 7.2). The 80-bit subtractions of a measurement are pipelined, and the
measurement is applied within 16 cycles.

7 Gate schedules
================

7.1 Lists and walker
--------------------

Two schedules run on the time. The egress schedule has 8 gates and drives the
transmit queues. The stream schedule has 32 gates and is read by the receive
filter. Each keeps an operational and an admin list of up to 256 entries in
two macros, and a bank-select bit swaps their roles. An entry holds its gate
bits and an interval in nanoseconds (see *Time Aware Shaper Options*, section
"Functional Proposal", on gate lists that repeat each cycle).

The walker computes the absolute end time of each entry, which keeps the
entries from drifting, and advances at most one entry a cycle. It keeps the
next entry prefetched, promotes it on expiry and bypasses the SRAM output into
the current entry when the prefetch has not landed. Entry 0 is kept for the
next cycle start, which cuts short whatever entry is running.

7.2 Enable and restart
----------------------

While a schedule is disabled all its gates are open. When it is enabled, and
after each load or step of the time, all gates close and the walker searches
for the first cycle start at or after T + 256 ns, T being the time of the
enable or jump. The search is sequential and takes up to about 70 cycles. The
margin of 256 ns makes sure that the start found still lies ahead when the
search, the prefetch of entry 0 and the look-ahead have finished (section
13.5). The gates stay closed until that start. Frames meanwhile wait or are
discarded and counted, and none leaves out of schedule.

7.3 Swap
--------

A swap makes the admin list, ``ADMIN_CYCLE`` and ``ADMIN_LENGTH`` operational
together. A running schedule swaps at the first operational cycle start at or
after ``SWAP_TIME``, which becomes the new base time. Two dies given the same
``SWAP_TIME`` and the same running schedule therefore swap at the same
instant, and a new cycle time takes effect from a cycle start on both. A
disabled schedule swaps within 16 cycles and takes ``ADMIN_BASE`` as its base
time.

From the request until the swap, the admin list and its parameters are locked
and writes to them complete with ``reg_err``. The walker can then prefetch the
new list's first entries before the boundary without meeting a register write.

8 Timing plan
=============

8.1 One-cycle loops
-------------------

Two loops are fixed at one cycle and cannot be pipelined. The gate-list walker
must read its next entry in the cycle after an expiry, because an interval may
last a single cycle. The time counter's add with the rate word is a self-loop
of 96 bits. Clock skew is therefore scheduled. Outside the offsets, insertion
delay is at most 350 ps and skew at most 80 ps. Each offset stays within 150
ps and lands within 20 ps of its plan. No port register carries an offset.

8.2 Skew schedule
-----------------

An offset is made of cell delay in the clock tree, so it scales with the
corner. The first full pass (runs 008 and 009) measured each offset at FF at
0.58 of its value at SS, which leaves a single value for both corners a window
of about 4 ps at SS. Each offset is therefore planned at both corners before
the build, with the FF value equal to the SS value times 0.58, rounded to the
picosecond. The taps are built for the SS value, and the routed offset must
land within 20 ps of its plan at each corner and stay within 150 ps. Hold at
FF is closed with the offset that results. The offsets are listed below, and
the routed values with their run are given in the skew schedule.

======  ================================  =========  =======  =======  =============================================
Offset  Endpoints                         Direction  SS plan  FF plan  Serves
======  ================================  =========  =======  =======  =============================================
O1      clock pins of all 13 SRAMs        early      -70 ps   -41 ps   SRAM read data into the walkers, the read
        (14 pins, the stream table has                                 registers and the filter compare, and the
        a read and a write clock)                                      50 ps SRAM input hold at FF
O2      ``time_count`` and ``rate_trim``  early      -50 ps   -29 ps   time into the walkers' expiry compares, the
        registers in ``time_servo``                                    framer timestamp and the receive timestamp
======  ================================  =========  =======  =======  =============================================

Placed timing models the offsets with ``set_clock_latency`` on the group's
pins before the clock tree is built. An early offset moves hold at FF onto the
paths that its group launches. These are the SRAM outputs for O1, which have
218 ps of clock-to-output, and the wide time fan-out for O2. Paths into a
group lose setup by its offset, which is why SRAM address and data come from
registers placed beside the macros. The self-loop of the time counter sees the
offset at both ends and is unchanged.

8.3 Port budgets
----------------

The port budgets are given below as the input and output delay outside the
block. They count from the mean clock arrival at the port registers. No path
may run combinationally from an input port to an output port.

====================  ==========  =====  =============  ====================
Interface             Prefix      Edge   Clock          Input, output delay
====================  ==========  =====  =============  ====================
Switch pipeline       ``sw_``     north  clk_core       450 ps
PHY                   ``phy_``    south  clk_core       350 ps
Register port         ``reg_``    west   clk_reg        4.0 ns
Time-of-day           ``tod_``    west   clk_tod        3.2 ns
Scan                  ``scan_``   west   each clock in  set by the
                                         scan shift     constraints
====================  ==========  =====  =============  ====================

Setup is closed at SS (0.63 V, 100 C) with 5% OCV and hold at SS and FF, with
30 ps of uncertainty for setup and 10 ps for hold. At most 25% of the cells
may be SLVT.

9 Latency and throughput
========================

The interface specification (section 6.4) defines both latencies. The transmit
latency counts from the edge E at which the scheduler's gate state shows the
gate open to the edge that drives the first flit. Its stages are listed below.

=====  ======================  ===============================================
Edge   Stage                   Work
=====  ======================  ===============================================
E+1    select and fit          queue, head length and row registered
E+2    read phase wait         always taken, so the latency does not depend
                               on the phase of E
E+3    row address fan-out     address registered beside each macro pair
E+4    SRAM read               macros take the address
E+5    SRAM data               row registered in the channels
E+6    segment select          segment from the row, residue or staged tail
E+7    flit FIFO and framer    flit assembled, sync flit inserted when due;
                               an empty FIFO is passed (section 4.6)
E+8    flit register           ``phy_tx`` drives the first flit
=====  ======================  ===============================================

The receive latency counts from the edge E that captures a flit from
``phy_rx`` to the edge that drives the same segment on ``sw_rx``. Its stages
are listed below.

=====  ======================  ===============================================
Edge   Stage                   Work
=====  ======================  ===============================================
E      input register          flit captured and stamped
E+1    header                  handle and length taken, table address
                               registered
E+2    table read              stream table takes the handle
E+3    table data              entry registered, length and gate compared
E+4    decision                pass or discard registered
E+5    decision fan-out        decision registered beside each slice
E+6    slice select            delay-line data gated by the decision
E+7    output register         ``sw_rx`` drives the segment
=====  ======================  ===============================================

The RTL may move work between neighbouring stages but keeps both counts. Each
direction moves one segment per cycle at full load for any frame length from
80 to 1,538 bytes and any mix of classes, less sync flits. With a sync flit
every 1,024 slots the data rate is 511.5 Gb/s in each direction (section
13.6). Full load means that the switch drives a segment in every cycle in
which it holds a credit for a frame it has to send. The bridge returns at
most one credit per cycle, and a freed credit returns to its own queue ahead
of any initial credit, so the credits that a switch has in use stay with
their class. At full load the initial credits still owed after a start at
reset come back only in sync and idle slots, and they fill one queue at a
time. A switch that passes over a class short of credit, one that starts
the class holding the most credits and one that keeps strict class order
and waits for the class in turn therefore all keep the rate from a start at
reset at every queue count from 4 to 8 (section 18).

10 Clocks, resets and modes
===========================

10.1 Clocks
-----------

The three clocks are asynchronous to each other. They are listed below.

============  ========  ==========================  ==================================
Clock         Period    Source and port             Drives
============  ========  ==========================  ==================================
clk_core      1.0 ns    PHY transmit PLL (32 GT/s   datapaths, SRAMs, time counter
                        lanes, 32:1), south centre
clk_reg       10 ns     management clock, west      register port front end
clk_tod       6.4 ns    time-of-day unit, west      snapshot capture, pulse per second
============  ========  ==========================  ==================================

In scan shift all three clock ports are driven at 10 ns.

10.2 Resets
-----------

Each domain has its own active-low reset (``rst_core_n``, ``rst_reg_n``,
``rst_tod_n``). It is asserted asynchronously and released through the
domain's ``reset_sync``. The flops use the synchronized reset synchronously,
because the ASAP7 scan flops have no asynchronous reset. A reset of one domain
clears that domain alone, and its ports accept nothing until it ends. The
register port does not wait on a domain in reset. SRAM contents survive all
resets. The outcome of each reset is tabled in the interface specification,
section 9.

10.3 Crossings
--------------

The register port and the time-of-day snapshot cross into clk_core by
four-phase request and acknowledge handshakes, with ``sync_cell`` two-flop
synchronizers on the control and the data held stable meanwhile. The pulse per
second is synchronized and its edge detected in clk_core. Each handshake
returns to idle when either side resets. The constraints bound each crossing
with a maximum delay.

The register port's state machine reads the core reset through two
synchronizers, one on the ``rst_core_n`` pin and one on the running flag of
``RESET_STATUS``, which any pulse clears until the second clk_reg edge after
its release. A pulse between two clk_reg edges therefore still ends a
waiting access with ``reg_err``. A request raised in the two clk_reg cycles
before the port sees such a pulse can reach the core after its reset, so the
clk_core side starts no request for 31 cycles after a core reset, and the
port raises none until 40 ns after the release. The margins hold for clk_reg
periods of about 8.3 to 14.5 ns at a clk_core period of 1 ns.

10.4 Scan
---------

The modes are ``func`` and ``scan_shift``, selected by ``scan_en``. Flops are replaced by scan flops after the floorplan, and the
20 chains are stitched by location after a first global placement. Each chain
stays in one clock domain and under about 1,500 flops. The chains are listed
below.

=========  ==========  ==================================================
Chains     Clock       Contents
=========  ==========  ==================================================
0 to 17    clk_core    datapaths, scheduler, filter, servo, register bank
18         clk_reg     register port front end
19         clk_tod     time-of-day capture
=========  ==========  ==================================================

The registers reset synchronously, so a scan flop ignores its reset while it
shifts and the reset synchronizers need no bypass from the pin. The
synchronizer flops, which have an asynchronous reset and no scan twin, stay
on their chain behind a scan multiplexer. No chain
ends on the first stage of a synchronizer.

10.5 Clock gating
-----------------

Every register group of 8 bits or more that holds its value under a common
load enable is clocked through the ``clock_gate`` wrapper, which holds the
library's integrated clock gate (ICGx1). Synthesis then maps no hold
multiplexer for these registers, and their clock pins toggle only on the
cycles that load them. The gated groups are listed below.

==================  =====  ======================================================
Unit                Gates  Register groups
==================  =====  ======================================================
``tx_port``         96     input data, open-frame header, write positions,
                           staged half rows, row write queue
``hold_buffer``     52     read row halves, residues, capture rows
``queue_ctrl``      42     length FIFOs, read jobs, issued read, read positions
``flit_framer``     72     flit FIFO, frame-start jobs, frame progress
``rx_filter``       59     delay line (gated on the valid of the stage before),
                           header stages, table data, sync capture times
``reg_bank``        30     control and schedule registers, counters, read answer
``reg_port``        4      held request, read result and their clk_core copies
``tod_port``        2      time-of-day snapshot and its clk_core copy
``time_servo``      15     servo arithmetic registers
walkers (two)       22     operational list parameters, fire time, search target,
                           remainder, list write data, look-ahead time steps
                           and upper bits
==================  =====  ======================================================

The rules below hold for every gate.

- The enable is the load condition or the domain's synchronized reset being
  asserted. The flops take reset synchronously, so a gate that stayed shut
  in reset would keep a register's old value through it.
- The test enable is ``scan_en``, so every flop shifts in scan shift.
- A gate drives one 64-bit slice, one FIFO entry or one small group, and is
  placed beside it. Its clock comes one tree level before that of its
  registers, so its enable is designed to settle early. Where the enable came
  from deep logic it is registered or decoded a cycle ahead without changing
  any latency.
- The O2 registers, the registers loaded on a walker expiry (current entry,
  end time and read address) and the SRAMs are not gated. The O2 registers
  take their offset taps directly, and the expiry compare closes a one-cycle
  loop that a gate's early clock would shorten.

Registers loaded every cycle (the PHY and switch data registers among them)
and groups under 8 bits have no gate. Insertion delay, skew and the offsets
are measured at the register clock pins behind the gates.

11 Floorplan
============

11.1 Outline and macros
-----------------------

The outline is 4:1, with the south long edge facing the PHY and the north long
edge facing the switch pipeline. The core comes from a starting utilization of
52%, counting standard cells after scan insertion and the macros, and is fixed
at the first synthesis. With the estimate of section 12 it is about 452 x 113
um (section 13.1).

The transmit data flows north to south through the hold buffer and the receive
data south to north through the filter. Both cross the short side, so the
512-bit buses stay bit-sliced along the long side. The eight 256x128 macros
stand as pillars in four pairs. Within a pair one macro is placed in R0 and
the other mirrored (MY). Both rows of pins then open onto the shared channel
between them. Each channel holds its two slices of write staging, write queue,
read residue, read data, flit FIFO and receive delay line, below its north
pins and above its south pins. Port registers fill the bands above and below
the pillars.

The centre of the strip, between pairs 1 and 2, holds the egress gate lists,
the stream table and the stream gate lists. The scheduler, the walkers, the
filter control and the time servo sit around them, with the clock entry below.
The register and time-of-day logic sits in a narrow strip at the west edge
beside its pins.

11.2 Pins
---------

The pins are placed by interface as listed below. The port buses are
bit-sliced so that bits 64i to 64i+63 sit over the channel of slice i.

=====  ========================================  =======  =================
Edge   Ports                                     Signals  Layers
=====  ========================================  =======  =================
North  ``sw_tx_*``, ``sw_rx_*``                  1,048    vertical
South  ``phy_tx_*``, ``phy_rx_*``, ``clk_core``  1,045    vertical
West   ``reg_*``, ``tod_*``, ``scan_*``,         214      horizontal
       ``clk_reg``, ``clk_tod``, resets
=====  ========================================  =======  =================

The north edge needs one pin every 0.43 um on average, far above the track
pitch of any vertical layer.

11.3 Layers and power grid
--------------------------

The layers are used as below.

=============  ============================================================
Use            Layers
=============  ============================================================
Signals        M1 to M7
Rails          M1 and M2
Straps         M5, M6 and M7, with macro grids over the SRAMs' M4 pins
Block supply   M8 and M9 straps, carrying the block's supply pins
=============  ============================================================

M6 and M8 both run horizontally. Vertical M7 straps are needed for the M8 and
M9 straps to reach the M5 and M6 grid at more than their crossings. Static IR
drop must stay within 3% of each rail (section 13.11).

12 Size and NUM_QUEUES
======================

The requirements estimate the block at about 48,000 cells as placed.
``NUM_QUEUES`` is 4, the smallest value that they allow.

The transmit latency is 8 cycles and the rate at full load one segment per
cycle less sync flits, at every queue count from 4 to 8. The bench checks
them at four queues in the sign-off runs (``latency_list``,
``latency_random``, ``priority``, ``pad_tail``, ``pad_keep``,
``pad_clash``, ``pad_clash_rows``, ``pad_selected``, ``pad_removed_random``,
``pad_tail_random``, ``cut_chain_rows``, ``late_pair_order``) and at four
to eight queues in builds of their own (``rate_in_turn``,
``rate_from_reset``, ``rate_reset_most``, ``rate_reset_strict``,
``latency_random``, ``priority_long``, ``pad_tail_random``, ``chain_tail``,
``pad_selected``, ``pad_clash_rows``, ``pad_removed_random``, and
``cut_chain_rows`` at seven; ``make bench-queues8`` at eight, ``make
bench-queue-counts`` at every count). Every run of them passes on release
1.9 (run 036, section 22.1). The scripted bench cases expect four queues
and run at that value only, apart from ``cut_chain_rows``, which plays a
chain of its own at five to eight queues.

The planned size is corrected to the count of the clock-gated synthesis of run
010, which is derived below, and the measured counts are given in the README
against both.

Nearly every cell follows from a register that a function needs. The flops of
that synthesis are listed below by part.

=============================================================  ======  =====
Part (four queues, run 010)                                    Flops   Share
=============================================================  ======  =====
Transmit port: input data, staged half rows, row write queue   5,827   24%
Flit framer: flit FIFO, frame starts                           4,747   19%
Receive filter, of which 4,096 in the 7-stage delay line        4,947   20%
Hold buffer: read rows, residues                               3,287   13%
Queue control: length FIFOs, read jobs                         1,810    7%
Scheduler, walkers, time servo                                 2,655   11%
Register bank, register and time-of-day ports, resets          1,279    5%
Total                                                          24,552  100%
=============================================================  ======  =====

The 512-bit paths hold 20,000 of these flops, each sized by a rule of the
requirements. The staging, residue and row write queue keep one segment per
queue and three rows in flight for a row of 1,024 bits across eight macros.
The flit FIFO covers the eight cycles of read latency, and the delay line
holds each segment for the seven cycles that the filter decision takes.
Removing a queue, a FIFO entry or a delay stage would cut the classes, the
throughput at full load or the fixed latency. The rest of the cells follow
from the flops, as counted below.

====================================================  ======
Cells of the clock-gated synthesis (run 010)          Count
====================================================  ======
Flops (all scan-capable, QN output only)              24,552
Inverters behind a flop's QN output                   13,171
Other inverters                                        3,538
Logic                                                 32,626
Clock gates                                              386
Buffers                                                  179
Total                                                 74,452
====================================================  ======

ASAP7's scan flop has only an inverted output, so most flops bring an
inverter. Clock gating removed the hold multiplexer in front of 21,198 flops
(86%) and took the synthesis from 98,392 to 74,452 cells. Scan stitching, the
clock tree and timing repair add about 15 to 25% in layout. The locked
sign-off limit keeps the requirements' figure doubled (96,000 cells).

13 Derivations
==============

13.1 Core area
--------------

The macro area is the sum over section 3::

    8 x 16.72 x 84.0   = 11,235.8 um2
    2 x  8.36 x 42.0   =    702.2 um2
    1 x  8.36 x 33.6   =    280.9 um2
    2 x 16.72 x 42.0   =  1,404.5 um2
    macros             = 13,623.4 um2

The core is derived at the RTL freeze from the synthesized cells, the growth
that scan insertion brings and the macros, at 52% starting utilization and a
4:1 die with a 2.16 um margin. The clock-gated synthesis of run 010 gave::

    cells              = 12,082.5 um2
    scan growth        =  1,790.4 um2 (24,552 flops)
    macros             = 13,623.4 um2
    placed area        = 27,496.3 um2
    core area          = 27,496.3 / 0.52 = 52,877 um2
    core, on the grid  = 466.56 x 113.40 um  (52,907.9 um2)
    die                = 470.88 x 117.72 um  (55,432.0 um2)

The residue fix that followed raised the cells to 12,319.8 um2, so the frozen
RTL starts at 52.4% of that core. The pillars are 84.0 um tall, which leaves
about 29 um for the port register bands above and below them. The eight
pillars take 133.8 um of the width.

13.2 Queue size and credit loop
-------------------------------

A class sending maximum-length frames (25 segments) back to back at full rate
keeps each segment in its queue from acceptance to its row read. The first
segment of a frame waits for the rest of the frame (24 cycles), for the frame
to become whole (4 cycles) and from selection to the row read (4 cycles). A
credit is held for that time and for the credit loop outside the queue, which
is assumed at about 12 cycles (the return path inside the block and the switch
pipeline's turn)::

    time in queue   = 24 + 4 + 4      = 32 cycles
    segments stored = 32 + 1          = 33
    credits needed  = 33 + 12         = 45 segments

A queue holds 64 segments at eight queues. The credit loop outside the queue
may then take up to about 31 cycles before one class loses rate. With fewer
queues the margin is larger.

13.3 Row write queue
--------------------

At most one segment is stored per cycle, each queue holds at most one staged
half, and a row is written at every even edge while the write queue holds
one. Let O be the number of rows in the write queue, S the number of queues
with a staged half, and P = 2 O + S. A stored segment raises P by one at
most, since a first half adds a staged half and a completed row adds a row
and uses its queue's staged half. A row written lowers P by two.

A removed frame raised P by one for each of its stored segments. Its
rollback takes its rows still waiting out of the write queue and returns its
queue's staged half to what it was before the frame, which undoes those
stores apart from the rows already written. The rollback can raise P only by
returning a staged half after every row of the frame was written. These
rows are the newest, so the write queue then holds no row before the store
of that edge.

Take the last edge at which the write queue holds no row after its write and
rollback. A row that its store completes uses its queue's staged half, so
afterwards O <= 1 and P <= ``NUM_QUEUES`` + 1. At every later edge the write
queue holds a row before the store, so each even edge writes one, and no
rollback raises P. P then grows by at most one at an odd edge and falls by
at least one at an even edge::

    P               <= NUM_QUEUES + 2
    rows waiting  O <= floor(NUM_QUEUES / 2) + 1

The write queue has ``NUM_QUEUES``/2 + 1 rows, rounded down: 3 at four
queues and 5 at eight. The bound is reached with a tail staged in each queue
and 3-segment frames sent to each queue in turn, which at eight queues
completes 16 rows in 24 cycles against 12 write cycles. The write queue's
assertion checks it in every bench run.

13.4 Look-ahead length
----------------------

The scheduler judges the gate in the time of the gate state. A frame
selected at edge E with offset k fits when its gate is open for every time
from the time at E + k through n slots later, and its flits are driven 8
cycles after those times (interface specification, section 6.2). The
look-ahead must therefore show the gate from E + k through the frame's last
slot and a possible sync flit::

    committed slots ahead, k              4
    frame slots                          25
    sync flit                             1
    walker to look-ahead registers        2
    needed                               32 cycles
    look-ahead                           40 cycles

The other 8 stages are spare.

13.5 Restart margin
-------------------

After an enable or a jump at time T, the walker must find the next cycle
start, prefetch entry 0 and fill the 40-stage look-ahead before that start
arrives. A search of one quotient bit a cycle over a 64-bit time takes at most
about 70 cycles, and the prefetch and look-ahead about 45 more. About 115 ns
of the 256 ns margin are used. Searching from T instead could find a start
that has already passed when the search ends, whatever the cycle time.

13.6 Throughput with sync flits
-------------------------------

One slot in every ``SYNC_INTERVAL`` carries a sync flit::

    512 Gb/s x 1023 / 1024 = 511.5 Gb/s

The throughput limit of 511.0 Gb/s holds for ``SYNC_INTERVAL`` of 512 or more
(512 x 511 / 512 = 511.0).

13.7 Latency stage counts
-------------------------

The shortest transmit chain is selection, address fan-out, the two cycles of
the SRAM, segment select and the output register, six cycles. The read phase
wait makes the latency independent of the write and read phases, and the flit
FIFO and framer stage inserts sync flits, which gives 8. The receive chain is
the header, the two cycles of the table, the decision, its fan-out, the slice
select and the output register after the input register, which gives 7.

13.8 Fan-out distance
---------------------

The scheduler and the filter control sit at the centre of a core about 452 um
wide, and the outermost slices lie within about 210 um of it. A repeated wire
of that length and a buffer tree to 512 or 1,024 loads, about five levels,
take an estimated 300 ps at SS. The row address and the receive decision each
get a register stage of their own for this crossing (sections 9 and 13.7).

13.9 SRAM timing at SS (estimate)
---------------------------------

The SRAM clock-to-output is 218 ps in the typical view, 240 ps with the 10%
derate, and setup and hold are 50 ps. A register takes about 80 ps from clock
to output and about 20 ps of setup at SS, and about 35 ps from clock to output
at FF. The budgets with and without O1 are compared below (1,000 ps period, 30
ps setup and 10 ps hold uncertainty).

==================================  ======================  ====================
Path                                Without O1              With O1 (-70 ps)
==================================  ======================  ====================
SRAM read data to a register, SS    710 ps for logic        780 ps for logic
Register beside the macro to SRAM   840 ps for the wire     770 ps for the wire
input, SS
Register beside the macro to SRAM   27 ps short, several    43 ps to spare
input hold, FF                      buffers a pin
SRAM read data hold, FF             186 ps to spare         116 ps to spare
==================================  ======================  ====================

O1 gives the walker loop and the read registers 70 ps and removes the hold
buffers from about 1,480 SRAM input pins. The cost lands on paths that have
plenty of margin.

13.10 Hold-fix buffers
----------------------

The hold-fix buffers must stay under 10% of the standard-cell area at FF. This
target concerns repair buffers and has nothing to do with the hold buffer
unit. A cell counts as a hold-fix buffer if hold repair inserted it (the
repair names each such cell ``hold`` and a number), and every delay cell
(the platform's HB cells) counts wherever it stands, since only hold repair
places one. The area is divided by the area of all standard cells of the
routed layout that carry logic, so taps, fill and decaps are left out. The
own target ``tests/targets/hold_buffers.tcl`` applies this rule to the final
database.

The estimate of the plan is given below, with a buffer of 0.0729 um2 (BUFx2)
and 13,000 um2 of cells::

    scan shift and time fan-out   6,000 x 0.0729 =   437 um2   3.4%
    SRAM inputs without O1        7,400 x 0.0729 =   539 um2   4.1%
    total without O1                                 977 um2   7.5%

O1 keeps the estimate at about 3.4%. On the routed layout of run 015, the
release run, the target measured 3.23% of the standard-cell area at FF (7,462
hold cells in the flow's count), after the flow repaired hold to 15 ps at FF
in both modes; the sign-off read +5.6 ps at FF. Runs 012 to 014 measured
3.60%.

13.11 IR-drop budget (estimate)
-------------------------------

The macro power is the figure assumed by the target, added by sign-off to each
macro's clock power::

    8 x 3.0 mW + 5 x 1.5 mW    = 31.5 mW
    current at 0.7 V           = 45 mA
    budget per rail, 3%        = 21 mV

The macros alone allow an effective grid resistance of about 0.47 ohm from the
supply pins, and the cells' share, taken from the workload's activity, comes
on top. Because the block is one flat level, the whole 3% is its share. Drops
of the levels add, and the chip-level grid must be budgeted outside it
(integration notes, section 8).

14 Release 1.1, blocking after an oversize frame
================================================

14.1 Function
-------------

Release 1.1 adds the blocking of a stream after an oversize frame, from the
stream filter parameters of IEEE 802.1Q per-stream filtering and policing
(the oversize-frame block enable and the blocked-due-to-oversize-frame
state). A stream that sends one oversize frame is faulty and must not reach
the switch again until software has looked at it. The interface
specification, sections 7.3, 9 and 10, gives the rules as the ports see them.
The port list, clocks, register addresses, modes, latency and throughput of
release 1.0 stay as they are.

The stream table's low word gains ``BLOCK_OVERSIZE`` (bit 30) and ``BLOCKED``
(bit 31). The discard stays at the header, with ``BLOCKED`` as one more
term. A frame only blocks its stream when it ends as its header says,
because a bit error in ``LENGTH`` would otherwise cost the stream and not
the frame (design review, R22).

14.2 Filter changes
-------------------

The changes are confined to ``rx_filter``. The table below lists the new
registers, all of them clk_core scan flops.

===================  =====================  ==================================
Register             Clock                  Content
===================  =====================  ==================================
``s2_long``          stage 2 header gate    ``LENGTH`` over 1,538
``s3_long``          stage 3 header gate    the same, one stage later
``s3_block_hit``     stage 3 header gate    a write in flight of the same
                                            handle sets ``BLOCKED``
``frame_block``      frame gate             the open frame blocks its stream
                                            if it ends well formed
``update0_block``    write-port gate        the write on the port is a
                                            blocking write
``update1_block``    clk_core               the write before it was one
===================  =====================  ==================================

At the header in stage 3 the entry's ``BLOCKED`` bit is OR-ed with
``s3_block_hit``, which covers the three table writes that a lookup read
cannot see (the writes landing at the read edge and the two edges after
it), in the same way as the count forwarding of release 1.0. A frame whose
entry is valid with ``BLOCK_OVERSIZE`` set, not blocked and oversize sets
``frame_block``. At the frame's last segment in stage 3, a well-formed end
with ``frame_block`` set issues the blocking write. Stage 3 never holds a
header in that cycle, since an oversize frame has at least two segments, so
the blocking write never meets a count update. It goes ahead of a waiting
register write.

The blocking write has a mask of bit 31 alone and data bit 31 at 1. A
register write of the low word has bit 31 in its mask only when its data bit
31 is 1, and then writes it as 0, which makes ``BLOCKED`` write-one-to-clear
(R20). A frame of a handle that is already blocked sets nothing, so each
stream takes the write port for blocking once until software clears it, and
a register write waits a bounded number of cycles.

The write port's word select (``update0_high``), handle, data and the new
block flag carry no reset, and the write-port gate's enable no longer holds
the gate open during reset. Only ``update0_enable`` is reset, so a table
write that meets the first edge of a core reset is whole or absent (R21).
Release 1.0 resets the word select, and a count update meeting that edge
can land in the low word of a stream that then survives the reset.

14.3 ECO structure
------------------

Release 1.0 is frozen, and its sources rebuild its database unchanged.
Release 1.1 is an ECO on that database. Its RTL, reference model and
testbench changes are one patch (``eco/oversize.patch``), which make applies
to a copy under ``build/eco/src``. The copy is synthesized with the 1.0
synthesis script and settings. The ECO stages then work on the last routed
1.0 database before fill (``eco_check``), in the order below.

1. The routed netlist and the new synthesis are compared root by root
   (``scripts/eco_cones.py``). A root is a register's data input, a clock
   gate's enable, a macro input or an output port, in the instances that the
   patch touches (``u_rx_filter``). Each net gets a structural signature
   that reaches back to register outputs, ports, macro outputs and clock
   gates, which keep their names, and buffers, inverter pairs, sizes and
   threshold flavours are ignored. A root whose signature differs, whose
   cone reads other leaves and whose function differs under random
   simulation is changed, and new registers are changed roots too. Synthesis
   maps untouched logic differently from run to run, which the simulation
   and leaf tests set aside.
2. Each changed root's cone is copied from the new netlist, reusing any
   database net of the same signature, the changed roots are connected to
   their new cones, and the 1.0 gates that no longer drive anything are
   swept (``flow/oversize_patch.tcl``). New flops take the clock leaf of
   their nearest sibling behind the same clock gate and are placed beside
   it, and each joins the nearest clk_core scan chain just ahead of the
   nearest chain flop. New cells are legalized with every 1.0 cell locked,
   and only the changed nets are routed again.
3. Setup is repaired on global routes with every 1.0 cell held, so that
   only the ECO's cells are sized and only buffers are added
   (``flow/oversize_repair.tcl``), and the changed nets are routed in
   detail (``flow/oversize_route.tcl``).
4. The 1.0 extracted repair rounds run on the ECO folder, with the 1.0 cells
   held while they repair (``flow/oversize_eco.tcl``), followed by the 1.0
   fill and final views.

The ECO's own sign-off configuration (``signoff/harmonium_tsb_oversize.toml``)
includes the same locked limits and judges the patched copy's RTL, bench and
netlist. Its ``[frozen]`` table, written from the ECO's cell list by
``scripts/eco_frozen.py``, holds ports, pins, pin order, outline, clock tree
and placement to the 1.0 database, except the new flops, the renamed word
select and the swept 1.0 gates.

14.4 Size of the ECO
--------------------

The patched synthesis has 76,865 cells against 76,719 for release 1.0, but
flat synthesis maps untouched logic differently, so the plan for the ECO is
the changed cones alone: 473 logic cells and 6 flops (run 017). The routed
ECO adds 509 cells, the 479 of the cones and 30 buffers and sized copies of
the setup repair, and removes 408, the 407 swept gates and the renamed word
select's old name. 1,535 nets are routed again (runs 018 and 019). The sign-off
configuration bounds both as goals (at most 1,000 cells added and 5,000
nets routed again).

15 Release 1.2, area and power recovery
=======================================

Release 1.2 keeps the function, ports, clocks, modes, memories and targets
of release 1.1 and is implemented again from its RTL, which is the release
1.1 RTL folded into the sources and unchanged. Every figure of this section
is compared with the 1.1 layout rebuilt from its commit (run 020).

15.1 Outline
------------

The core is derived as in section 13.1 from the 1.2 synthesis and fixed
in ``flow/settings.tcl``::

    cells              = 11,339.4 um2
    scan growth        =  1,791.2 um2 (24,562 flops)
    macros             = 13,623.5 um2
    placed area        = 26,754.1 um2
    core area          = 26,754.1 / 0.52 = 51,450 um2
    core, on the grid  = 460.08 x 111.78 um  (51,427.7 um2, 52.0%)
    die                = 464.40 x 116.10 um  (53,916.8 um2)

The outline was fixed from the synthesis of run 022. The final synthesis
adds inferred clock gates (section 15.2) and comes to 11,293.4 um2; derived
from it, the core would be 459.00 x 111.51 um (52.2%), one row and 20 sites
smaller. The outline was kept, since the centre column of the fixed one
already routes at its capacity (run 023, trial G), and the final synthesis
starts it at 51.9%, inside the 2-point margin of the target.

The die is 2.7% smaller than that of 1.1 (470.88 x 117.72 um). The
floorplan of section 11 is kept and scales with it: the pair channels are
36.72 um wide, and the port register bands above and below the 84.0 um
pillars are 13.9 um tall. The sign-off configuration carries the die as a
goal of at most 53,917 um2, inside the locked limit of 55,432 um2.

15.2 Synthesis and layout
-------------------------

Synthesis maps to the ``xp5`` and ``xp67`` cells, which 1.1 barred with the
thinner ones. The data multiplexers then read the flops' inverted outputs
in ``OAI22xp5`` cells, so about 5,000 inverters behind them go. The thinner
``xp33``, ``xp25``, ``xp2`` and ``x1p5`` cells stay barred, since with them
the walker's one-cycle loop missed the clock. No register is kept in the
complement and no clock gate is removed (design review, R28 and R29).
Synthesis also infers clock gates where four or more registers share a
load enable, in place of each flop's hold multiplexer: 273 gates for 1,627
bits, the walkers' registers aside, whose gates congested the centre column
at the first global routes (run 023). The scan swap joins their test
enables to scan_en.

The timing-driven placer keeps none of its own repairs, and the repair of
the legal placement sizes and buffers what the placement needs. After the
setup repair behind the tree, paths with slack are given to power and area
(``repair_timing -recover_power``), and hold is repaired after that, to a
margin of 10 ps. The repair stages read the constraints again once their
parasitics are in, so that the port budgets count from the mean arrival
with wires; read before them, the flow timed clk_core's input hold at FF
15 ps better than sign-off (run 023). The ECO on the routed layout mends
only the ends that miss the margin, where the default repair also padded
ends that met it (2,406 delay cells for 16 misses in run 022). The global
route gives the cells near a gcell edge that stays over capacity a site of
room on each side and routes again.

15.3 Clock tree
---------------

Nine in ten flops sit behind a clock gate, whose delay is in their
insertion delay. The tree stage swaps the 386 clock gates to the SLVT twin
of the cell that the wrapper instantiates (24 ps against 38 ps at SS, same
footprint and function) before the tree is built. The trunk and the root
of each gated net are ``BUFx16f`` in SLVT, and the leaf clusters of up to
40 sinks within 50 um are driven by ``BUFx8`` in LVT, which carry most of
the clock power; against clusters of 30 within 30 um they took 538 leaves
out and made the tree earlier and tighter (run 023). Leaves whose
registers still arrive after 320 ps at SS take the SLVT twin of their
buffer. The project's goal is at most 335 ps of clk_core insertion at SS
outside the offsets, 15 ps inside the limit. O1 and O2 keep their plans of
section 8.2, since the tree stage builds them against the mean of the new
tree.

15.4 Size and power
-------------------

The release 1.2 figures and their runs are given in the README and in run
025. Standard-cell area after routing is 14,570.5 um2, 8.5% under release
1.1's 15,925.4 um2. The goal of at least 10% less logic power at full load
stands in ``signoff/pending`` with its best figure, since the 24,552 scan
flops that the function clocks every cycle at full load and the clock tree
that drives them keep most of it.

16 Release 1.3, spare cells for metal-only changes
==================================================

Release 1.3 keeps the function, RTL, testbench, ports, clocks, modes,
memories, constraints and synthesis of release 1.2 and is laid out again
from the 1.2 RTL with spare cells, so that a later fix of a few gates and
flops can be made in the metal layers alone. Every comparison is made
against the release 1.2 layout of run 025, measured by the same scripts.

16.1 Floorplan
--------------

The topology of section 11 is kept: the pillar pairs with their channels,
the centre cluster, the west strip, the port bands, the pin edges and order,
and the free strip on the east edge, mirrored from the west strip so that
the centre cluster lies under clk_core. The plan gave the east strip's width
to the pair channels, and that layout was built and signed off (run 027).
Its centre cluster lay 10 um east of clk_core, and its clock tree drew
0.28 mW more than release 1.2's, 1.8% of the logic power at full load where
1% is allowed. A placement trial of the 1.2 topology with the same spares
drew 16.88 mW (run 027, section 5), so the east strip is kept. The columns
run from the west strip to the east strip, the outer pillars on the strips,
and the core ends one strip beyond the east pillar.

The north and south control pins both lie over the centre channel, between
the egress stack and the stream table. The clk_core pin stays at the die
centre, which falls inside that stretch, so the south controls keep 1 um
clear of it on either side.

16.2 Outline
------------

The core is derived as in section 13.1 from the final netlist, the 1.2
synthesis, with the planned spare area added::

    cells              = 11,293.4 um2
    scan growth        =  1,791.2 um2 (24,562 flops)
    spares, planned    =    195.4 um2 (112 groups and 4 spare gates)
    macros             = 13,623.5 um2
    placed area        = 26,903.5 um2
    core area          = 26,903.5 / 0.52 = 51,738 um2
    core, on the grid  = 463.86 x 112.05 um  (51,975.5 um2, 51.8%)
    die                = 468.18 x 116.37 um  (54,482.1 um2)

The height comes from the 4:1 die on the row grid. The pair channel is then
rounded to the 2.16 um macro grid, 38.88 um, and the width is the sum of the
columns and the two strips, which leaves the die 0.6% wider than 4:1. The
sign-off configuration carries the die as a goal of at most 54,483 um2,
inside the locked limit of 55,432 um2. The starting utilization is read
again on the database with the spares in.

16.3 Spare groups
-----------------

A spare group holds the cells that a metal fix of this block most often
needs. Each cell is the smallest size that the design may use, in RVT, the
flavour of nine in ten logic cells.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use in a fix
   * - Inverter
     - ``INVx2``
     - 2
     - inversion, a drive
   * - Buffer
     - ``BUFx2``
     - 1
     - a drive, a delay
   * - NAND2 and NOR2
     - ``NAND2xp5``, ``NOR2xp67``
     - 2 and 2
     - a condition changed or added
   * - AOI22 and OAI22
     - ``AOI22xp5``, ``OAI22xp5``
     - 1 and 1
     - a compare term, a select with inversion
   * - XOR2
     - ``XOR2xp5``
     - 1
     - a compare bit, a parity
   * - AND-OR select
     - ``AO22x1``
     - 1
     - a two-way select
   * - Scan flop
     - ``SDFHx1``
     - 2
     - two bits of state
   * - Tie high and tie low
     - ``TIEHIx1``, ``TIELOx1``
     - 1 and 1
     - the group's constants

``NOR2xp33`` is barred from the design, so the NOR2 is the ``xp67`` cell.
A group is 1.73 um2 in two rows, the flops and tie cells below and the
gates above, and its cells are named ``spare_gNNN_<kind><index>``. The
inputs of the NOR2 and OAI22 are tied high and all other gate inputs low,
and every gate output is open. The gates and tie cells are fixed and kept
from repair and sizing. The spare flops have D tied low and SE on the scan
enable, and are stitched into the nearest chain of their own clock by the
chain stitching of the flow.

The clk_core spare flops hang below four spare clock gates
(``spare_cg_clk_core_<n>``), each at the middle height of the core over a
quarter of the groups from west to east. The test enable of a spare gate is
the scan enable. Its enable is the QN of the second stage of the core reset
synchronizer, high during reset. The spare flops thus load their tied-low D
during reset, shift in scan shift and hold still in functional mode. A gate
with its enable tied low stops the clock for the timer in every mode, so
the chain links after its flops went untimed in the early sign-off run of
the first 1.3 placement (22 endpoints in func, 24 in scan shift), and with
the reset as enable that run passed. A fix that uses a spare flop ties its
gate's enable high.

In the west strip the first flop of each group is on clk_reg and the second
on clk_tod, so that either domain has a spare flop in every strip group.
These flops hang on their clocks directly. At 100 and 156.25 MHz their
twelve clock pins take about 1 uW together, and a spare gate of each clock
in the strip left clk_tod at 89 ps of skew at the tree stage, over the
80 ps limit. Every spare flop is a sink of the tree as built and counts in
its insertion and skew.

16.4 Spare placement
--------------------

The spare stage runs after global placement and before chain stitching. It
finds the rows, macros, taps, the west strip and the egress stack by query,
and a planner (``flow/spare_plan.py``) chooses legal sites in four steps.

1. A staggered grid of 22 um pitch, a point on every other crossing of a
   square grid, covers open rows within 22 um Manhattan. Each point takes
   the nearest free site of a group within 8 um, and points that fall on a
   macro are dropped.
2. Groups are added where row space is still more than 28 um from a group,
   at the site that covers most of it.
3. Groups are added where a flop is more than 28 um from a group of its own
   clock region, the west strip or the rest.
4. Groups are added where a flop of the control units (the walkers, the
   scheduler, the filter's stage logic, the register port and bank, the
   time-of-day port and the servo) is more than 18 um from a group, which
   makes the grid denser beside the egress gate lists, the stream table and
   the west strip.

The planner works 2 um inside the 30 um targets, for the width of the
cells that are measured. No group stands on a gcell that the placement,
legalized and routed without spares, uses beyond 90% (the larger of its
horizontal and vertical shares of the tracks), and none within 12 um of the
pin edge of the egress stack, which faces the centre channel.

16.5 Targets of release 1.3
---------------------------

The targets are those of section 15 and the plan, carried in this form:

.. list-table:: Release 1.3 targets
   :header-rows: 1

   * - Target
     - Figure
     - Judged by
   * - Spare area
     - 0.8% to 2% of standard-cell area after routing
     - ``own-spares``
   * - Spare reach
     - every standard cell within 30 um of a complete group, every flop
       within 30 um of a spare flop of its own clock
     - ``own-spares``
   * - Standard-cell area, spares aside
     - at most 14,716.2 um2, 1% above release 1.2
     - ``own-spares``
   * - Logic power, full load
     - at most 16.99 mW, spares included
     - sign-off goal
   * - Logic power, partial load and idle
     - at most 11.14 and 8.36 mW
     - ``make measure-power-partial``, ``measure-power-idle``
   * - Spare power
     - at most 40 uW at each load
     - ``own-spare-power``
   * - clk_core insertion at SS, offsets aside
     - at most 335 ps
     - ``own-targets``
   * - Hold
     - at least +5.6 ps at every corner
     - sign-off goal
   * - Die area
     - at most 54,483 um2
     - sign-off goal

17 Release 1.4, RTL repairs
===========================

Release 1.4 keeps the ports, clocks, modes, memories, constraints and
floorplan topology of release 1.3, spare groups included, and is laid out
again from repaired RTL. The repairs are listed below by unit.

====================  ==========================================================
Unit                  Repair
====================  ==========================================================
``gate_scheduler``    strict priority among eligible queues whatever their first
                      read costs (section 4.5)
``hold_buffer``,      a staged tail leaves through the tail copy without a row
``queue_ctrl``,       read, so the 8-cycle latency and the full rate hold at
``tx_port``           four and at eight queues (sections 4.2, 4.6 and 12);
                      frames of whole rows still to be read do not hold a
                      staged tail back, and a pair stored in the cycle of a
                      residue frame's first read is kept (section 4.2)
``gate_list_walker``  end times and cycle starts compared with the time of the
                      deciding edge at the present ``RATE_TRIM`` (section 4.5)
``rx_filter``         a register access to the stream table waits at most one
                      cycle under a header in every cycle
``tx_port``           ``sw_tx_ready`` cleared asynchronously by the core reset
``flit_framer``       ``phy_tx_data`` is 0 from the first edge of a core reset
``reg_port``          the core status read by the state machine is synchronized
                      at both edges
====================  ==========================================================

17.1 Outline
------------

The repairs add about 1,500 flops (the tail copy, the look-ahead times and
their steps). Derived as in section 16.2, the core would need a die of
476.82 x 118.53 um (56,517 um2) at 52%, over the locked limit of
55,432 um2. The core is therefore fixed at the size derived at 52.5%, the
lowest value whose die fits the limit::

    cells              = 12,183.1 um2
    scan growth        =  1,902.2 um2 (26,085 flops)
    spares, planned    =    195.4 um2 (112 groups and 4 spare gates)
    macros             = 13,623.5 um2
    placed area        = 27,904.2 um2
    core, on the grid  = 463.86 x 113.67 um  (52,726.9 um2, 52.9%)
    die                = 468.18 x 117.99 um  (55,240.6 um2)

The width is that of release 1.3, set by the macro columns and the two
strips. The starting utilization of the release netlist (run 030) is 0.9
points above the 52% target, inside its 2-point margin. The sign-off
configuration carries the die as a goal of at most 55,241 um2.

17.2 Targets of release 1.4
---------------------------

The targets are those of section 16.5, with the changes below.

.. list-table:: Release 1.4 targets
   :header-rows: 1

   * - Target
     - Figure
     - Judged by
   * - Transmit latency and rate at five to eight queues
     - 8 cycles for every uncontended frame, at least 511.0 Gb/s
     - ``make bench-queues8``, ``bench-queue-counts``
   * - Clock offsets O1 and O2
     - every endpoint within 20 ps of its plan at SS and FF
     - ``own-targets``
   * - Standard-cell area, spares aside
     - at most 15,816.0 um2, 1% above the same netlist laid out without
       spares (15,659.4 um2, ``make spare-baseline``, run 030)
     - ``own-spares``
   * - Logic power, full load
     - at most 17.82 mW, 5% above release 1.3
     - sign-off goal
   * - Die area
     - at most 55,241 um2
     - sign-off goal

The release 1.3 cell-area target was 1% above release 1.2, which had no
spares and the same RTL. The repairs add about 1,500 flops, so the 1.4
target is taken against the repaired netlist laid out by the same flow
without spare groups or spare gates. That layout only serves as the
baseline, so its global route goes on past a small overflow (one gcell edge
one track over in run 030) and its ECO stage past an offset pin outside its
window.

18 Release 1.5, RTL repairs
===========================

Release 1.5 keeps the ports, clocks, modes, memories, constraints, outline
and floorplan topology of release 1.4 and its spare planning, and is laid
out again from repaired RTL. The repairs are listed below by unit.

====================  ==========================================================
Unit                  Repair
====================  ==========================================================
``reg_port``          a core reset of any width ends a waiting clk_core access
                      within four clk_reg cycles, and a request raised before
                      the port saw the reset is never performed (section 10.3)
``rx_filter``         of two headers in consecutive cycles, the first gives up
                      its table access to a pending register access and the
                      second keeps its lookup and count (interface
                      specification, section 7.2)
``queue_ctrl``,       a frame whose last row a removed frame's pad completes
``hold_buffer``,      leaves its tail through the tail copy without a row read
``gate_scheduler``,   (section 4.6)
``transmit_path``
``tx_port``           freed credits return to their own queue ahead of initial
                      credits, which return one queue at a time (section 9)
====================  ==========================================================

18.1 Targets of release 1.5
---------------------------

The targets are those of section 17.2, with the changes below.

.. list-table:: Release 1.5 targets
   :header-rows: 1

   * - Target
     - Figure
     - Judged by
   * - Rate from a start at reset, three switch kinds, four to eight queues
     - at least 511.0 Gb/s over the 20,000 slots after the first 3,000
     - ``make bench-queue-counts`` (``rate_from_reset``,
       ``rate_reset_most``, ``rate_reset_strict``)
   * - Transmit latency after removed frames
     - 8 cycles for every uncontended frame
     - bench ``pad_tail`` and ``pad_keep``, ``make bench-queue-counts``
       (``pad_tail_random``)
   * - Standard-cell area, spares aside
     - at most 16,003.5 um2, 1% above the same netlist laid out without
       spares (15,845.1 um2, ``make spare-baseline``, run 031)
     - ``own-spares``

The rate targets and the cell-area target are met in run 031. The latency
target is met by ``pad_tail`` and ``pad_keep`` and missed in 11 of the 30
runs of ``pad_tail_random``, after backlogs with more pad rows than kept
tails (section 4.6), and stays open.

19 Release 1.6, latency after removed frames
============================================

Release 1.6 keeps the ports, clocks, modes, memories, constraints, outline,
floorplan and spare planning of release 1.5, and is laid out again from
RTL whose transmit path is repaired as listed below.

====================  ==========================================================
Unit                  Repair
====================  ==========================================================
``tx_port``           a malformed frame whose first segment completed the row
                      of an unselected frame's tail goes back to that second
                      half, the tail returns to the staging register and the
                      next frame completes the row (sections 4.3, 4.4)
``gate_scheduler``,   a frame that starts from its residue and ends in a staged
``queue_ctrl``,       tail leaves the tail through the tail copy, and its pair
``hold_buffer``,      is captured once its residue has been pushed (section 4.2)
``transmit_path``
====================  ==========================================================

Release 1.5 left pads in every backlog with removed frames, and its reader
paid one edge for each tail row that its single kept tail per queue could
not cover, and one at the end of each queue whose last frame started from
its residue. A drained backlog then sent an uncontended frame at E + 9.

19.1 Targets of release 1.6
---------------------------

The targets are those of section 18.1, with the changes below.

.. list-table:: Release 1.6 targets
   :header-rows: 1

   * - Target
     - Figure
     - Judged by
   * - Transmit latency after removed frames
     - 8 cycles for every uncontended frame
     - bench ``pad_tail``, ``pad_keep`` and ``pad_clash``, ``make
       bench-queue-counts`` (``pad_tail_random``, ``chain_tail``)
   * - Standard-cell area, spares aside
     - at most 16,338.4 um2, 1% above the same netlist laid out without
       spares (16,176.6 um2, ``make spare-baseline``, run 032)
     - ``own-spares``

20 Release 1.7, rollbacks without pads
======================================

Release 1.7 keeps the ports, clocks, modes, memories, constraints, outline,
floorplan and spare planning of release 1.6, and is laid out again from RTL
whose transmit path is repaired as listed below. The clock tree stage gives
the clk_core leaves that drive clock gates alone the leaf buffer of the flop
clusters.

====================  ==========================================================
Unit                  Repair
====================  ==========================================================
``tx_port``           every rollback of a frame that started in a second half
                      goes back to that half, also when the frame ahead was
                      selected or another queue's first segment owns the
                      staging input, so no row holds a pad (section 4.4)
``hold_buffer``,      a rollback over a residue already read takes it back and
``queue_ctrl``,       captures the next frame's first segment, which is not
``transmit_path``     written again, and arms a lost pair capture again
                      (sections 4.3, 4.6)
``queue_ctrl``,       the pad flag, pad skips and the tails kept for pad rows
``gate_scheduler``,   are removed
``hold_buffer``
====================  ==========================================================

Release 1.6 left a pad when the frame ahead was selected before the removal
or when another queue's first segment started a row in the cycle of the
removal. Each such pad row cost the reader an edge that nothing gave back,
and a busy link then sent an uncontended frame at E + 9.

20.1 Targets of release 1.7
---------------------------

The targets are those of section 19.1, with the changes below.

.. list-table:: Release 1.7 targets
   :header-rows: 1

   * - Target
     - Figure
     - Judged by
   * - Transmit latency after removed frames
     - 8 cycles for every uncontended frame
     - bench ``pad_tail``, ``pad_keep``, ``pad_clash``,
       ``pad_clash_rows``, ``pad_selected``, ``pad_removed_random``,
       ``make bench-queue-counts`` (``pad_tail_random``, ``chain_tail``,
       ``pad_selected``, ``pad_clash_rows``, ``pad_removed_random``)
   * - Standard-cell area, spares aside
     - at most 16,248.9 um2, 1% above the same netlist laid out without
       spares (16,088.0 um2, ``make spare-baseline``, run 034)
     - ``own-spares``

Of 2,200 bench runs of the transmit tests at four to eight queues, seeds 1
to 40, all pass but ``pad_removed_random`` at seven queues with seeds 1 and
3 and at eight queues with seed 31, where one frame starts one or two edges
late (section 4.6). At four queues every run passes.

21 Release 1.8, tail copies behind a held residue
=================================================

Release 1.8 keeps the ports, clocks, modes, memories, constraints, outline,
floorplan and spare planning of release 1.7, and is laid out again from RTL
whose transmit path is repaired as listed below. The clock tree stage gives
each spare clock gate that it hangs on a trunk net a buffer of its own, so
that no trunk carries a gate pin and every trunk is routed on the clock
layers.

====================  ==========================================================
Unit                  Repair
====================  ==========================================================
``gate_scheduler``,   a queue's last whole frame whose tail waits for its pair
``queue_ctrl``,       takes the tail copy also while the queue's residue
``transmit_path``     belongs to an earlier frame, and arms the pair capture
                      once its own job has started (sections 4.2, 4.6)
``hold_buffer``       a rollback compares the held residue's row only when no
                      row load of the queue is on its way (section 4.6)
``transmit_path``     the row write queue holds ceil(``NUM_QUEUES``/2) + 1 rows
                      at odd queue counts too (section 13.3)
====================  ==========================================================

Release 1.7 read the tail row of such a frame, an edge that nothing gave
back. With the reader behind, residues were seldom free, and at seven and
eight queues the owed edges of five or more queues sent uncontended frames
at E + 9 and E + 10. The other two repairs mend faults that random runs at
five and eight queues showed on the way. The built count of four queues
keeps its three-row write queue.

21.1 Targets of release 1.8
---------------------------

The targets are those of section 20.1, with the cell-area limit of the
spare check at 16,329.5 um2, 1% above the same netlist laid out without
spares (16,167.8 um2, ``make spare-baseline``, run 035). All 4,600 bench
runs of the transmit tests at four to eight queues on the release RTL pass,
and every uncontended frame in them starts at E + 8 (run 035). They are the
eleven tests of section 12 with seeds 1 to 40, and ``pad_removed_random``,
``pad_tail_random``, ``latency_random`` and ``chain_tail`` with seeds 41 to
160.

22 Release 1.9, rows of removed frames and late captures
=========================================================

Release 1.9 keeps the ports, clocks, modes, memories, constraints, outline,
floorplan, clock tree stage and spare planning of release 1.8, and is laid
out again from RTL whose transmit path is repaired as listed below.

====================  ==========================================================
Unit                  Repair
====================  ==========================================================
``tx_port``,          a rollback takes the rows that the removed frame
``hold_buffer``       completed out of the row write queue, and a read of a
                      tail row decided in the cycle of the rollback takes the
                      tail from the staging register. The in-place refill of
                      a row completed again is removed (sections 4.3, 13.3)
``transmit_path``     the row write queue holds ``NUM_QUEUES``/2 + 1 rows,
                      rounded down (section 13.3)
``queue_ctrl``        each queue counts the frames that own its residue, and
                      only the job of the last one frees the residue and arms
                      a late capture (section 4.2)
====================  ==========================================================

Release 1.8 kept the rows of removed frames until their write slots. Frames
cut by the next sop right after a first segment stored in a second half
could then complete a row of another queue in every cycle, and the write
queue overflowed at four and seven queues. Its late capture could also be
armed by the job of an earlier frame of the queue, so that a frame's first
segment was captured as a residue that the frame could not use, and a later
frame started from it. The built count of four queues keeps its three-row
write queue.

22.1 Targets of release 1.9
---------------------------

The targets are those of section 21.1, with the cell-area limit of the
spare check at 16,350.9 um2, 1% above the same netlist laid out without
spares (16,189.0 um2, ``make spare-baseline``, run 036). The sign-off bench
runs ``cut_chain_rows`` and ``late_pair_order`` at four queues, and ``make
bench-queue-counts`` runs ``cut_chain_rows`` at seven as well. All 4,659
bench runs of the transmit tests at four to eight queues on the release RTL
pass, and every uncontended frame in them starts at E + 8 (run 036). They
are the runs of ``make bench-queue-counts``, its eleven tests with seeds 6
to 40, and ``pad_removed_random``, ``pad_tail_random``, ``latency_random``
and ``chain_tail`` with seeds 41 to 160.

23 References
==============

- *Time Aware Shaper Options*, sections "Timing analysis assumptions" (guard
  time), "Optimization 1, Frame Stuffing", "Time aware egress Entitlement
  (cut through)" and "Functional Proposal".
- *Minimum Frame Size Filter for PSFP*, sections "Background: Per-stream
  classification and metering" and "Proposal: MinSDUSize filtering".
