.. ===========================================================================
.. 027_release_1_3.rst    Release 1.3 run from a clean clone
.. ===========================================================================

===========================================
Run 027: release 1.3 run from a clean clone
===========================================

1 Run
=====

This run is ``make signoff PNR_THREADS=4 THREADS=4 SIGNOFF_ARGS=--record``
in a fresh clone of commit d914897 with an empty ``build/``, an empty HOME
and the locked files beside the clone, started at 02:25. It builds release
1.3 from the RTL to GDS, signs it off, runs every own check and the two
power runs of the partial and idle loads, and judges the spare power.
``make check-handoff THREADS=2`` followed in the same clone while the
sign-off ran. Before the own checks started, the clone was moved forward
to commit 9e0e91f, which changes only a measurement class (the ``remap``
cells of setup repair), a failing-input test of the clock tree target and
documents, none of them an input of a layout stage or of the sign-off. The
DEF of every stage equals that of the trial layout of run 026 (final DEF
sha256 f18f32057b3fae7e...).

=========================================  ========
Step                                       Ended
=========================================  ========
Synthesis to GDS                           02:41
Hand-off views and their check             02:51
Sign-off (four jobs)                       03:33
Own checks, power runs, spare power        03:48
=========================================  ========

2 Sign-off
==========

The sign-off ended as below (excerpt of the run's log).

::

    PASS  rtl          6 of 6 items passed, 508 s
    PASS  equiv        6 of 6 items passed, 508 s
    PASS  slack        42 of 42 items passed, 662 s
    PASS  power        5 of 5 items passed, 861 s
    PASS  ir           2 of 2 items passed, 1370 s
    PASS  routing      6 of 6 items passed, 1614 s
    PASS  clocks       22 of 22 items passed, 2370 s
    PASS  constrained  19 of 19 items passed, 2370 s
    PASS  gatesim      24 of 24 items passed, 2660 s
    PASS  drc          3 of 3 items passed, 2998 s
    PASS  mutants      2 of 2 items passed, 3130 s
    FAIL  goals        9 of 10 items passed, 0 s
    SIGNOFF FAIL harmonium_tsb (not signed off): 27 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list was empty in the run. The goal that failed now stands in
``signoff/pending``, so the same report reads SIGNOFF OPEN.

::

    pass  hold_slack_ns   0.008625 (at least 0.0056)
    pass  die_area_um2    54168 (at most 54168)
    fail  logic_power_mw  17.135 (at most 16.99)

Timing by mode and corner (worst slack, ps):

==========  =======  =======  =======  =======  =======  =======
Mode        SS max   SS min   TT max   TT min   FF max   FF min
==========  =======  =======  =======  =======  =======  =======
func        +61.7    +9.6     +241.9   +19.5    +301.8   +8.6
scan_shift  +115.3   +9.6     +241.9   +19.5    +307.3   +8.6
==========  =======  =======  =======  =======  =======  =======

Port skew at the port registers is at most 16.4 ps (clk_core, FF), the
clock-pin slew at TT 39.7 ps, IR drop 1.30% on VDD and 1.24% on VSS at the
stream table, and the drc deck ran on 113 of the die's 564 windows with no
marker outside the rules that stock blocks break. Mutants caught 27 of 30
and 20 of 20, coverage 99.4% of lines and 98.6% of branches.

3 Own checks
============

Ten of ten own checks passed (``Own checks ended with 10 passed, 0 failed,
0 not run and 0 open``), among them the scan shift simulation of all 20
chains with the 226 spare flops in, and the spare checks:

::

    PASS share: spares 197.1 um2 of 14,824.0 um2 standard-cell area, 1.33%
    PASS cell-area: 14,626.9 um2 of standard cells with the spares aside,
         limit 14,716.2 um2
    PASS groups: 113 groups, each complete with 15 cells
    PASS reach: 88,279 cells within 30 um of 113 complete groups, farthest
         at 28.3 um
    PASS flop-reach: clk_core 24,378 flops, farthest 27.4 um; clk_reg 96
         flops, farthest 16.7 um; clk_tod 88 flops, farthest 17.6 um
    PASS clock-gates: 4 spare clock gates with ENA on the QN of their
         domain's reset synchronizer
    PASS full: 1699 spare cells draw 5.25 uW, limit 40 uW
    PASS idle: 1699 spare cells draw 5.64 uW, limit 40 uW
    PASS partial: 1699 spare cells draw 5.65 uW, limit 40 uW

The starting utilization is 51.7% before the spares and 52.1% with them.
The hand-off check passed 25 checks with 0 failures, the models within
0.83 ps of the block, and the spare map check placed all 1,699 spare
instances and the 226 flops at their chain positions. A rehearsal of
``.ci/run`` from a clean clone of 9e0e91f with no HOME passed in 456 s.

4 Against release 1.2
=====================

The 1.2 layout was built again from e02936c in a worktree at four threads
(87,653 cells and 14,570.5 um2, as in run 025) and measured by the current
scripts, which gave its area, hold cells and power at three loads as run
025 gave them. Area by class, um2:

===============================  ========  ========
Class                            1.2       1.3
===============================  ========  ========
Flops                            8,954.1   8,954.1
Logic and inverters              3,077.6   3,033.7
Clock gates and tree             638.1     655.5
Hold cells                       381.4     405.7
Repair (all kinds)               1,518.5   1,577.3
Spares                           0.0       197.1
Standard cells                   14,570.5  14,824.0
Standard cells, spares aside     14,570.5  14,626.9 (+0.39%)
===============================  ========  ========

Hold cells by the path class of their endpoints:

================  =====  =====
Class             1.2    1.3
================  =====  =====
Scan links        874    919
Port inputs       3,335  3,738
Flop to flop      1,393  1,287
Spare flops       0      5
SRAM and other    1      35
Total             5,603  5,984
================  =====  =====

Logic power by group, full load, mW:

===================  ======  ======
Group                1.2     1.3
===================  ======  ======
Clock tree           5.146   5.430
Flops                8.098   8.110
Hold cells           0.201   0.213
Combinational logic  3.381   3.376
Spares               0.000   0.005
Logic total          16.826  17.135
===================  ======  ======

At partial load the logic power is 11.340 mW against 11.025, and at idle
8.607 mW against 8.280, with the clock tree 0.31 and 0.32 mW above 1.2 in
each. The spare cells and their gates draw about 5 uW at every load. The
tree of the new floorplan holds 460 SLVT ``BUFx16f`` trunk and root
buffers against 427 (2.187 mW against 1.895) and 1,899 ``BUFx8`` leaves
against 1,859. The subtrees below the four spare gates hold 52 buffers that
draw 1.6 uW together, so the growth lies in the tree above them. All three
logic power targets are missed by this layout.

Other figures against 1.2: setup at SS +61.7 ps (+54.7), hold at FF
+8.6 ps (+9.0), clk_core insertion at SS 275.0 ps (281.8) and at FF 181.7
ps (184.6), skew 33.3 and 30.5 ps (42.1 and 30.5), O1 -81.1 / -56.9 ps
(-73.8 / -50.1), O2 -48.3 / -29.7 ps (-49.4 / -32.9), hold-fix buffers
2.74% (2.62%), SLVT 7.3% (7.4%), IR 1.30% / 1.24% (1.30% / 1.15%), die
54,167.9 um2 (53,916.8).

5 Placement trial with the east strip
=====================================

The plan keeps the east strip if a placement trial gives a reason. The 1.2
topology (its floorplan script and outline, 460.08 x 111.78 um) was laid
out with the spare stages of this run in a worktree at four threads, to GDS
and a sign-off power run at full load. It routed with 0 gcell edges over
capacity and 0 violations, and its logic power at full load is 16.876 mW,
0.3% above release 1.2:

===================  ======  ======  ======
Group, mW            1.2     027     Trial
===================  ======  ======  ======
Clock tree           5.146   5.430   5.275
Flops                8.098   8.110   8.098
Hold cells           0.201   0.213   0.212
Combinational logic  3.381   3.376   3.283
Spares               0.000   0.005   0.006
Logic total          16.826  17.135  16.876
===================  ======  ======  ======

Its tree held 447 SLVT ``BUFx16f`` against 460 in this run, with the
centre cluster under the clk_core pin at the die centre. The release is
therefore laid out again with the east strip kept (run 028). The trial's
pins follow the 1.2 rules, which the floorplan check of this release
rejects for the south controls, so the trial is evidence for the floorplan
and not a release candidate.

6 Not run or open
=================

- The logic power goal at full load and the partial and idle targets of
  this layout, which run 028 replaces.
- The drc check judges a draw of 113 of 564 windows.
- The spare power figures rest on the bench's own workloads, in which the
  spare gates open only during reset.
