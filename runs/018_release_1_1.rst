.. ===========================================================================
.. 018_release_1_1.rst    Release 1.1 run from a clean clone
.. ===========================================================================

===================================================
Run 018: release 1.1 from a clean clone, ECO part
===================================================

1 Purpose
=========

This run is ``make signoff PNR_THREADS=8 THREADS=8 SIGNOFF_ARGS=--record`` in
a fresh clone of commit db14478 with an empty ``build/``, started at 03:22.
It rebuilds release 1.0 to its GDS, builds the release 1.1 ECO on that
database, signs off the ECO with ``signoff/harmonium_tsb_oversize.toml`` and
runs every own check on the ECO layout, then signs off release 1.0 and runs
its own checks. ``make eco-check-handoff`` followed in the same clone, beside
the 1.0 sign-off.

The ECO part finished. The 1.0 sign-off was still running when this record
was written, and its result is not part of it. The layouts that the clone
built are those of the working build of run 017: the DEF bodies of the 1.0
database before fill and of the ECO's final database have the same
checksums in both, and so has the cone list.

2 ECO sign-off
==============

The ECO's sign-off ended as below.

::

    PASS  frozen       7 of 7 items passed, 606 s
    PASS  equiv        6 of 6 items passed, 628 s
    PASS  rtl          6 of 6 items passed, 1185 s
    PASS  slack        42 of 42 items passed, 1465 s
    PASS  ir           2 of 2 items passed, 4308 s
    PASS  gatesim      24 of 24 items passed, 5548 s
    PASS  drc          3 of 3 items passed, 6664 s
    PASS  mutants      2 of 2 items passed, 6938 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS harmonium_tsb-oversize: 28 passed; not applicable: lock,
    antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the clone had no locked files beside it
when the ECO's run started; they were linked in before the 1.0 sign-off
began. The lock check of the same configuration passed in the working
build, on the same commit's files. ``record`` wrote the ECO's 23 figures to
``runs/signoff.csv`` for the first time. The frozen table held ports, pins,
pin order, outline, clock tree and placement, with 509 cells added, 408
removed (the 407 swept gates and the renamed word select's old name), none
moved or resized, and 1,535 nets routed again.

The main figures against release 1.0 (run 015) are listed below.

=====================================  ====================  ====================
Figure                                 1.0, run 015          1.1, run 018
=====================================  ====================  ====================
Setup, func, SS / TT / FF              +45.5 / +229.6 /      +45.5 / +230.9 /
                                       +290.6 ps             +290.8 ps
Hold, both modes, SS / TT / FF         +29.1 / +13.3 /       +29.1 / +13.3 /
                                       +5.6 ps               +5.6 ps
Clock-pin slew at TT                   39.4 ps               39.4 ps
IR drop, VDD / VSS                     1.48% / 1.37%         1.47% / 1.37%
Power, workload at TT                  102.6 mW              95.0 mW
Coverage, lines / branches             99.4% / 98.6%         99.4% / 98.4%
Mutants, all / control                 27 of 30, 19 of 20    27 of 30, 18 of 20
Cells, synthesized / placed            76,719 / 95,858       76,865 / 95,959
DRC, windows judged                    0 markers, 116 of     0 markers, 116 of
                                       576                   576
=====================================  ====================  ====================

The lower power comes from the workload, whose bench now starts each run
with 128 table writes and a core reset, and not from the layout. The
mutation draw of the patched copy left survivors 4, 9 and 21, as release
1.0 did, and 90 and 92 in control logic. The bench tests ``residue_wait``
and ``read_again`` (commit 3137d07, after this run) catch 92 and 90. With
them the ECO's source groups passed in the working build with 27 of 30 and
20 of 20, coverage 99.4% of lines and 98.6% of branches. That bench has not
been through gatesim or a full run.

3 Own checks on the ECO layout
==============================

Every own check passed (``Own checks ended with 8 passed, 0 failed, 0 not
run and 0 open``). The figures are listed below.

==========================================  ===========================
Check                                       Result
==========================================  ===========================
Scan shift                                  20 of 20 chains, chain 6 of
                                            1,355 and chain 8 of 1,359
                                            flops
Four-state reset, RTL and netlist           15 of 15 outputs known
Insertion clk_core, SS / FF                 345.6 / 209.2 ps
Skew clk_core, SS / FF                      61.2 / 44.2 ps
O1, SS / FF                                 -75.5 / -45.3 ps
O2, SS / FF                                 -47.7 / -24.7 ps
Hold-fix buffers at FF                      3.23% of cell area
SLVT share                                  3.3% of 95,959 cells
Write-port reset (R21)                      none of 41 registers
==========================================  ===========================

4 Port paths, ECO timing against sign-off
=========================================

The ECO's repair rounds time the layout with ``flow/eco_timing.tcl``
(run 016). The table below gives hold slack of three port paths, in ps, as
that session reads the ECO layout and as the sign-off of this run reads it.
The 1.0 repair round's session read hold at FF as 15.1 ps on the same
layout in run 017, trial 3.

================  ======  ===========  ========
Path              Corner  ECO session  Sign-off
================  ======  ===========  ========
reg_addr[11]      SS      30.28        29.11
reg_addr[11]      TT      13.63        13.29
reg_addr[11]      FF      5.57         5.60
phy_rx_data[260]  SS      45.06        40.21
phy_rx_data[260]  TT      24.66        22.55
phy_rx_data[260]  FF      13.41        10.15
tod_time[44]      SS      49.57        49.30
tod_time[44]      TT      29.37        29.52
tod_time[44]      FF      16.01        16.33
================  ======  ===========  ========

Port paths agree within 1.2 ps. The in-block path from ``phy_rx_data`` reads
up to 4.9 ps better in the ECO session, within the 5.5 ps hold margin of the
rounds.

5 Hand-off and pictures
=======================

``make eco-check-handoff THREADS=4 PNR_THREADS=4`` ran in the same clone in
17 minutes, beside the 1.0 sign-off, and passed: ``Hand-off views in
build/handoff_1.1: 24 checks, 0 failed`` and ``13 passed`` for the
broken-copy tests. The Liberty models agree with the block's own timing
within 1.37 ps at SS, 1.01 ps at TT and 0.72 ps at FF (limit 3 ps), in both
modes.

.. image:: pictures/final_018.png

.. image:: pictures/eco_cells_018.png

The second picture shows the ECO's cells (green) beside the stream table.

6 Not done in this run
======================

The release 1.0 part of this run (its sign-off and own checks) had not ended
when the record was written. Release 1.0's sign-off was last run in full in
run 015 and again in the release check of 8f32b11, both passing on the same
layout. Release 1.1 therefore has a passing ECO sign-off from a clean clone,
but not yet the single ``make signoff`` that passes both configurations.

The stop that ended the session also ended that 1.0 sign-off, so run 018
has no result for it. Run 019 repeated the whole ``make signoff`` from a
clean clone of c3b0b10 to its end.
