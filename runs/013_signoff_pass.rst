.. ===========================================================================
.. 013_signoff_pass.rst    Full sign-off of the gated layout, passed
.. ===========================================================================

=============================================
Run 013: sign-off of the gated layout, passed
=============================================

1 Purpose
=========

This run repeats run 012 on commit 6275b94, which holds the bench fix of
commit 98c1a1b (``reg_rdata`` and ``reg_err`` are judged while ``reg_ack``
is low only after the register domain's reset has acted). It is ``make
signoff PNR_THREADS=8 THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
with an empty ``build/``, on a newly provisioned machine, started at 14:05.
Synthesis and the layout took about 27 minutes and the sign-off run
(``-j 4``) 95 minutes. The RTL, the constraints and the flow are those of
run 012.

2 Layout
========

The layout is the same as that of run 012. Every stage report gave the same
figures, among them those below.

==========================  ==================================================
Stage                       Result
==========================  ==================================================
Clock tree (SS estimate)    clk_core mean 322.5 ps, latest 345.0 ps, skew
                            39.2 ps; O1 -69.8 ps, O2 -49.6 ps
Global route                0 gcell edges over by the stage's count at first,
                            3 after repair
Detailed route              0 markers
ECO                         2,076 cells new or resized, 8,699 nets routed
                            again, 0 markers; setup SS +47.2 ps
ECO check                   passed through unchanged, 95,058 cells
==========================  ==================================================

3 Sign-off
==========

The sign-off run (``build/signoff/harmonium_tsb`` of the clone) ended::

    SIGNOFF PASS harmonium_tsb: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

Gatesim, which failed in run 012, passed all 24 runs from random starts::

    PASS  gatesim      24 of 24 items passed, 4069 s
    PASS  bench        17 of 17 items passed, 2258 s
    PASS  drc          3 of 3 items passed, 5332 s
            note: the deck ran on 116 of the die's 576 windows; --seed draws others
            note: 97229 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5685 s

Its figures, from ``report.json``, are those of run 012, as the table shows.

==================================  ===========================================
Figure                              Result
==================================  ===========================================
Setup, func                         SS +55.7 ps, TT +227.9 ps, FF +292.0 ps
Setup, scan_shift                   SS +90.7 ps, TT +235.0 ps, FF +312.6 ps
Hold, both modes                    SS +42.4 ps, TT +24.8 ps, FF +14.3 ps
Clock-pin slew at TT                41.4 ps (limit 60)
Static IR drop                      1.48% VDD (limit 3%)
Power, workload at TT               104.9 mW
DRC                                 0 markers on 116 of 576 windows
Coverage                            99.4% of lines, 98.6% of branches
Mutants                             27 of 30 (90%), 18 of 20 in control
Cells                               95,074 placed, 76,445 synthesized, 76,205
                                    logic cells by the size check
Die                                 470.88 x 117.72 um, 55,432.0 um2
==================================  ===========================================

``runs/signoff.csv`` was written again by ``--record`` with the same content.

4 Own checks
============

The own checks after the sign-off run stopped at once, because the new
machine had no pytest (``No module named pytest``). CI installs it in
``.ci/run``. It was installed and the same three targets were run again in
the clone on the same build (``make own-scan own-fourstate`` and ``make
own-targets`` on ``final.odb`` and ``final.spef``). All passed.

==================================  =============  =============  ==========
Target                              SS             FF             Limit
==================================  =============  =============  ==========
clk_core insertion, plain flops     334.3 ps       197.4 ps       350 ps
clk_core skew                       48.7 ps        27.9 ps        80 ps
O1 (plan -70 / -41 ps)              -74.7 ps       -43.9 ps       +-20 ps
O2 (plan -50 / -29 ps)              -45.6 ps       -27.8 ps       +-20 ps
Hold-fix buffers at FF              3.60% of cell area            under 10%
SLVT                                7.7% of 95,074 cells          25%
Start utilization                   52.4%                         52 +- 2%
==================================  =============  =============  ==========

The scan shift simulation passed all 20 chains (``20 passed, 0 failed``),
the four-state simulation of the RTL and the gated netlist knew 15 of 15
control outputs after reset, and the target tests passed (``12 passed``).

5 Hand-off
==========

``make check-handoff THREADS=4`` ran in the same clone after the sign-off.
The check passed (``Hand-off views in build/handoff: 24 checks, 0 failed``)
and its 13 broken-copy tests failed as they should (``13 passed in
496.91s``). Each model was written in a session with one corner loaded. Its
port timing matched the block's own within 1.00 ps at SS, 0.78 ps at TT and
0.54 ps at FF in both modes (limit 3 ps).

6 Routing overflow, fourth attempt
==================================

The 3 gcell edges over capacity lie over the SRAM pillars, where M6 is the
only east-west signal layer. Two trial layouts of this commit were run to
global routing beside the sign-off run.

==================================  ============  ===========  ============
Trial                               Tree latest   First        After
                                    (SS est.)     routes       repair
==================================  ============  ===========  ============
This run (M6 straps 0.288 um)       345.0 ps      0            3
M6 straps 0.160 um                  351.8 ps      0            5
Signal layers M2 to M8              365 ps        not run      not run
==================================  ============  ===========  ============

Narrower M6 straps free about 4 tracks in each 5.4 um strap pitch, but the
changed grid moved the placement, the tree stage missed its 350 ps limit
by 1.8 ps (passed by hand for the trial only), and the routes after the
timing repair ended with 5 edges over. M8 as a signal layer moved the
placement further and the tree missed by 15 ps, so routing was not tried.
Neither change was kept. The overflow stays open (``route-overflow``).

7 Survivors
===========

The survivors are those of run 012 (4, 9, 21, 91 and 102), with the same
reasons for 4, 9, 21 and 91. Mutant 102 inverts the write-pointer compare of
entry 24 of queue 1's length FIFO, which holds the lengths of whole frames
queued behind the head frame. Its gate opens only for write pointers 24 to
30, so the entry then loads on every store at 25 to 30 and never at 24, and
the frame stored at 24 later leaves with another frame's length. No bench
run queues 25 or more frames in queue 1 behind its head, so none reaches
entry 24. The bench test ``length_fifo``, added after this run (commit
b0b3d77), holds six batches of 2- to 4-segment frames of varied length behind
closed gates in every queue, so that every length FIFO wraps at least twice.
It passes on the RTL and fails on a hand-made copy of the mutant in both
simulators (``BENCH FAIL at 1961.500 ns: frame 00100066 segment 1 sop 0
eop 0 empty 0``). The design check allows at most 12 bench runs, so the
test runs after ``reset_reg`` in one entry (``+test=reset_reg,length_fifo``),
where it still fails on the mutant copy.

8 Not done or open
==================

- Global routing ends 3 gcell edges over the adjusted capacity
  (``route-overflow``), after four attempts.
- ``back_to_back_four`` is a listed miss (``latency-four-queues``).
- Mutant 102 had no catching test in this run (see section 7).
- The drc check ran the deck on 116 of 576 windows.
