.. ===========================================================================
.. 034_release_1_7.rst    Release 1.7 run: rollbacks without pads
.. ===========================================================================

================================================
Run 034: release 1.7 run, rollbacks without pads
================================================

1 Repair and its tests
======================

Release 1.6 still left a pad when a malformed frame whose first segment
completed its queue's tail row was removed after the frame ahead had been
selected, or in the cycle in which another queue's first segment loaded its
staging register. Each such pad row cost the reader one edge that nothing
gave back, and on a busy link an uncontended frame then started at E + 9.
Three new tests show it on the release 1.6 RTL (``ab28c72``) at four and at
eight queues:

======================  ==========================================  ======================================
Test                    Release 1.6 RTL                             Release 1.7 RTL (``cb447fc``)
======================  ==========================================  ======================================
``pad_selected``        FAIL, 23 frames at E + 9 at four queues,    PASS, seeds 1 to 40 at 4 to 8 queues
                        20 errors at eight
``pad_clash_rows``      FAIL, 10 frames at E + 9 and 10 idle flits  PASS, seeds 1 to 40 at 4 to 8 queues
                        at four queues, 18 errors at eight
``pad_removed_random``  FAIL in 12 of seeds 1 to 20 at four         PASS at 4 to 6 queues, seeds 1 to 40;
                        queues (one more stopped on an assertion)   FAIL at seven queues seeds 1 and 3 and
                        and 14 of 20 at eight                       at eight queues seed 31 (section 5)
======================  ==========================================  ======================================

Every rollback of a frame that started in a second half now goes back to
that half. The tail returns to the staging register from the saved copy,
and when another queue's first segment owns the staging input in that cycle
the restore waits for the next edge without a first-half store, the saved
copy standing in for the staging register meanwhile. With no pads left, the
pad flag of the length FIFOs, the pad skips, the lone pads and the tails
kept for pad rows are removed (specification, sections 4.2 to 4.6 and 20).

The bench then showed three further faults, each mended in the same change:

- The row write queue overflowed (``pad_tail_random`` seed 1 at four
  queues): a rollback behind a frame already read lets the next frame
  complete the row again, so every such removal added a row write. A
  rollback over a residue that the frame ahead has read, or has on its way
  from a read, now takes that residue back and captures the next frame's
  first segment, and that row is not written again.
- Frame data was lost (``pad_tail_random`` seed 11): a capture at the edge
  of the first read of a frame that starts from its residue overwrote that
  residue before it left. When the rollback's refill of the row falls at
  that read, the read takes the row from its write-queue slot instead.
- A frame ahead that left with a staged tail, whose pair was stored before
  its commit and lost, made the next good frame read its row again after
  the rollback. The rollback arms the capture again, and only once the
  frame's own residue has been pushed (``pad_removed_random`` seed 2 lost
  data while the arming also covered the edges between its job's start
  and the push).

Of 2,200 runs of the transmit tests of ``bench-queue-counts`` at four to
eight queues with seeds 1 to 40 on the RTL of ``cb447fc`` (in a build with
trace prints under a define), 2,197 passed. The three
that fail are ``pad_removed_random`` at seven queues (seeds 1 and 3) and at
eight (seed 31). There, odd frames of five or more queues that each wait
for their queue's next frame leave the reader five edges behind the flits
already committed, one more than the first flit of an uncontended frame
allows. A trial with a reader bank of 8 edges instead of 6 at more than
four queues failed the same three runs, since the reader is behind rather
than held back, and was not kept.

The mutation check of the release bench left mutant 106 (``tail_last``
held low, so the rearm never fires) alive. A test written for it reached
the rearm in scripted and random traffic (about 2,000 cases, and seeds 1 to
40 on the mutated build) without a port difference at four queues, where
the reader's delay stays within the four edges that the first flit allows.
No test was added, and the mutant is listed.

2 Runs
======

The release run, ``make signoff PNR_THREADS=4 THREADS=4
SIGNOFF_ARGS=--record``, started at 18:01 in a fresh clone of ``32d223c``
with an empty ``build/`` and the locked files beside it. Synthesis took 30
s and the flow reached GDS at 18:14. The first sign-off was stopped after
ten minutes, because its bench would have failed on figure names with
spaces that the random pad tests printed (``FIGURE pad_removed_random batch
0_latency_cycles 8``, which an RTL-only sign-off had shown). The clone was
moved forward to ``5c81cff``, which changes those names alone, and ``make
signoff`` started again at 18:28 in the same folder; it redid no layout
stage. At the same time ``make spare-baseline`` laid the same netlist out
without spares in a second clone. It measured 16,088.0 um2, so ``ff9ec9a``
sets the spare check's cell-area limit to 16,248.9 um2, and the release
clone was moved forward to it while its sign-off ran, before its own checks.

That sign-off ended at 19:39 with every group passing but ``goals``, whose
only failure was the pending row of the logic-power goal, which the layout
now meets. ``c0b2b9f`` removes the row; the clone was moved forward to it
and the whole sign-off ran again on the same layout, into a folder of its
own (``build/signoff_b``), while the own checks of the first ran.

The ECO stage added and resized a few cells:

::

    ECO: 8 cells added, 4 resized, 0 removed (hold cells 11, slew 1)
    final: setup SS 22.9 ps, hold FF 8.3 ps, 0 router markers
    Hold cells 6687, 453.4 um2, 2.8% of the standard-cell area

3 Sign-off
==========

The first sign-off on the release layout ended as below (excerpt of the
run's log).

::

    PASS  slack        45 of 45 items passed, 474 s
    PASS  equiv        6 of 6 items passed, 733 s
    PASS  power        5 of 5 items passed, 950 s
    PASS  coverage     3 of 3 items passed, 1517 s
    PASS  bench        17 of 17 items passed, 1892 s
    PASS  clocks       22 of 22 items passed, 3274 s
    PASS  gatesim      24 of 24 items passed, 3618 s
    PASS  drc          3 of 3 items passed, 4024 s
    PASS  mutants      2 of 2 items passed, 4243 s
          note: survivor 3 (all): rtl/time_servo.sv:145: '!rst_n' stuck at 0
          note: survivor 9 (all): rtl/tod_port.sv:72: '!tod_rst_n' stuck at 1
          note: survivor 21 (all): rtl/queue_ctrl.sv:420: bit 0 of a constant
          inverted in 'if (!rst_n) begin'
          note: survivor 104 (control): rtl/gate_scheduler.sv:209:
          u_transmit_path.u_gate_scheduler.waiting[0] stuck at 0
          note: survivor 106 (control): rtl/queue_ctrl.sv:256: '!head_valid[q]'
          stuck at 0, in the logic of u_transmit_path.u_hold_buffer.tail_last
    FAIL  goals        10 of 11 items passed, 0 s
          fail pending/logic_power_mw: nothing fails under the pending row
          harmonium_tsb:goals:logic_power_mw: remove the row
    SIGNOFF FAIL harmonium_tsb (not signed off): 27 passed; failed: goals

The logic power at full load reads 17.76 mW against the goal of 17.82 mW
(18.02 mW in run 032), so the goal's pending row was removed and the whole
sign-off ran again on the same layout:

::

    PASS  equiv        6 of 6 items passed, 402 s
    PASS  slack        45 of 45 items passed, 865 s
    PASS  coverage     3 of 3 items passed, 887 s
    PASS  bench        17 of 17 items passed, 1802 s
    PASS  clocks       22 of 22 items passed, 3721 s
    PASS  gatesim      24 of 24 items passed, 3765 s
    PASS  drc          3 of 3 items passed, 4113 s
    PASS  mutants      2 of 2 items passed, 4319 s
          (the same five survivors)
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS harmonium_tsb: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every figure of its report equals that of the first sign-off apart from the
bench's simulation time. The figures of ``runs/signoff.csv`` come from it.

The own checks ended with 9 of 12 passing:

::

    own-targets           PASS     insertion 304.7 ps SS, 192.7 ps FF;
                                   skew 65.6 / 44.6 ps; O1 worst -81.9 /
                                   -52.0 ps; O2 worst -42.6 / -22.7 ps
    own-spares            FAIL     cell-area: 16,304.0 um2 of standard cells
                                   with the spares aside, limit 16,248.9 um2
    own-spares-tests      FAIL     exit 2
    bench-queues8         PASS
    bench-queue-counts    FAIL     exit 2
    Own checks ended with 9 passed, 3 failed, 0 not run and 0 open

``own-spares`` passes every item but the cell area (110 groups, share
1.16%, reach 28.6 um, flop reach 26.8 um). The layout has 2,012 more hold
cells than the same netlist laid out without spares (132.8 um2), 1,039 more
threshold swaps (97.5 um2) and 70 um2 more clock tree. Its global route
stage started at -29.3 ps of hold at FF (TNS -7,930 ps, worst at the scan
input of a flit FIFO flop) and repaired 770 endpoints with 4,040 hold
buffers, against -8.9 ps (TNS -127 ps), 470 endpoints and 2,298 buffers in
the layout without spares. The cause of the larger hold debt after the
tree stage was not found in this run. Its tests fail with it, since each starts from the real
layout, which must pass. ``bench-queue-counts`` fails on
``pad_removed_random`` at seven queues with seeds 1 and 3 (section 5). All
three are in ``signoff/pending``.

The power runs of the partial and idle loads and the spare power check
followed:

::

    logic (power - macros) 8.715 mW      (idle)
    logic (power - macros) 11.670 mW     (partial)
    PASS full: 1654 spare cells draw 5.46 uW, limit 40 uW
    PASS idle: 1654 spare cells draw 5.83 uW, limit 40 uW
    PASS partial: 1654 spare cells draw 5.84 uW, limit 40 uW

The logic power reads 11.67 mW at partial load and 8.72 mW at idle, 0.34
and 0.38 mW below run 032 but still above the 1.3 targets of 11.14 and
8.36 mW, so both stay in ``signoff/pending``. The clock tree draws 4.60 and
4.09 mW of them.

Hand-off views were built and checked in the clone (``make
check-handoff``): 25 checks, 0 failed. Port timing against release 1.6 is
in integration notes, section 14.2.

4 Figures
=========

The main figures against run 032 are listed below.

=====================================  ====================  ====================
Figure                                 Run 032 (1.6)         Run 034 (1.7)
=====================================  ====================  ====================
Cells, synthesized / placed            83,227 / 101,880      83,353 / 103,700
Flops (synthesis)                      26,696                26,421
Standard-cell area                     16,382.4 um2          16,495.9 um2
Cell area, spares aside                16,183.5 um2          16,304.0 um2
Spare groups, area                     114, 198.8 um2        110, 191.9 um2
Setup func, SS / TT / FF (ps)          +42.5 / +230.5 /      +29.8 / +256.9 /
                                       +296.6                +314.1
Hold, SS / TT / FF (ps)                +27.3 / +16.6 /       +29.8 / +16.2 /
                                       +9.4                  +8.2
clk_core insertion, SS / FF (ps)       282.4 / 194.1         304.7 / 192.7
clk_core skew, SS / FF (ps)            50.5 / 47.9           65.6 / 44.6
O1 worst pin, SS / FF (ps)             -80.4 / -51.2         -81.9 / -52.0
O2 worst pin, SS / FF (ps)             -57.7 / -38.8         -42.6 / -22.7
Port skew (ps)                         20.3                  26.5
IR drop, VDD / VSS                     1.33% / 1.25%         1.33% / 1.25%
Power, workload (mW)                   89.15                 88.87
Logic power, full load (mW)            18.02                 17.76
Logic power, partial / idle (mW)       12.01 / 9.10          11.67 / 8.72
Spare power, full / partial / idle     5.40 / 5.79 / 5.78    5.46 / 5.84 / 5.83
Mutants, all / control                 27 of 30, 18 of 20    27 of 30, 18 of 20
=====================================  ====================  ====================

The repair removes 275 flops (the pad flags of the length FIFOs and the
kept-tail state) and adds the residue rows, the rollback's waiting restore
and the stage-data select. The logic power at full load fell by 0.26 mW,
from the lighter gate-driving leaves of the tree stage (trial run 033 gave
17.80 mW on the 1.6 netlist) and from the residues that no longer take
every first-half tail.

5 Misses, not run or unchecked
==============================

- ``pad_removed_random`` sends one uncontended frame late at seven queues
  with seeds 1 and 3 and at eight with seed 31, of seeds 1 to 40 (3 of
  1,760 runs at five to eight queues). At those points five or more queues
  each owe a half row until their next frame is read, and the reader runs
  five edges behind the committed flits, one more than the first flit
  allows. No repair was tried beyond the reader bank (section 1); the
  README, specification 4.6 and interface specification 6.4 state it.
- ``own-spares`` misses its cell-area limit by 55.1 um2 (0.34%), from the
  hold repair of the release layout (section 3).
- Mutant 106 has no test that catches it; 104, 3, 9 and 21 as before.
- The row write queue's bound (specification, section 13.3) was not derived
  again for the rows that a rollback completes again. The room assertion
  held in every bench run of this record, 2,200 runs at four to eight
  queues included.
- Logic power at partial load and idle stays above the 1.3 targets
  (``signoff/pending``).
- The drc check judges 113 of 564 windows.
