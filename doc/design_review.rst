.. ===========================================================================
.. design_review.rst    Review findings, fixes and covering tests
.. ===========================================================================

===========================
harmonium-tsb design review
===========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. They worked concrete
cases through it and reported only faults that they could show. Findings R1
to R14 come from that review. Findings S1 to S6 come from a second review of
the revised plan, made the same way. Findings R15 to R19 come from a review
of the plan as revised after the first full pass (clock gating, offsets
planned per corner, size and outline), also made from the requirements and
the plan alone. Findings R20 to R27 come from a third review, of the
release 1.1 plan for blocking after an oversize frame as an ECO on the
release 1.0 database, made the same way. Findings R28 to R34 come from a
fourth review, of the release 1.2 plan for area and power recovery, made by
one reviewer the same way. Findings R35 to R38 come from a fifth review, of
the release 1.3 plan for spare cells, made by one reviewer from the
requirements, the plan and the release 1.2 records. The specification
carries every fix.

Tests are runs of the top-level testbench, named by their ``+test=NAME``
argument. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lone 3-segment frame enters an empty queue. Its third segment waits
       in write staging for a partner that comes only with the queue's next
       frame. The frame does not become whole, or its last row is read
       before it is written.
     - serious
     - A frame is whole at its end of frame, and segment select takes a
       staged tail from the staging register.
     - ``odd_frames``
   * - R2
     - With a tail staged in all eight queues, 3-segment frames sent to each
       queue in turn complete 16 rows in 24 cycles against 12 write cycles.
       Staging is overwritten while ``sw_tx_ready`` stays high.
     - serious
     - A shared row write queue of ``NUM_QUEUES``/2 + 1 rows, rounded
       down, which a rollback empties of the removed frame's rows.
     - ``odd_frames``, ``workload``, ``cut_chain_rows``
   * - R3
     - Minimum-length frames of one class arrive back to back. The next
       frame's length is read from its own row, so the queue sends two flits
       every five cycles, about 205 Gb/s.
     - serious
     - A per-queue FIFO of frame segment counts in flops, written by the
       transmit port at each end of frame.
     - ``odd_frames`` (minimum-length frames of one class), ``workload``,
       ``length_fifo`` (backlogs of mixed lengths that wrap every FIFO)
   * - R4
     - With 16 ns entries and one gate open in all of them, a maximum-length
       frame never fits in the two entries the scheduler can see, and its
       queue blocks. With 1 ns entries nothing fits.
     - serious
     - The egress walker runs ahead and its gate bits fill a look-ahead
       shift register. A frame of n segments fits when its gate is open for
       n + 1 slots.
     - ``schedule``
   * - R5
     - Queues 7, 6 and 5 each hold a 3-segment frame followed by a long one
       under one open entry. Nine flits need six row reads in a ten-cycle
       window with five read cycles, so a slot goes idle.
     - serious
     - A four-segment flit FIFO after segment select, with reads and
       selection one frame ahead and the fit check counting its contents.
     - ``workload``, ``odd_frames``
   * - R6
     - One class of back-to-back 2,048-byte frames, each needing all its
       credits before it starts, reaches only 86% of the rate within a
       64-segment queue.
     - serious
     - One credit per segment, and frames of at most 1,538 bytes on the
       interfaces (25 segments), so one class at full rate needs about 45
       segments.
     - ``odd_frames`` (maximum-length frames of one class)
   * - R7
     - A transmit header says 4 segments but the end of frame comes on
       segment 6. The reader takes the two extra segments as the next header
       and the queue stays misframed until reset.
     - serious
     - The true count goes to the length FIFO. The frame is skipped, its
       credits returned and ``TX_LENGTH_ERRORS`` incremented.
     - ``tx_errors``
   * - R8
     - A time-of-day load 1 s ahead makes every entry expire in its first
       cycle. With 1 us entries the walker needs a million cycles to catch
       up, toggling every gate each cycle.
     - serious
     - On a load or step all gates close, the walker finds the next cycle
       start from the base and cycle time and restarts at entry 0.
     - ``time``
   * - R9
     - A swap is pending and the last entry lasts one cycle. The walker must
       read the new entry 0 on the same edge as a register write to it.
       Either the loop misses or the first cycle differs.
     - serious
     - A swap request locks the admin list until the swap. Writes complete
       with ``reg_err``, and the walker prefetches the new list's first
       entries. The stream list follows the same rule.
     - ``swap``
   * - R10
     - A stream that allows 80 to 128 bytes passes a frame whose header says
       96 bytes while its end of frame comes on segment 40.
     - serious
     - The filter counts segments and ends a disagreeing frame, or one that
       reaches a 26th segment, with ``sw_rx_error``, and counts it.
     - ``rx_errors``
   * - R11
     - A core register read issued as the core enters reset waits for the
       reset to end, forever if clk_core is stopped, and the status cannot
       be read meanwhile.
     - minor
     - Such an access completes at once with ``reg_err`` and does nothing.
       ``RESET_STATUS`` in the clk_reg domain always answers.
     - ``reset_core``, ``reset_reg``, ``reset_tod``
   * - R12
     - The first plan's core of 415 x 104 um did not give the 52%
       utilization that its own area figures called for, and the added
       storage grows the estimate further.
     - minor
     - The figures were corrected, and the outline is derived from the
       measured cell area at the first synthesis.
     - the first synthesis and floorplan run, named in runs/
   * - R13
     - M6 and M8 both run horizontally. Without M7 straps the M8 and M9
       supply pins reach the M5 and M6 grid only where straps overlap.
     - minor
     - Vertical M7 straps, with a V6 cut pitch that the rules accept.
     - the sign-off grid and IR-drop checks after routing
   * - R14
     - About 1,480 SRAM inputs at about five hold-fix buffers each, with
       about 5,000 for scan shift, bring the hold-fix buffers close to the
       10% area limit.
     - minor
     - O1 clocks all SRAMs 70 ps early to cover its 50 ps input hold, and
       the estimate is raised to 6,000 buffers.
     - the hold-fix area at FF after clock tree and routing
   * - S1
     - In the master role the time is loaded at every pulse per second. Each
       load is a time jump, after which both walkers close all gates and
       restart once a second.
     - serious
     - The master loads only at start-up or above the step threshold, and
       otherwise trims its rate against the time of day with the PI loop.
     - ``time``
   * - S2
     - A completed row still waits in the row write queue when the reader
       asks for it, so the read returns the row's old contents.
     - serious
     - Each row read is compared with the write queue and a write in
       flight, and a matching row is taken from there.
     - ``odd_frames``
   * - S3
     - The fit check assumes a frame starts in the next slot, but up to four
       flits are already queued ahead of it. The frame then runs past its
       gate's close.
     - serious
     - The fit is checked from the frame's real start slot, and the egress
       look-ahead is lengthened to 40 ns.
     - ``schedule``
   * - S4
     - The search for the next cycle start takes tens of cycles. With a
       short cycle time the start it finds has already passed when the
       search ends, and the walker starts out of schedule.
     - serious
     - The search looks for the first cycle start at or after T + 256 ns.
     - ``time``
   * - S5
     - The peer die resets in the middle of a frame and sends idle flits.
       The frame never gets its end, and the filter holds it open or joins
       it to the next frame.
     - serious
     - An idle flit or a new start of frame ends the open frame on its last
       received segment with ``sw_rx_error``.
     - ``rx_errors``
   * - S6
     - A swap at the next cycle boundary happens at different times on the
       two dies, since their requests arrive at different times. A new cycle
       time taken without a new base misplaces the cycles.
     - serious
     - A running schedule swaps at the first cycle start at or after
       ``SWAP_TIME``, and the admin list, cycle time and length become
       operational together, with that start as the new base time.
     - ``swap``
   * - R15
     - The flops take reset synchronously, so a clock gate whose enable is
       only the load enable passes no edge in reset. A core reset in
       mid-traffic after software set the sync flit interval to 4,096 leaves
       4,096 in the register, and at power-on gated registers stay unknown.
     - serious
     - Every gate's enable includes its domain's synchronized reset.
     - ``reset_core``, ``reset_reg`` and ``reset_tod``, each starting from
       non-default values in every writable register and checking every
       register after release; the four-state reset simulation of the RTL
       and of the gated netlist (``make own-fourstate``)
   * - R16
     - A gate on the walker's entry registers puts the 64-bit expiry compare
       on its enable pin, clocked one tree level early, and entry k+1 of two
       one-cycle entries misses the edge after entry k expires.
     - serious
     - Registers loaded on an expiry (current entry, end time, read address)
       stay ungated.
     - ``schedule`` (one-cycle entries) and setup at SS after the tree on the
       walker loop (run 011)
   * - R17
     - A rule that scales the SS plan by the tree's own FF to SS ratio on the
       layout it checks passes any offset that scales like its tree.
     - serious
     - Each offset is planned at SS and FF before the build (O1 -70 and
       -41 ps, O2 -50 and -29 ps), and routed offsets are measured against
       those numbers.
     - own clock-tree target at SS and FF on the routed layout, and its
       failing-input test ``srams_on_plain_leaf`` (run 011)
   * - R18
     - At four queues the block plans about 95,000 cells as placed against
       the requirements' 48,000.
     - minor
     - The planned size is corrected to the clock-gated count with its
       derivation (specification, section 12).
     - clock-gated synthesis (run 010) and the sign-off size check (run 011)
   * - R19
     - At 500 ns into an open gate the servo steps the time 3 us forward,
       where the gate is closed. The look-ahead still holds open states, so
       a 2-segment frame can be selected for about 23 more cycles.
     - serious
     - A load or a step closes the gates and clears every look-ahead stage.
       A frame already started is sent to its end.
     - ``step_gate`` (run ``reset_core,step_gate``)

   * - R20
     - Stream 9 blocks on oversize frames with ``BLOCKED`` at 0. Software
       reads its low word to change the gate number, an oversize frame sets
       ``BLOCKED`` before the write lands, and the write carries bit 31 at 0
       from the stale read, so the faulty stream reaches the switch again.
     - serious
     - ``BLOCKED`` is write-one-to-clear. A register write has bit 31 in
       the table's mask only when its data bit 31 is 1.
     - ``blocking`` (run ``rx_errors,blocking``), ``block_timing``
   * - R21
     - A count update of stream 5 meets the first edge of a core reset. The
       write enable is kept and the word select is reset, so the count is
       written into the low word and the entry is wrong after the reset,
       which the table survives.
     - serious
     - Only the write enable of the table's write port is reset. Release
       1.0 keeps the fault and lists it as open.
     - own check ``own-write-port`` on the synthesized netlist, which fails
       on the 1.0 netlist
   * - R22
     - A 300-byte frame of stream 12 (400 bytes allowed) has its
       ``LENGTH`` turned into 1,324 by a bit error. A block set at the
       header would stop the stream, where 1.0 lost one frame.
     - serious
     - The discard stays at the header. ``BLOCKED`` is set by a write of its
       own only when the frame ends as its header says, goes ahead of a
       waiting register write and is forwarded like a count update.
     - ``blocking`` (early, late and wrong ends, and a frame of the same
       handle on the next flit)
   * - R23
     - Bits 31:30 are undefined after power-up and after scan shift.
     - minor
     - Software writes every entry's low word with bit 31 at 1, and the
       interface specification says so.
     - every bench run initializes all 128 entries so
   * - R24
     - With several writes of one handle in flight, ``BLOCKED`` must come
       from any of them that sets it, and register reads are not forwarded.
     - minor
     - Stated in the interface specification, sections 7.3 and 10.
     - ``block_timing`` (reads swept around edge E + 5)
   * - R25
     - A changed load condition is a clock-gate enable, so the copied cones
       must include gate enables, and the swept gates must be listed in the
       frozen table.
     - minor
     - Specification, section 14.3.
     - the ECO's sign-off run (``frozen``, ``equiv``, ``rtl``)
   * - R26
     - A blocking write pending at a core reset, and the new table read
       bits 30 and 31 as O1 paths.
     - minor
     - Both stated (interface specification, section 10, and the skew
       schedule).
     - ``block_reset_core``, the skew schedule of release 1.1
   * - R27
     - The locked ``cells`` of 96,000 read as a relaxed target.
     - minor
     - None. The requirements give about 48,000 cells as an estimate, the
       size check bounds the synthesized logic cells, and the specification
       derives the corrected size (R18).
     - the sign-off size check of both configurations
   * - R28
     - A register kept in the complement to drop the inverter behind its
       inverted output turns a bare flop-to-flop link into the shape of a
       scan link, which takes a hold cell at FF that is larger than the
       inverter and toggles with the data.
     - major
     - No register is kept in the complement. The inversion folds into the
       gate that reads it in synthesis (``OAI22xp5`` data multiplexers on
       the inverted outputs), which leaves every link as it was.
     - hold cells by path class on both layouts (``make measure-hold``,
       runs 020, 022 and 025)
   * - R29
     - Clock gates that the full-load workload keeps open look useless, and
       removing them raises the power at idle and partial load.
     - major
     - No clock gate is removed. Power is judged at full, partial and idle
       load with the same script on both releases. Synthesis adds inferred
       gates (run 023), and none of the 386 instantiated ones goes.
     - ``make measure-power-idle`` and ``measure-power-partial`` on both
       layouts (runs 020, 022 and 025)
   * - R30
     - An RTL change cannot get a better test from the locked bench, and
       ``equiv`` proves nothing of 1.2 against 1.1.
     - major
     - The RTL is the folded 1.1 RTL, unchanged. The recovery is in
       synthesis and layout only.
     - the mutants check of the release run; no proof of 1.2 against 1.1
       is needed while ``rtl/`` equals the folded 1.1 sources
   * - R31
     - A die that keeps the 1.1 models balances its four bridges wrongly,
       since the clock pin, the port registers and the tree move.
     - major
     - Release 1.2 is handed off as a complete new view set, and the
       integration notes give the change of insertion delay and port
       timing against 1.1.
     - ``make check-handoff`` on 1.2 and the table of changes in the
       integration notes (runs 022 and 025)
   * - R32
     - The baseline layout and the write-port check's failing input leave
       main with the ECO flow, and a check that can't run fails.
     - minor
     - The 1.1 layout is rebuilt from its commit in a worktree of its own,
       and the write-port failing input is a copy of the current filter
       with the word-select reset put back (``make write-port-case``).
     - run 020 (same DEF checksums as run 019), ``own-write-port-tests``
       in CI
   * - R33
     - An 8% cut of cell area shrinks the core by under 2% a side, which
       does not shorten the tree by much.
     - minor
     - The insertion goal of 335 ps comes from how the tree is built: SLVT
       clock gates, an SLVT trunk and LVT ``BUFx8`` leaves in clusters of
       up to 40 sinks (specification, section 15.3).
     - the insertion figures of the release run (``own-targets``)
   * - R34
     - Chains ordered by clock arrival can only be stitched after the tree.
     - minor
     - The chains are not reordered in release 1.2. They stay stitched by
       location and clock gate after global placement. On the tree stage's
       database a reorder by clock arrival reaches at most the 350 delay
       cells of the first hold repair; the larger share came from padding
       by the later repairs, which the ECO no longer adds (run 023).
     - the scan shift simulation of every chain on the final layout; the
       model of run 023, section 2
   * - R35
     - An ungated spare flop costs about 0.5 uW at every load, so the 136
       flops of the 0.8% area floor would take 0.86% of the 8.28 mW idle
       figure, and a gate beside each group clocks every cycle itself.
     - major
     - The clk_core spare flops hang below four spare clock gates at the
       middle height of the core, with the scan enable as test enable. The
       plan tied the enable low, which stopped the clock for the timer in
       every mode and left 22 chain links untimed in func and 24 in scan
       shift (early sign-off run of the first 1.3 placement), so the enable
       is the core reset, high during reset, and the flops hold still in
       functional mode. The twelve strip spare flops stay on clk_reg and
       clk_tod, about 1 uW together, since a strip gate left clk_tod at
       89 ps of skew (specification, section 16.3).
     - spare power at full load, partial load and idle in the release run
       (``own-spare-power``, at most 40 uW each)
   * - R36
     - A clk_core spare flop in the west strip would land on a clk_reg
       chain, which the floorplan check rejects and which races across
       asynchronous clocks in shift.
     - major
     - Spare flops in the west strip take clk_reg or clk_tod, one of each
       in every strip group, and the chain stitching puts each flop on a
       chain of its own clock.
     - the floorplan check and the scan shift simulation of every chain
       with the spares in; ``own-spares`` (spare flop clocks and chains)
   * - R37
     - The 1.2 congestion map belongs to another floorplan: the east strip
       moves to the pair channels and the centre cluster moves east, so
       1.2's hot gcells beside the egress stack fall elsewhere.
     - major
     - The map comes from the 1.3 placement itself, legalized and routed
       without spares (stage ``spare_congestion``). No group stands on a
       gcell used beyond 90% or within 12 um of the egress stack's pin
       edge, and global route with the spares must end with no edge over
       capacity.
     - the global-route overflow of the 1.3 placement without spares and
       with them, in the release run
   * - R38
     - An outline derived from a netlist that holds spares is circular, and
       equal pairs move the centre cluster about 10 um east of the clk_core
       pin.
     - minor
     - The outline is derived from the netlist and a planned spare area,
       the utilization is read again on the database with the spares in,
       and the south control pins lie over the centre channel of the
       cluster (specification, sections 16.1 and 16.2).
     - ``own-targets`` (starting utilization before and after the spares)
       and the floorplan check of the release run

2 Status
========

A row is closed when its test or run passes, and each pass is recorded in
runs/. Every bench run named above passes at the RTL freeze (runs/007) and
in the full sign-off run of run 009. R12 is covered by runs 001 and 002,
which derive the outline from the first synthesis at 52.1% starting
utilization. R13 passed the sign-off grid and IR-drop checks on the routed
layout of run 009 (drop 1.45% on VDD, 1.24% on VSS). R14 measured 2.82% of
standard-cell area in hold-fix buffers at FF on the routed layout of
run 009, after its ECO stage repaired hold to 15 ps, against the 10% limit, then
3.60% on the clock-gated layout of run 012 and 3.23% on that of run 015.

R15 to R19 rest on the clock-gated RTL. The reset runs, ``schedule`` and
``step_gate`` pass in the bench (run 010) and in the sign-off benches of
runs 012 to 015, and the four-state simulation of the RTL and of the gated
netlist passed in each. Run 013 is the first full sign-off pass on the gated
layout, and run 015 the release run on the RTL with the transmit latency
change. R16's walker loop keeps +102.8 ps at SS after the tree and +105.3 ps
on the routed layout (run 015; +80.6 and +120.8 ps in run 012). R17's
offsets landed at -75.4 and -45.3 ps (O1) and -47.7 and -24.8 ps (O2) at SS
and FF in run 015, and the target's failing-input test fails as it should.
R18 rests on the gated synthesis of run 010 (76,445 cells) and the sign-off
size check of runs 012 to 015 (76,719 cells synthesized in run 015).

R20 to R27 rest on the release 1.1 patch. The bench tests named in their
rows pass on the patched RTL in the ECO's sign-offs of run 018 and of
run 019, the release 1.1 run, and the blocking tests fail on the 1.0 RTL.
R21's own check passes on the patched synthesis and fails on the 1.0 one.
R25 passed the ECO's ``frozen``, ``equiv`` and ``rtl`` checks in runs 018
and 019, and R27 its size check (76,588 logic cells against the locked
96,000). R26's O1 paths are in the skew
schedule, section 4.

R28 to R34 rest on the release 1.2 layout of run 025, compared with release
1.1 rebuilt in run 020. No register is kept in the complement and no clock
gate is removed, and the hold cells by path class of both layouts are in
run 025, section 4: 5,603 cells against 7,987, with 874 on scan links,
3,335 on port inputs and 1,393 on flop-to-flop links (R28). Logic power at
idle and partial load is under release 1.1's (R29; run 025, section 4).
The RTL is the folded 1.1 RTL, and the mutants check of run 025 gives the
survivors of section 3 of that run (R30). The 1.2 hand-off views passed
their check in run 025's clone, and the integration notes give the changes
against 1.1 (R31). The baseline rebuild matched run 019's checksums, and
the write-port tests passed on the new failing input in the CI rehearsals
(R32). Insertion at SS is 281.8 ps against the goal of 335 ps (R33). The
chains were not reordered, and the scan shift simulation of run 025 covers
every chain of the final layout (R34).

R35 to R38 rest on the release 1.3 layout of run 028. The spare cells draw
about 5 uW at full, partial and idle load against 40 uW, with the clk_core
spare flops below four gates enabled by the core reset (R35). The strip's
spare flops are on clk_reg and clk_tod, and the floorplan check and the
scan shift simulation of all 20 chains with the 228 spare flops in passed
(R36). The routes with spares ended at 0 gcell edges over capacity, and a
count on the final DEF of run 027 found no group within 12 um of the
egress stack's pin edge (R37). The starting utilization is 51.4% before the
spares and 51.8% with them, and the south controls lie over the centre
channel (R38). Keeping the east strip, which the plan allowed on the
evidence of a placement trial, took the logic power at full load from
1.8% to 0.85% above release 1.2 (runs 027 and 028).
