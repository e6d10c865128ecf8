.. ===========================================================================
.. 015_release.rst    Release 1.0: latency fix, routing without overflow
.. ===========================================================================

==========================================================
Run 015: release 1.0, latency fix and no routing overflow
==========================================================

1 Purpose
=========

Run 014 passed the sign-off with two rows open: the transmit latency of four
row-starting frames in a row (``latency-four-queues``) and 3 gcell edges over
capacity after global routing (``route-overflow``). This run closes both and
is the release run. It is ``make signoff PNR_THREADS=8 THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone of commit 991c5f8 with an empty
``build/``, started at 20:47, followed by ``make check-handoff THREADS=4
PNR_THREADS=4`` in the same clone.

2 RTL change: latency of four row-starting frames
=================================================

The bench test ``back_to_back_four`` sends 300 three-segment frames with no
gaps, of classes 7, 6, 5 and 4 in turn, each queue starting at a row, once
from each phase of the read edges. On the RTL of run 014 its second phase
failed: ``uncontended frame 00100134 started at k=3115, 9 edges after it was
whole``. A three-segment frame that starts a row needs two row reads, four
edges, for three flit slots, and four such frames put the reader four edges
behind, one more than the scheduler's first-read plan allowed in that phase.

Two changes give that edge (commit aa5c18c). In ``flit_framer`` a segment
pushed at the edge that sends it passes the empty flit FIFO to the flit
register, and ``gate_scheduler`` counts the edges from a first read to its
first flit as 2 from a row start, 1 from a residue and 3 for a read again
(before 3, 2 and 4). The FIFO assertion ``a_fifo_data`` now allows a pop of
an empty FIFO only with a push at the same edge. With the scheduler change
alone, ``back_to_back_four`` stopped on that assertion, as it should. With
both, every bench run passed in Verilator (``tb/run_bench.sh``), and the six
runs ``workload``, ``odd_frames``, ``schedule``, ``back_to_back_four``,
``length_fifo`` and ``tx_errors`` passed with seeds 2 to 21.
``back_to_back_four`` joined the sign-off entry
``+test=workload,back_to_back,back_to_back_four``, since the design check
allows at most 12 bench runs. The sign-off bench of this run passed it
(section 5).

The built configuration has four queues. A probe with ``NUM_QUEUES`` at 5,
6, 7 and 8 and the same run with eight classes in turn, not part of the
bench, started a frame 9 cycles after it was whole at each of them. With
more than four queues a run of such frames can put the reader more than four
edges behind. The specification (sections 4.6 and 12) states that
the fixed latency holds at four queues only.

3 Flow change: global routing
=============================

The new netlist moved the placement. With the settings of run 014 the first
routes ended 1 gcell edge over the adjusted capacity, and the repair on the
routed estimates (7,063 cells resized, 2,577 hold buffers) left 8 after its
incremental pass, on M2 and M4 in the north band above the SRAMs (x 128 to
205 um, y 100 to 105 um). That flow, on commit aa5c18c in a working build,
stopped there. Trials of the stage on its saved tree database, four threads
each, gave the results below (gcell edges over the adjusted capacity; M6
stays at 0.10 and the other layers at 0.25 unless named).

=========================================  ==========  ===========  =========
Trial, from the same tree database         First       After        Setup SS
                                           routes      repair       estimate
=========================================  ==========  ===========  =========
Run 014's settings (M6 0.10)               1           8            stopped
M2 and M4 at 0.20                          0           5            stopped
M4 at 0.20                                 0           4            +29.7 ps
M2 to M5 and M7 at 0.20                    1           11           stopped
M6 0.10, every net routed again            1           8, then 1    +20.2 ps
M4 at 0.20, every net routed again         0           4, then 0    +27.8 ps
=========================================  ==========  ===========  =========

The incremental pass after repair reroutes only the touched nets in a few
passes. Routing every net again with the full congestion rounds took the
same placement from 8 edges to 1, and with M4 at 0.20 from 4 to 0. M4, like
M6, carries no cell pins, so its reserve for pin access is smaller. The flow
now takes M4 at 0.20 and routes every net again whenever the incremental
pass leaves overflow, and detailed routing starts only with no gcell edge
over the adjusted capacity (``overflow_allowance 0``, commit f9ef6e2). The
first routes may still stop the stage beyond 4 edges.

``runs/pictures/congestion_before_015.png`` shows the east-west use of the
stopped trial (the grid after its repair, drawn over the tree database), and
``runs/pictures/congestion_015.png`` that of this run's final global routes.
The north band is the most used in both. In this run its hottest gcells stay
within their adjusted capacity.

4 Layout
========

The stage reports of the release run gave the figures below.

==========================  ==================================================
Stage                       Result
==========================  ==================================================
Synthesis                   76,719 cells
Detailed placement          83,498 cells
Clock tree (SS estimate)    clk_core mean 317.3 ps, latest 344.0 ps, skew
                            42.1 ps; O1 -69.9 ps, O2 -48.9 ps
Repair after the tree       setup SS +21.3 ps, hold FF +11.4 ps, 2,661 hold
                            cells (1.3% of cell area), 91,017 cells
Global route                first routes 0 gcell edges over, 4 after the
                            incremental pass, 0 after routing every net again;
                            setup SS +27.8 ps (estimate)
Detailed route              0 markers
ECO                         2,491 cells new or resized (3 clock drivers for
                            pin slew), 9,431 nets routed again, 0 markers;
                            setup SS +38.4 ps, hold FF +15.0 ps
ECO check                   passed through unchanged
Final                       95,842 cells (L 7.7%, R 89.0%, SL 3.2%), 7,462
                            hold cells
==========================  ==================================================

``runs/pictures/final_015.png`` shows the cells and macros of the final
layout and ``runs/pictures/final_wiring_015.png`` its signal wiring.

The walker's expiry loop (review finding R16) was timed at SS with
``scripts/walker_loop.tcl`` on this run's databases (ps).

=====================================  =================  ===============
Path                                   After the tree     Final, SPEF
=====================================  =================  ===============
Into the egress expiry register        +102.8             +132.1
Egress expiry to expiry                +513.7             +509.8
Egress expiry to end time              +541.9             +528.5
Into the stream expiry register        +113.3             +105.3
Stream expiry to expiry                +467.7             +449.3
Stream expiry to end time              +370.7             +373.8
=====================================  =================  ===============

5 Sign-off
==========

The sign-off run (``build/signoff/harmonium_tsb`` of the clone, ``-j 4``)
took 100 minutes and ended::

    SIGNOFF PASS harmonium_tsb: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    PASS  slack        42 of 42 items passed, 1006 s
    PASS  bench        17 of 17 items passed, 1678 s
    PASS  gatesim      24 of 24 items passed, 5333 s
    PASS  drc          3 of 3 items passed, 5722 s
            note: the deck ran on 116 of the die's 576 windows; --seed draws others
            note: 99586 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5999 s

Its figures, from ``report.json``, are given below with those of run 014.

==================================  =====================  ====================
Figure                              Run 015                Run 014
==================================  =====================  ====================
Setup, func, SS / TT / FF           +45.5 / +229.6 /       +55.7 / +227.9 /
                                    +290.6 ps              +292.0 ps
Setup, scan_shift, SS / TT / FF     +100.9 / +248.2 /      +90.7 / +235.0 /
                                    +325.9 ps              +312.6 ps
Hold, both modes, SS / TT / FF      +29.1 / +13.3 /        +42.4 / +24.8 /
                                    +5.6 ps                +14.3 ps
Clock-pin slew at TT                39.4 ps                41.4 ps
Static IR drop, VDD / VSS           1.48% / 1.37%          1.48% / 1.37%
Power, workload at TT               102.6 mW               104.9 mW
DRC                                 0 markers, 116 of      0 markers, 116 of
                                    576 windows            576 windows
Coverage, lines / branches          99.4% / 98.6%          99.4% / 98.6%
Mutants, all / control              27 of 30 (90%) /       27 of 30 (90%) /
                                    19 of 20 (95%)         19 of 20 (95%)
Cells, placed / synthesized         95,858 / 76,719        95,074 / 76,445
Logic cells by the size check       76,500                 76,205
Cell area                           15,913 um2             15,884 um2
Wire length                         925,383 um             878,131 um
Die                                 470.88 x 117.72 um,    the same
                                    55,432.0 um2
==================================  =====================  ====================

Hold at FF reads +5.6 ps in the sign-off against +15.1 ps in the flow's
final report. The sign-off's worst hold path at FF, in both modes, is the
input ``reg_addr[11]`` into ``u_reg_port.held_addr[11]``, whose input delay
the sign-off derives from the mean clk_reg arrival on its own extraction.
Why the flow read that path 9.5 ps better was not traced. The survivors of the
mutants check are 4, 9, 21 and 91, the same mutants as in run 014, with the
reasons given in run 012, section 6. ``runs/signoff.csv`` was written again
by ``--record``.

Five more drc draws ran on the same GDS after the sign-off's own, each
``signoff run signoff/harmonium_tsb.toml --only drc --seed N -j 4`` (N = 2
to 6) with its own ``--out``. Each passed with 0 markers on 116 windows. The
six draws together cover 328 distinct windows of the 576, counted by
``scripts/drc_windows.py`` from the clipped window GDS files.

6 Own checks
============

The own checks of ``make signoff`` passed on the extracted final layout.

==================================  =============  =============  ==========
Target                              SS             FF             Limit
==================================  =============  =============  ==========
clk_core insertion, plain flops     345.6 ps       209.2 ps       350 ps
clk_core skew                       61.1 ps        44.2 ps        80 ps
O1 (plan -70 / -41 ps)              -75.4 ps       -45.3 ps       +-20 ps
O2 (plan -50 / -29 ps)              -47.7 ps       -24.8 ps       +-20 ps
Largest offset, O1 / O2             108.2 / 60.0   63.6 / 36.0    150 ps
Hold-fix buffers at FF              3.23% of cell area            under 10%
SLVT                                3.2% of 95,858 cells          25%
Start utilization                   52.5%                         52 +- 2%
==================================  =============  =============  ==========

The scan shift simulation passed all 20 chains, the four-state simulation of
the RTL and the gated netlist knew 15 of 15 control outputs after reset, and
the target tests passed (``12 passed``). ``make signoff`` exited 0 after 2
hours 7 minutes: 25 minutes to GDS, 100 minutes of sign-off and 2 minutes of
own checks.

7 Hand-off
==========

``make check-handoff THREADS=4 PNR_THREADS=4`` ran in the same clone after
the sign-off and took 14 minutes. The check passed (``Hand-off views in
build/handoff: 24 checks, 0 failed``) and its 13 broken-copy tests failed as
they should (``13 passed in 451.20s``). Each model was written in a session
with one corner loaded. Its port timing matched the block's own within
1.36 ps at SS, 1.01 ps at TT and 0.73 ps at FF in both modes (limit 3 ps, 112
arcs of 28 ports).

8 CI rehearsal
==============

``.ci/run`` passed in a clean clone of 91d6690, the commit that first added this
record, with an empty HOME, in about 13 minutes. Its mutants check listed the
survivors 4, 9, 21 and 91.

9 Not done or open
==================

- Mutant survivors 4, 9, 21 and 91 (run 012, section 6).
- The drc check judges a draw of windows; the six draws on this layout
  cover 328 of the 576, and 248 were not checked.
- The fixed transmit latency holds at ``NUM_QUEUES`` = 4, the built value,
  and not at 5 to 8 (section 2).
- clk_core insertion at SS is 345.6 ps against the 350 ps limit, the
  smallest margin among the own targets.
