.. ===========================================================================
.. interface.rst    Ports, formats, registers and reset behaviour
.. ===========================================================================

======================================
harmonium-tsb interface specification
======================================

1 Overview
==========

harmonium-tsb bridges a switch pipeline to a die-to-die PHY at one 512-bit
segment per clk_core cycle in each direction. Frames from the switch wait in
per-class queues until their egress gate opens and leave as flits with a fixed
latency. Flits from the PHY are filtered per stream and passed to the switch
with a fixed latency. Both dies keep a common nanosecond time, so both follow
one gate schedule.

This document gives everything that can be seen at the ports and registers.
A testbench written from it alone must be able to check every output. Names
in ``code`` are port, register or field names.

Two releases share this document. Release 1.1 adds the blocking of a stream
after an oversize frame (section 7.3) and the whole-or-absent table write at a
core reset (section 9), and changes nothing else that the ports show. Rows
and paragraphs that only release 1.1 has are marked "(1.1)".

The build parameter ``NUM_QUEUES`` (NQ below) sets the number of gated
queues, between 4 and 8. The parameters derived from it are listed below.

==================  ==========================  ===============================
Parameter           Value                       Meaning
==================  ==========================  ===============================
``QUEUE_ROWS``      floor(256 / NQ)             hold-buffer rows of one queue
``QUEUE_SEGMENTS``  2 x ``QUEUE_ROWS``          segments of one queue
``CLASS_BASE``      8 - NQ                      lowest class with its own queue
==================  ==========================  ===============================

2 Ports
=======

2.1 Clocks and resets
---------------------

The three clocks are asynchronous to each other. Each reset is active low,
asserted asynchronously and released through the bridge's own synchronizer.

==============  =====  =====================================================
Port            Dir    Description
==============  =====  =====================================================
``clk_core``    in     1.0 GHz, datapaths, SRAMs and time counter
``clk_reg``     in     100 MHz, register port
``clk_tod``     in     156.25 MHz, time-of-day port
``rst_core_n``  in     reset of the clk_core domain
``rst_reg_n``   in     reset of the clk_reg domain
``rst_tod_n``   in     reset of the clk_tod domain
==============  =====  =====================================================

2.2 Switch pipeline (north edge, clk_core)
------------------------------------------

The transmit direction carries frames from the switch into the bridge. A
segment is transferred at a rising edge of clk_core where ``sw_tx_valid`` and
``sw_tx_ready`` are both high.

===========================  =====  ===========================================
Port                         Dir    Description
===========================  =====  ===========================================
``sw_tx_valid``              in     segment valid
``sw_tx_ready``              out    low from the assertion of ``rst_core_n``,
                                    high from the third clk_core edge after
                                    it rises
``sw_tx_data[511:0]``        in     segment data, byte 0 in bits 7:0
``sw_tx_sop``                in     first segment of a frame
``sw_tx_eop``                in     last segment of a frame
``sw_tx_empty[5:0]``         in     unused bytes of the last segment (0 to 63),
                                    taken only with ``sw_tx_eop``
``sw_tx_credit_valid``       out    one credit returned in this cycle
``sw_tx_credit_queue[2:0]``  out    queue of the returned credit
===========================  =====  ===========================================

The receive direction carries frames from the bridge to the switch. The
switch accepts every segment, so there is no ready signal. While
``sw_rx_valid`` is low, every other ``sw_rx_*`` output is 0.

========================  =====  ===========================================
Port                      Dir    Description
========================  =====  ===========================================
``sw_rx_valid``           out    segment valid
``sw_rx_data[511:0]``     out    segment data
``sw_rx_sop``             out    first segment of a frame
``sw_rx_eop``             out    last segment of a frame
``sw_rx_empty[5:0]``      out    with ``sw_rx_eop``: unused bytes of the
                                 last segment, else 0
``sw_rx_error``           out    with ``sw_rx_eop``: the frame is damaged,
                                 else 0
========================  =====  ===========================================

2.3 PHY (south edge, clk_core)
------------------------------

One flit passes in each direction in every clk_core cycle. The bridge drives
a new transmit flit after every rising edge and captures a receive flit at
every rising edge.

========================  =====  ===========================================
Port                      Dir    Description
========================  =====  ===========================================
``phy_tx_kind[1:0]``      out    flit kind (section 3.3)
``phy_tx_data[511:0]``    out    flit payload
``phy_tx_sop``            out    data flit: first segment of a frame
``phy_tx_eop``            out    data flit: last segment of a frame
``phy_tx_empty[5:0]``     out    data flit with eop: unused bytes, else 0
``phy_rx_kind[1:0]``      in     flit kind
``phy_rx_data[511:0]``    in     flit payload
``phy_rx_sop``            in     data flit: first segment of a frame
``phy_rx_eop``            in     data flit: last segment of a frame
``phy_rx_empty[5:0]``     in     data flit with eop: unused bytes
========================  =====  ===========================================

2.4 Register port (west edge, clk_reg)
--------------------------------------

The register port is a four-phase request and acknowledge handshake. The
requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, the bridge raises ``reg_ack`` with ``reg_rdata`` and
``reg_err`` valid, the requester lowers ``reg_req`` and the bridge then lowers
``reg_ack``. Inputs must stay stable while ``reg_req`` is high. While
``reg_ack`` is low, ``reg_rdata`` and ``reg_err`` are 0.

===================  =====  ===================================================
Port                 Dir    Description
===================  =====  ===================================================
``reg_req``          in     request
``reg_write``        in     1 for a write, 0 for a read
``reg_addr[15:0]``   in     byte address, a multiple of 4
``reg_wdata[31:0]``  in     write data
``reg_ack``          out    acknowledge
``reg_err``          out    with ``reg_ack``: the access failed and did nothing
``reg_rdata[31:0]``  out    with ``reg_ack``: read data (0 for a write or an
                            error)
===================  =====  ===================================================

2.5 Time-of-day port (west edge, clk_tod)
-----------------------------------------

The time-of-day unit offers the time that its next pulse per second marks by
a four-phase handshake on ``tod_req`` and ``tod_ack`` (``tod_time`` stable
while ``tod_req`` is high), then raises ``tod_pps`` for at least one clk_tod
cycle at that instant.

==================  =====  =================================================
Port                Dir    Description
==================  =====  =================================================
``tod_req``         in     snapshot offered
``tod_time[79:0]``  in     time of the next pulse, ns in 79:16, fraction in
                           15:0
``tod_ack``         out    snapshot taken
``tod_pps``         in     pulse per second, rising edge marks ``tod_time``
==================  =====  =================================================

2.6 Scan (west edge)
--------------------

==================  =====  =================================================
Port                Dir    Description
==================  =====  =================================================
``scan_en``         in     shift enable, 0 in functional mode, also the test
                           enable of every clock gate
``scan_mode``       in     test mode, 0 in functional mode, unused inside
``scan_in[19:0]``   in     chain inputs
``scan_out[19:0]``  out    chain outputs, 0 in the RTL
==================  =====  =================================================

Chains 0 to 17 hold clk_core flops, chain 18 clk_reg flops and chain 19
clk_tod flops. In functional mode ``scan_en`` and ``scan_mode`` are held at 0.
While ``scan_en`` is high every clock gate is open, so every flop shifts on
each edge of its clock whatever the gates' functional enables are.

3 Formats
=========

3.1 Frames and segments
-----------------------

A frame is carried as 2 to 25 segments of 64 bytes. It begins with a 16-byte
internal header whose fields are given below. All other header bits are
carried but not interpreted. The header is read from the first segment in
full, whatever the segment's ``empty`` field says.

============  =========  ====================================================
Field         Bits       Meaning
============  =========  ====================================================
``LENGTH``    15:0       frame length in bytes, header included (80 to 1538)
``CLASS``     18:16      traffic class, 7 is the highest priority
``HANDLE``    25:19      stream handle, index into the stream table
============  =========  ====================================================

A frame of length L has n = ceil(L / 64) segments, and its last segment has
``empty`` = 64 n - L. A frame is *well formed* when 80 <= L <= 1538, it has
exactly n segments, and the empty field of its last segment is 64 n - L.

3.2 Queues and classes
----------------------

Class c goes to queue max(0, c - ``CLASS_BASE``), so the lowest classes share
queue 0 when NQ < 8. Queue q follows egress gate bit q + ``CLASS_BASE``.
Among eligible queues the highest queue number is sent first.

3.3 Flits
---------

Every cycle carries one flit, selected by ``kind``.

=======  =======  ==========================================================
kind     Name     Payload
=======  =======  ==========================================================
0        idle     all fields 0
1        data     one segment, with sop, eop and empty
2        sync     timestamps below; sop, eop and empty are 0
3        (none)   never sent; received as idle
=======  =======  ==========================================================

A sync flit carries three 80-bit times (ns in the upper 64 bits, a 16-bit
fraction in the lower). All payload bits not listed are 0.

============  =========  ====================================================
Field         Bits       Meaning
============  =========  ====================================================
``TX_TIME``   79:0       this flit's transmit time
``PEER_TX``   159:80     ``TX_TIME`` of the last sync flit received
``PEER_RX``   239:160    receive time of that flit
``PEER_OK``   240        a sync flit has been received since reset
============  =========  ====================================================

A received sync flit's ``TX_TIME`` and receive time appear in the ``PEER``
fields of every sync flit driven 32 or more cycles after its capture.
``PEER_TX`` and ``PEER_RX`` are 0 while ``PEER_OK`` is 0.

4 Time
======

4.1 Time counter
----------------

The time counter holds nanoseconds in 64 bits and fractions of a nanosecond
in 32 bits. The upper 80 bits (ns and a 16-bit fraction) are the *time*. In
every clk_core cycle the counter advances by 1 ns plus ``RATE_TRIM`` x 2^-32
ns. It is 0 while the clk_core domain is in reset.

Let R be the first clk_core edge after which ``sw_tx_ready`` is high. The time
is 0 from edge R and, while ``RATE_TRIM`` is 0 and no load or step occurs,
k ns from edge R + k. *The time at edge E* below means the value that the
counter holds from edge E.

4.2 Timestamps
--------------

A sync flit driven on ``phy_tx`` from edge E carries the time at E - 1 plus
1 ns as ``TX_TIME``. This equals the time at E while ``RATE_TRIM`` is 0 and no
load or step falls on E, and otherwise differs from it by one cycle's trim or
by the step. A flit captured from ``phy_rx`` at edge E is stamped with the
time at E.

4.3 Time-of-day load (master role)
----------------------------------

The bridge keeps the last snapshot taken on the time-of-day port. The rising
edge of ``tod_pps`` is synchronized into clk_core and detected at an edge D,
two or three clk_core cycles after the clk_tod edge that first samples it
high. A snapshot has arrived at D when ``tod_ack`` rose at a clk_tod edge
before the one that first samples ``tod_pps`` high. At D, if a snapshot has
arrived since the previous pulse, the
*measurement* e = (time at D) - (``tod_time`` + 3 ns) is taken and the
snapshot is used up. A pulse without a new snapshot is ignored.

4.4 Sync exchange (slave role)
------------------------------

When a sync flit with ``PEER_OK`` = 1 is captured at time t2, with t1 =
``TX_TIME``, t3 = ``PEER_TX`` and t4 = ``PEER_RX``, the bridge computes the
offset e = ((t2 - t1) - (t4 - t3)) / 2 and the path delay
d = ((t2 - t1) + (t4 - t3)) / 2. The two differences, and their sum and
difference, are taken modulo 2^80 and read as signed, and the division is an
arithmetic right shift by one. e is the
measurement. ``OFFSET`` and ``PATH_DELAY`` show the last e and d in whole ns
(shifted right by 16 bits and saturated to 32-bit signed).

In master role the same values are computed and shown but not applied.

4.5 Servo
---------

With ``SERVO_EN`` = 1, each measurement e of the role's source (section 4.3
in master role, 4.4 in slave role) is applied as follows, with e in units of
2^-16 ns.

- If ``TIME_VALID`` is 0, or the magnitude of e exceeds ``STEP_THRESHOLD`` x 2^16, the time is
  stepped: the counter is reduced by e (a load in master role gives exactly
  ``tod_time`` + 3 ns at D plus the cycles since D), the integral I is
  cleared, ``RATE_TRIM`` is unchanged, ``TIME_VALID`` is set and
  ``TIME_STEPS`` is incremented.
- Otherwise I = sat48(I + e), and
  ``RATE_TRIM`` = sat32(-((e >>> ``KP_SHIFT``) + (I >>> ``KI_SHIFT``))),
  where >>> is an arithmetic right shift and satN saturates to N-bit signed.

A measurement is applied within 16 clk_core cycles of its edge. With
``SERVO_EN`` = 0 no measurement is applied and the time runs at the rate that
``RATE_TRIM`` gives.

5 Gate schedules
================

5.1 Lists and cycles
--------------------

Two gate schedules run on the time: the egress schedule with 8 gates, which
drives the transmit queues, and the stream schedule with 32 gates, which the
receive filter reads. Each has an operational list that runs and an admin
list that software writes, each of up to 256 entries. An entry holds one bit
per gate (1 is open) and an interval in ns.

=================  ==========  ==========  ==================================
Field              Egress      Stream      Meaning
=================  ==========  ==========  ==================================
``GATES``          7:0         31:0        gate states, 1 is open
``INTERVAL``       31:8        55:32       entry length in ns, 0 counts as 1
=================  ==========  ==========  ==================================

Bits 63:56 of a stream admin entry are stored and read back and have no
effect.

A cycle starts at every time B + m C (m = 0, 1, 2 and so on), where B is the
operational base time and C the operational cycle time, so a base time in the
future is the first cycle start. At each cycle start
entry 0 begins. Each entry lasts its interval and is followed by the next.
After the last entry (``LENGTH`` - 1) its gate states hold until the next
cycle start, and a cycle start cuts short whatever entry is running.

The gate state in the cycle after edge E is the list's state for the time at
E. Entries change at most once per cycle, on their absolute end times, so an
entry that ends within one cycle still lasts one cycle and later entries keep
their times. The time at E is predicted from the ``RATE_TRIM`` in force D
edges before E, where D is 46 for the egress schedule and 6 for the stream
schedule. While the trim is unchanged over those edges the state is exact at
every trim. A change of ``RATE_TRIM`` can move a gate change within the next
D edges by up to D + 1 times the size of the change, in units of 2^-32 ns.

5.2 Enable, restart and swap
----------------------------

While a schedule's enable bit (``TX_SCHED_EN`` or ``RX_SCHED_EN``) is 0 all
its gates are open. When the bit is set, and after every load or step of the
time while it is set, all its gates close and the schedule restarts at the
first cycle start at or after T + 256 ns, where T is the time at the edge that
set the bit or changed the time. The gates stay closed until that start.

A load or a step closes the gates at the edge that changes the time. Every
stage of the transmit look-ahead (section 6.2) is cleared with them, so no
frame is selected afterwards on a gate state from before the change. A frame
selected before that edge still starts, at most 12 cycles after it (sections
6.2 and 6.4), and a frame that has started is sent to its end.

A swap request (writing 1 to ``TX_SWAP`` or ``RX_SWAP``) makes the admin list
and its ``ADMIN_CYCLE`` and ``ADMIN_LENGTH`` operational.

- With the schedule disabled, the swap takes effect within 16 clk_core cycles
  and the operational base time becomes ``ADMIN_BASE``.
- With the schedule running, the swap takes effect at the first operational
  cycle start T_b at or after ``SWAP_TIME``. Entry 0 of the new list begins
  at T_b, its cycles start at T_b + m C_new, and the operational base time
  becomes T_b. Two dies given the same ``SWAP_TIME`` and the same running
  schedule therefore swap at the same time.

``ADMIN_BASE`` is used only by a swap while the schedule is disabled. A swap
that is pending when its schedule is disabled takes effect as for a disabled
schedule, within 16 clk_core cycles of the disable and with ``ADMIN_BASE`` as
the base time. A swap
requested while the schedule waits for a restart takes effect at the first
cycle start at or after both the restart's start and ``SWAP_TIME``.
``*_SCHED_RUNNING`` is 1 while the schedule is enabled and its gates follow
the operational list, and 0 while it is disabled or waits for a restart.
``RX_SCHED_RUNNING`` rises at the start that ends a restart wait.
``TX_SCHED_RUNNING`` rises 40 cycles before it, because the egress list is
walked 40 cycles ahead of the gate state (section 6.2).

From the request until the list walker takes the swap, ``*_SWAP_PENDING`` is
1, and writes to that schedule's admin list, ``ADMIN_BASE``, ``ADMIN_CYCLE``,
``ADMIN_LENGTH`` and ``SWAP_TIME`` complete with ``reg_err`` and do nothing.
With the schedule running, the walker takes the swap ahead of T_b, and
``*_SWAP_PENDING`` reads 0 from the edge 43 cycles before the edge whose time
is T_b for the egress schedule, whose list is walked 40 cycles ahead, and 3
cycles before it for the stream schedule. The walker has left the old list
by then, so a later write to the admin list does not change the gates. The former operational
list becomes the admin list, and the ``ADMIN_*`` registers keep their values.

6 Transmit path
===============

6.1 Acceptance and credits
--------------------------

A segment with ``sw_tx_sop`` opens a frame, whose class is read from its
header. Later segments belong to the open frame until ``sw_tx_eop``. Each
accepted segment of queue q uses one credit of q.

The bridge counts for each queue the credits that the switch holds. At most
one credit returns per cycle, on ``sw_tx_credit_valid`` and
``sw_tx_credit_queue``. For every segment that leaves queue q, sent or
removed, one credit of q returns. These freed credits return ahead of any
initial credit, round robin over the queues that have one waiting, and a
return may lag its segment. After reset the bridge also owes
``QUEUE_SEGMENTS`` initial credits for every queue. They return in the
cycles in which no freed credit waits, one queue at a time from queue 0
up, so without traffic every initial credit is back within 512 cycles of
reset, and the first credit of queue q comes q x ``QUEUE_SEGMENTS`` + 1
cycles after reset at the earliest. At full load they return only in sync
and idle slots. The switch restarts its credit counts from 0 when it sees
``sw_tx_ready`` fall.

The following segments are dropped and do not enter the queue.

=========================================  ==================================
Case                                       Outcome
=========================================  ==================================
segment of queue q while the switch holds  this and the rest of its frame are
no credit of q                             dropped, ``TX_DROPS`` + 1, the
                                           stored part is removed
26th and later segment of one frame        dropped with its credit returned,
                                           the frame is removed as malformed
                                           and counts in
                                           ``TX_LENGTH_ERRORS`` alone
segment without sop while no frame is      dropped, ``TX_DROPS`` + 1, no
open                                       credit used
sop while a frame is open                  the open frame ends and is removed
                                           as malformed, the new one opens
=========================================  ==================================

A frame that is not well formed (section 3.1) is removed when its end is
detected: its segments are never sent, its credits are returned at once and
``TX_LENGTH_ERRORS`` is incremented. A removed frame whose first segment
shares a hold-buffer row with the last segment of the frame before it
returns that slot to the next frame of its queue. A segment dropped inside a frame uses a
credit if the switch holds one, and that credit is returned at once. A
segment can use only the credits returned before the cycle in which it is
driven. A frame cut short for lack of
credit counts once, in ``TX_DROPS`` alone. Frames of one queue leave
in the order they arrived.

6.2 Selection
-------------

A queue is eligible when its head frame is whole (its end of frame has been
accepted) and the frame fits; its gate need not be open before the time at
E + k. The gate is judged in the time of the gate state (section 5.1). A
frame of n segments selected at edge E to start k flit slots after the
earliest free slot fits when its gate is open for every time from the time
at E + k through n slots later (n + 1 slots, one for a possible sync flit),
and its flits are driven 8 cycles after those times. The eligible queue with
the highest number is selected. While a higher queue's head frame is whole
and it fits at an offset of four slots but its start still lies too far out
to be selected, no lower queue is selected. A head frame that fits no open
window of its gate blocks its queue, and every frame and credit behind it,
until the list changes or the core is reset. While the link is busy, frames
are selected up to four slots ahead of their start, so a higher-priority
frame that becomes whole in those cycles follows the frame already selected.
A selected frame is sent in consecutive slots, apart from sync flits.

6.3 Sync flits
--------------

A slot counter starts at R and restarts at every sync slot. Writes to
``SYNC_EN`` and ``SYNC_INTERVAL`` take effect 48 cycles later. A sync slot
comes when the counter reaches or passes ``SYNC_INTERVAL``, so an interval
that takes effect below the current count gives a sync slot at once. While the
interval is unchanged the sync slots are the edges R + m ``SYNC_INTERVAL`` (m >= 1).
With ``SYNC_EN`` = 1 a sync flit is driven in every sync slot, whatever else
is being sent, and a frame in progress continues in the next slot. With
``SYNC_EN`` = 0 the slot carries data as usual. An interval below 512 slots
brings the data rate under 511 Gb/s.

6.4 Latency
-----------

A frame is uncontended at edge E when, at E, its gate state (section 5.1)
shows it open and it fits, it is whole at the head of its queue, no higher
queue is eligible, every flit of earlier frames has been driven by edge E + 7
and no sync flit falls at E + 8. Its first flit is then driven from edge
E + 8. A frame is whole from the fourth edge after the edge that accepts its
end of frame.

The transmit latency is 8 cycles for every uncontended frame, at every
queue count from 4 to 8 and with removed frames among the traffic
(specification, sections 4.6 and 21; release 1.8, run 035).

A data segment of a frame that is passed on the receive side and captured
from ``phy_rx`` at edge E is driven on ``sw_rx`` from edge E + 7. The
receive latency is 7 cycles.

7 Receive path
==============

7.1 Stream filter
-----------------

The header segment's ``HANDLE`` selects an entry of the 128-entry stream
table.

The table's fields are listed below. In release 1.0, bits 31:30 are stored
and read back but have no effect.

==================  =========  ====  ==========================================
Field               Bits       Acc   Meaning
==================  =========  ====  ==========================================
``MAX_LEN``         11:0       RW    largest ``LENGTH`` that passes
``MIN_LEN``         23:12      RW    smallest ``LENGTH`` that passes
``GATE``            28:24      RW    stream gate number (0 to 31)
``VALID``           29         RW    entry in use
``BLOCK_OVERSIZE``  30         RW    (1.1) a well-formed oversize frame of
                                     this handle sets ``BLOCKED``
``BLOCKED``         31         W1C   (1.1) every frame of this handle is
                                     discarded; set by the filter alone
``DISCARDS``        63:32      RW    frames of this handle discarded
==================  =========  ====  ==========================================

A frame passes when its entry is valid, ``BLOCKED`` is 0 (1.1),
80 <= ``LENGTH`` <= 1538, ``MIN_LEN`` <= ``LENGTH`` <= ``MAX_LEN`` and its
stream gate is open for the time at the edge that captures its first segment.
Otherwise none of its segments reach ``sw_rx``, the entry's ``DISCARDS`` and
``RX_DISCARDS`` are incremented. A frame of one flit or cut by a sop whose
header gives up its table access to a register access (section 7.2) is the
exception. A passed frame that ends well formed
increments ``RX_FRAMES``.

7.2 Frame ends
--------------

The filter counts each frame's segments against its header and ends the
frame on ``sw_rx`` as listed below. Sync flits inside a frame are removed and
do not end it, as long as no more than two come in a row (a peer sends them at
least 64 slots apart). A third sync flit in a row ends the frame as an idle
flit would. A frame ended with ``sw_rx_error`` increments ``RX_ERRORS``
instead of ``RX_FRAMES``. A discarded frame ends by the same rules without
output, and counts in ``DISCARDS`` and ``RX_DISCARDS`` alone. An early or
wrong end of frame passes the received empty field on.

=========================================  ==================================
Case                                       Outcome on sw_rx
=========================================  ==================================
eop on segment n with the right empty      eop, error 0
eop before segment n, or a wrong empty     eop, error 1
segment n without eop                      eop, error 1 and empty 0 on
                                           segment n, the rest up to its eop
                                           is dropped
idle flit or sop while a frame is open     eop, error 1 and empty 0 on the
                                           last segment already received; a
                                           sop opens a new frame, which is
                                           filtered as usual
segment without sop, no frame open         dropped, ``RX_ERRORS`` + 1
=========================================  ==================================

Here n = ceil(``LENGTH`` / 64) when 80 <= ``LENGTH`` <= 1538 and 25
otherwise. The right empty is 64 ceil(``LENGTH`` / 64) - ``LENGTH`` for every
length.

A well-formed frame has at least two segments, so two headers are captured
in consecutive cycles only when the first frame has one flit or is cut by
the second sop. The first header of such a pair gives up its table access to
a pending register access of the stream table, and the second is filtered
and counted as usual. When the access is a read of another entry, the first
header gets no lookup. Its frame is discarded and counted in
``RX_DISCARDS`` alone, it never sets ``BLOCKED`` (1.1), and none of its
segments reach ``sw_rx``. A read of the header's own entry shares the
lookup's read, and the header is filtered as usual. When the access is a
write, the first header is filtered as usual but its entry's ``DISCARDS`` is
not incremented, unless the write is of the low word of the same entry,
which is applied together with the count update.

7.3 Blocking after an oversize frame (1.1)
------------------------------------------

A frame is oversize when its ``LENGTH`` exceeds 1538, or when it lies in
80 to 1538 and exceeds the entry's ``MAX_LEN``. An oversize frame is
discarded and counted at its header as in section 7.1. It also sets its
entry's ``BLOCKED`` when all of the following hold:

- at its header, the entry has ``VALID`` and ``BLOCK_OVERSIZE`` at 1 and
  ``BLOCKED`` at 0, taking into account a blocking write still in flight;
- the frame then ends with eop on segment n and the right empty (the first
  row of the table in section 7.2).

A frame that ends early, late, with a wrong empty, at an idle flit or at a
third sync flit in a row never blocks. The stream gate and ``MIN_LEN`` do
not matter: an oversize frame blocks with its gate open or closed, even where
its entry holds ``MIN_LEN`` above ``MAX_LEN``. Frames that are undersize and
not oversize (``LENGTH`` below 80 or below ``MIN_LEN``), frames of an invalid
entry and frames refused by their gate alone never block. A frame of a handle
whose ``BLOCKED`` is already set is discarded and sets nothing.

``BLOCKED`` is set by a table write of its own, which changes bit 31 alone and
reaches the table at edge E + 5, where edge E captures the frame's last
segment from ``phy_rx``. Every frame of that handle whose first segment is
captured at E + 1 or later is discarded, including one whose header directly
follows the end of frame.

A register write of the low word with bit 31 at 1 clears ``BLOCKED``. With
bit 31 at 0 it leaves ``BLOCKED`` as it is and writes bits 30:0. Software
cannot set ``BLOCKED``. A read of the low word returns bits 31:30 as stored.

Bits 31:30 are undefined after power-up and after scan shift, which writes
the table at random. Software initializes every entry by a write of its low
word with bit 31 at 1 and bit 30 as needed, before frames of that handle
arrive.

8 Register map
==============

8.1 Access rules
----------------

Registers are 32 bits at byte addresses. Bits of a register outside every
field are ignored on write and read as 0. An access to an unmapped or
unaligned address, a write to a read-only register, a write outside a field's
stated range and a write that section 5 refuses complete with ``reg_err`` and
do nothing. Registers at 0x0000 to
0x00FC are in the clk_reg domain and always answer. An access to the stream
table waits at most one clk_core cycle at the table, and a register write
also waits for a blocking write (section 10). Every other address is in
the clk_core domain: while that domain is in reset, or when it enters reset
during the access, the access completes within four clk_reg cycles with
``reg_err`` and does nothing, unless the core answered it before the reset,
in which case it completes as usual. A stream table write that has reached
the table before the core reset stays written, whether or not the access
completes with ``reg_err``. Counters are 32 bits, wrap, and are cleared by
a write of any value. A clear in the same cycle as a counted event leaves the
counter at 1. Range checks apply to the whole 32-bit word. A write to
``TX_SWAP`` or ``RX_SWAP`` with bit 0 at 1 requests a swap, and its other
bits are ignored. Both read as 0, and a swap request while one is pending is
ignored without an error.

8.2 Registers
-------------

The registers are listed below with their reset values.

==========  ====================  ====  ============  ===========================
Address     Name                  Acc   Reset         Fields
==========  ====================  ====  ============  ===========================
0x0000      ``ID``                RO    0x48545342    constant
0x0004      ``RESET_STATUS``      RO    \-            0 core in reset, 1 time of
                                                      day in reset
0x0100      ``CTRL``              RW    0x00000010    0 ``TX_SCHED_EN``,
                                                      1 ``RX_SCHED_EN``,
                                                      2 ``SERVO_EN``,
                                                      3 ``ROLE_SLAVE``,
                                                      4 ``SYNC_EN``
0x0104      ``STATUS``            RO    \-            0 ``TX_SWAP_PENDING``,
                                                      1 ``RX_SWAP_PENDING``,
                                                      2 ``TX_SCHED_RUNNING``,
                                                      3 ``RX_SCHED_RUNNING``,
                                                      4 ``TIME_VALID``,
                                                      11:8 NQ
0x0108      ``SYNC_INTERVAL``     RW    1024          15:0 slots, 64 to 65535
0x0110      ``TX_ADMIN_BASE_LO``  RW    0             base time ns 31:0
0x0114      ``TX_ADMIN_BASE_HI``  RW    0             base time ns 63:32
0x0118      ``TX_ADMIN_CYCLE``    RW    0             cycle time ns, 64 or more
0x011C      ``TX_ADMIN_LENGTH``   RW    0             entries, 1 to 256
0x0120      ``TX_SWAP_TIME_LO``   RW    0             ns 31:0
0x0124      ``TX_SWAP_TIME_HI``   RW    0             ns 63:32
0x0128      ``TX_SWAP``           WO    \-            0 write 1 to request a
                                                      swap
0x0130      ``TX_OPER_BASE_LO``   RO    0             operational base 31:0
0x0134      ``TX_OPER_BASE_HI``   RO    0             operational base 63:32
0x0138      ``TX_OPER_CYCLE``     RO    0             operational cycle time
0x013C      ``TX_OPER_LENGTH``    RO    0             operational entries
0x0140-16C  ``RX_*``              \     \             as 0x0110 to 0x013C, for
                                                      the stream schedule
0x0180      ``TIME_NS_LO``        RO    \-            reading captures the time,
                                                      returns ns 31:0
0x0184      ``TIME_NS_HI``        RO    \-            captured ns 63:32
0x0188      ``TIME_FRAC``         RO    \-            captured fraction 15:0
0x018C      ``RATE_TRIM``         RW    0             signed, 2^-32 ns per cycle
0x0190      ``SERVO_GAINS``       RW    0x00000804    4:0 ``KP_SHIFT``,
                                                      12:8 ``KI_SHIFT``
0x0194      ``STEP_THRESHOLD``    RW    1000          ns
0x0198      ``OFFSET``            RO    0             last offset, signed ns
0x019C      ``PATH_DELAY``        RO    0             last path delay, signed ns
0x01C0      ``TX_FRAMES``         CNT   0             frames sent
0x01C4      ``TX_DROPS``          CNT   0             frames and stray segments
                                                      dropped
0x01C8      ``TX_LENGTH_ERRORS``  CNT   0             malformed frames removed
0x01D0      ``RX_FRAMES``         CNT   0             frames passed well formed
0x01D4      ``RX_DISCARDS``       CNT   0             frames discarded by the
                                                      filter
0x01D8      ``RX_ERRORS``         CNT   0             frames ended with error,
                                                      stray segments
0x01DC      ``SYNC_TX``           CNT   0             sync flits sent
0x01E0      ``SYNC_RX``           CNT   0             sync flits received
0x01E4      ``TIME_STEPS``        CNT   0             loads and steps applied
==========  ====================  ====  ============  ===========================

8.3 Memory windows
------------------

Only the admin lists and the stream table are visible. The operational lists
are read by their walkers alone.

==============  ================================  ===========================
Address         Contents                          Access
==============  ================================  ===========================
0x1000-0x13FC   egress admin list, entry i at     RW, one word per entry
                0x1000 + 4 i
0x2000-0x27FC   stream admin list, entry i at     RW, two words per entry
                0x2000 + 8 i (bits 31:0) and +4
                (bits 63:32)
0x3000-0x33FC   stream table, handle h at         RW, two words per entry
                0x3000 + 8 h (bits 31:0) and +4
                (bits 63:32)
==============  ================================  ===========================

A stream admin entry is written as a pair: a write of the low word is held,
and the write of the high word stores the whole entry. A read of the low word
returns it and holds the high word, which the next read of the high word
returns. A stream table word is written alone, through the table's bit mask,
so a register write never changes the other word, and a count update never
changes the low word.

9 Resets
========

Each reset clears its own domain alone. SRAM contents survive every reset.

==============  ============================================================
Reset           Outcome
==============  ============================================================
``rst_core_n``  ``sw_tx_ready`` low from the assertion, no credit
                returned, idle flits on ``phy_tx`` with every field 0 from
                the first clk_core edge, ``sw_rx_valid`` low, received
                flits ignored.
                Queues are emptied and frames in them are lost. Every
                clk_core register returns to its reset value, so both
                schedules are disabled with zero operational parameters and
                the time is 0 and not valid. The stream table, including
                its counts and (1.1) ``BLOCKED``, stays valid. Software must
                rewrite both admin lists and swap them in before enabling
                the schedules. After the reset each queue's credits are
                returned again (6.1).
``rst_reg_n``   ``reg_ack`` low and no request taken until the reset ends.
                An access in progress is abandoned; a write that has already
                passed into the clk_core domain may still take effect.
``rst_tod_n``   ``tod_ack`` low, no snapshot taken, the held snapshot is
                cleared and pulses are ignored. The time keeps running.
==============  ============================================================

An access on any port in the first cycle after its reset ends is handled
normally.

(1.1) A stream table write that meets the first clk_core edge of a core reset
is applied whole or not at all. A count update, blocking write or register
write never lands in part, and never lands on the other word. Release 1.0
does not meet this rule, since its write port's word select takes the reset
while the write enable may not.

A domain leaves reset at the second edge of its own clock after its reset
input rises. ``sw_tx_ready`` is registered from the clk_core domain's state
and rises at the third clk_core edge, which is edge R of section 4.1.
``RESET_STATUS`` shows a domain in reset from the assertion of its reset,
never shows it out of reset before the second edge, and shows it out of reset
within four clk_reg cycles after its reset input rises.

10 Concurrent requests
======================

Where two requests meet on one resource, the outcome is given below.

=============================================  ===============================
Requests                                       Outcome
=============================================  ===============================
register write and count update on one stream  both apply: the low and high
entry                                          words are written through the
                                               mask and never overwrite each
                                               other
register write of ``DISCARDS`` and a count     applied in the order they
update of the same entry                       reach the table, each update
                                               adding one to the value that
                                               the previous write left
count update in flight and a lookup of the     the lookup takes the updated
same handle                                    count
table read by register and a lookup            the lookup goes first, the
                                               register read waits at most one
                                               cycle; a header directly
                                               followed by a header gives up
                                               its lookup to a pending read
                                               (7.2); a read of the entry
                                               being looked up shares its read
register write of the stream table and count   the count update goes first,
updates                                        the register write waits at
                                               most one cycle; a header
                                               directly followed by a header
                                               gives up its count update to a
                                               pending write, or shares it
                                               with a low-word write of its
                                               entry (7.2)
register write of a stream entry's low word    frames captured before the
and frames of that handle                      request see the old entry,
                                               frames captured after
                                               ``reg_ack`` the new one, frames
                                               in between either
(1.1) blocking write in flight and a lookup    the lookup sees ``BLOCKED`` at
of the same handle                             1, taken from any write in
                                               flight that sets it
(1.1) register write of the low word with      ``BLOCKED`` stays 1: a stale
bit 31 at 0 and a blocking write of that       read, change and write of the
entry                                          other fields never clears it
(1.1) register write of the low word with      applied in the order they reach
bit 31 at 1 (clear) and a blocking write of    the table. The later one
that entry                                     decides ``BLOCKED``. Frames
                                               captured between the request
                                               and ``reg_ack`` see either state
(1.1) register write while a blocking write    the blocking write goes first,
needs the table's write port                   and the register write takes
                                               the next cycle with no count
                                               update or blocking write
(1.1) register read of the low word and a      the read returns the table as
blocking write in flight                       stored and is not forwarded:
                                               with ``reg_ack`` before edge
                                               E + 5 (section 7.3) bit 31 is
                                               the old value, with ``reg_req``
                                               rising after E + 5 it is 1,
                                               and in between either
(1.1) blocking write pending and a core        the blocking write is dropped,
reset                                          and that frame leaves
                                               ``BLOCKED`` as it was
admin list or parameter write and a pending    the write completes with
swap                                           ``reg_err``
swap request less than 64 ns before a cycle     the swap takes either that
start                                          start, if at or after
                                               ``SWAP_TIME``, or the next
time-of-day load and servo step                never meet: the role selects
                                               one source
``RATE_TRIM`` write and a servo update         the later wins, order free
                                               within one cycle
``TIME_NS_LO`` read and a load or step         the captured time is from
                                               before or after, never mixed
=============================================  ===============================
