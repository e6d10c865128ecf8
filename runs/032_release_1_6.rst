.. ===========================================================================
.. 032_release_1_6.rst    Release 1.6 run: latency after removed frames
.. ===========================================================================

=====================================================
Run 032: release 1.6 run, latency after removed frames
=====================================================

1 Repair and its tests
======================

Release 1.5 left the 8-cycle transmit latency open after backlogs with
removed frames: ``pad_tail_random`` failed in 11 of its 30 runs of
``bench-queue-counts``. The classification of run 031 and traces of a first
repair showed two causes of row reads that cost the reader an edge which
nothing gave back:

- a row whose first half holds the tail of a whole frame and whose second
  half is the first segment of a removed frame (a pad), when the queue's one
  kept tail was taken;
- the tail row of a queue's last frame when that frame starts from its
  residue, since the tail copy served only frames that start a row. The
  packing of release 1.6 made this case more frequent, and at eight queues
  a drain with one such frame per queue ends beyond the reader's lead.

The rollback of a malformed frame that started in a second half now goes
back to that half while the queue's last whole frame is unselected: the
tail returns to the staging register from a 512-bit copy taken at the
malformed frame's first segment, and the next frame completes the row. A
rewound row whose old copy still waits in the write queue takes the new
second half in place, and the last segment of a malformed frame is not
stored, which a first version without these two rules showed to be needed
(the write queue's room assertion fired in 3 of 40 seeds at four queues). A
frame that starts from its residue and ends in a staged tail now takes the
tail copy, its residue stays its own until its job takes it, and its tail's
pair is captured from the edge that pushes that residue on (specification,
sections 4.2 to 4.6 and 19).

The tests below were run on a bench of the release 1.5 RTL (``13e55b9``)
with the new testbench and on the release 1.6 RTL (``ca8193e``).

=====================  ===================================  ===================================
Test                   Release 1.5 RTL                      Release 1.6 RTL
=====================  ===================================  ===================================
``pad_tail_random``    FAIL in 5 of 6 seeds at four queues  PASS, seeds 1 to 40 at 4 to 8 queues
                       and 2 of 6 at eight (9 cycles);      (200 runs)
                       11 of 30 in run 031
``chain_tail``         FAIL at eight queues, seed 1 (three  PASS, seeds 1 to 40 at 4 to 8 queues
                       frames at 9 cycles); PASS at four    (200 runs)
``pad_clash``          PASS                                 PASS; FAIL with tail keeping disabled
                                                            (``pad_clash_q0``, frames at 9 cycles)
=====================  ===================================  ===================================

``pad_clash`` is ``pad_keep`` with each removed frame cut after its first
segment by a frame of the next queue that starts a row, the one case in
which a rollback of an unselected frame's queue still leaves a pad. It
exercises the kept tails, which the rewind otherwise leaves idle in the
bench, and it fails when they are disabled.

The first layout of the repaired RTL (``a71bd0e``) stopped in the clock
tree stage: clk_core's skew was 83.6 ps against 80 ps. The 512 saved-tail
flops had a hold path inside their data select, so synthesis gave them an
enable behind their slice gates and inferred 96 second-level gates of five
or six flops, whose subtrees spread the arrivals from 243.5 to 327.1 ps.
``ca8193e`` loads the copy from the staging register alone and only when
it is not the row's first half at the same edge; the tree of the release
layout then had a skew of 51.7 ps at the stage.

Two tests were tried and left out of the bench, since neither failed on
the release 1.5 RTL: a backlog drained while the highest queue gets
3-segment frames, each followed by a removed 10-segment frame that arrives
after the frame's selection, and the same with spaced 4-segment frames that
start from their residue. The first of them also failed its credit and
counter checks on both RTLs, because its second script was written while
the testbench's switch still stood in the first one; its latency check
passed on both. No bench traffic was found that shows the pad left after a
selected frame (section 5).

Further runs on ``ca8193e`` after the release run passed: every test of
``bench-queue-counts`` with seeds 6 to 25 at four and at eight queues (320
runs), and the bench groups with the transmit, error and filter tests
with seeds 2 to 6 (20 runs).

2 Runs
======

The release run, ``make signoff PNR_THREADS=4 THREADS=4
SIGNOFF_ARGS=--record``, started at 11:32 in a fresh clone of ``ca8193e``
with an empty ``build/`` and the locked files beside it. The flow reached
GDS at 11:55, and the sign-off ended at 13:14. At the same time ``make
spare-baseline`` laid the same netlist out without spares in a second
clone. It measured 16,176.6 um2, so ``3182607`` sets the spare check's
cell-area limit to 16,338.4 um2, and the release clone was moved forward to
it while its sign-off ran, before its own checks started. That commit
changes the spare check's limit and documents only.

The ECO stage resized two clock drivers for pin slew and repaired hold:

::

    Before: setup 29.4 ps, hold 4.4 ps, 0 electrical violations, 32 clock
    pins over 55.0 ps at TT
    ECO: 10 cells new or resized (2 clock drivers for pin slew or offset),
    0 removed, 40 nets routed again, 0 router markers
    After: setup 29.4 ps, hold 10.0 ps, 0 electrical violations, 0 clock
    pins over 55.0 ps at TT (worst 40.7 ps of 26937 pins)

3 Sign-off
==========

The sign-off ended as below (excerpt of the run's log).

::

    PASS  crossings    10 of 10 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 327 s
    PASS  slack        45 of 45 items passed, 698 s
    PASS  bench        17 of 17 items passed, 1306 s
    PASS  coverage     3 of 3 items passed, 2026 s
    PASS  power        5 of 5 items passed, 2120 s
    PASS  clocks       22 of 22 items passed, 3997 s
    PASS  gatesim      24 of 24 items passed, 4098 s
    PASS  drc          3 of 3 items passed, 4464 s
    PASS  mutants      2 of 2 items passed, 4731 s
          note: survivor 3 (all): rtl/time_servo.sv:145: '!rst_n' stuck at 0
          note: survivor 9 (all): rtl/tod_port.sv:72: '!tod_rst_n' stuck at 1
          note: survivor 21 (all): rtl/queue_ctrl.sv:512: bit 0 of a constant
          inverted in 'if (!rst_n) begin'
          note: survivor 94 (control): rtl/hold_buffer.sv:447:
          'res_clear_queue == 3'(q)' inverted
          note: survivor 107 (control): rtl/gate_scheduler.sv:218:
          u_transmit_path.u_gate_scheduler.waiting[0] stuck at 0
    FAIL  goals        9 of 10 items passed, 0 s
          fail logic_power_mw: 18.024 (at most 17.82)
    SIGNOFF FAIL harmonium_tsb (not signed off): 27 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The survivors are those of run 031 (107 is its 108, the ``waiting[0]``
mutant). The logic power goal is missed by 0.20 mW, and the goal stands in
``signoff/pending`` after this one attempt (section 4).

The own checks ended with 11 of 12 passing:

::

    own-targets           PASS     insertion 282.4 ps SS, 194.1 ps FF;
                                   skew 50.5 / 47.9 ps; O1 worst -80.4 /
                                   -51.2 ps; O2 worst -57.7 / -38.8 ps
    own-targets-tests     FAIL     test_one_offset_pin_off_plan[O2]
    own-spares            PASS     cell-area: 16,183.5 um2 of standard cells
                                   with the spares aside, limit 16,338.4 um2
    bench-queue-counts    PASS
    Own checks ended with 11 passed, 1 failed, 0 not run and 0 open

The failing test moves one O2 pin from its tap onto the first clk_core net
named as a leaf in the DEF, where the target check must then fail. In this
layout that net drives leaf buffers and O1 taps, and its arrival put the
pin 3 to 4 ps from its plan, so the check passed the broken layout. The
test of ``6400fd9`` takes the first leaf net whose sinks are all flop clock
pins. The clone was moved forward to it, and ``make own-targets-tests`` on
the same layout passed (15 passed).

The power runs of the partial and idle loads and the spare power check
followed:

::

    logic (power - macros) 9.099 mW      (idle)
    logic (power - macros) 12.010 mW     (partial)
    PASS full: 1714 spare cells draw 5.40 uW, limit 40 uW
    PASS idle: 1714 spare cells draw 5.78 uW, limit 40 uW
    PASS partial: 1714 spare cells draw 5.79 uW, limit 40 uW

The logic power reads 12.01 mW at partial load and 9.10 mW at idle, 0.37
and 0.26 mW above run 031 and above the 1.3 targets of 11.14 and 8.36 mW,
so both stay in ``signoff/pending``. The clock tree draws 4.91 and 4.42 mW
of them.

Hand-off views were built and checked in the clone (``make handoff``): 25
checks, 0 failed, models within 0.85 ps of the block.

4 Figures
=========

The main figures against run 031 are listed below.

=====================================  ====================  ====================
Figure                                 Run 031 (1.5)         Run 032 (1.6)
=====================================  ====================  ====================
Cells, synthesized / placed            81,248 / 100,560      83,227 / 101,880
Flops (synthesis)                      26,160                26,696
Standard-cell area                     16,116.9 um2          16,382.4 um2
Cell area, spares aside                15,932.0 um2          16,183.5 um2
Spare groups, area                     106, 185.0 um2        114, 198.8 um2
Setup func, SS / TT / FF (ps)          +38.1 / +220.5 /      +42.5 / +230.5 /
                                       +284.4                +296.6
Hold, SS / TT / FF (ps)                +35.6 / +19.4 /       +27.3 / +16.6 /
                                       +9.4                  +9.4
clk_core insertion, SS / FF (ps)       307.2 / 205.8         282.4 / 194.1
clk_core skew, SS / FF (ps)            63.0 / 44.3           50.5 / 47.9
O1 worst pin, SS / FF (ps)             -82.8 / -56.2         -80.4 / -51.2
O2 worst pin, SS / FF (ps)             -58.0 / -39.4         -57.7 / -38.8
Port skew (ps)                         29.7                  20.3
IR drop, VDD / VSS                     1.33% / 1.25%         1.33% / 1.25%
Logic power, full load (mW)            17.55                 18.02
Logic power, partial / idle (mW)       11.64 / 8.84          12.01 / 9.10
Spare power, full / partial / idle     5.32 / 5.68 / 5.67    5.40 / 5.79 / 5.78
Mutants, all / control                 27 of 30, 18 of 20    27 of 30, 18 of 20
=====================================  ====================  ====================

The repair adds 1,979 synthesized cells and 536 flops: the 512-bit saved
tail, the select ahead of the staging registers and of the row's first
half, and the write queue's in-place second half. The logic power at full
load rose by 0.47 mW. A comparison of the sign-off's instance power of both
runs puts 0.33 mW on the clock tree and 0.17 mW on the logic. Of the tree's
share, 0.30 mW lies in the clk_core leaf buffers that drive clock gates:
the tree builder made 64 of them (SLVT BUFx16f, 1.58 mW) against 40 in run
031 (1.29 mW), each with fewer gates. The saved tail with its 8 slice gates
and 58 leaf buffers draws 0.06 mW. Smaller drivers for the gate-driving
leaves, whose loads of about seven clock-gate pins a BUFx8 already drives
for twenty flops elsewhere in the tree, are the lead for the next attempt.
A power run of the sign-off workload on a copy of the layout folder whose
DEF and netlist gave those 64 leaves BUFx8 cells stopped in the power
group's own extraction, at the routes of the changed cells (``STA-1670``,
a syntax error in the extracted SPEF), so the saving is not measured. The
same run on an unchanged copy gave 89.152 mW, as the sign-off did. A
measure needs the swap as an ECO stage that routes the changed nets
again.

A trial of that ECO on a copy of the release layout, with the patch
``runs/032_gate_leaf_trial.patch`` applied to ``flow/eco.tcl`` in a scratch
clone, gave the 33 clk_core leaves that drive clock gates alone a BUFx8 in
LVT. Setup fell from 29.4 to 14.5 ps and hold to 0.2 ps in the stage, and
the stage stopped with 30 offset pins outside their windows (the stream
table's write clock at -94.0 ps against -70 ps at SS): the gated flops,
nine in ten, came later while the offset taps stayed where the tree stage
had tuned them. The choice of those leaves therefore belongs in the tree
stage, ahead of the offset tuning, and its power saving was not measured.

5 Misses, not run or unchecked
==============================

- The logic power at full load misses its goal, so the run is ``SIGNOFF
  FAIL`` and release 1.6 is not signed off.
- A pad remains when the frame ahead of the removed one was selected before
  the removal, or when a first segment of another queue starts a row in the
  cycle of the removal. Pads of the first kind are never kept, so each costs
  the reader an edge when its row is read. By reasoning, a link kept busy
  across more such pads than the reader's lead would send an uncontended
  frame one cycle late; the two tests of section 1 that aimed at it did not
  show a late frame, and no test shows one.
- The row write queue's bound (specification, section 13.3) was not derived
  again for rewound rows. The room assertion held in every bench run of
  this record, 400 runs of ``pad_tail_random`` and ``chain_tail`` included.
- Mutant 94 survives with no test that catches it, as in run 031.
- Logic power at partial load and idle stays above the 1.3 targets
  (``signoff/pending``).
- The drc check judges 113 of 564 windows. The layout without spares went
  on past a global-route overflow, as its stage allows.
