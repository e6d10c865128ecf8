.. ===========================================================================
.. 025_release_1_2.rst    Release 1.2 run from a clean clone
.. ===========================================================================

=======================================
Run 025: release 1.2 from a clean clone
=======================================

1 Purpose
=========

This run is ``make signoff PNR_THREADS=4 THREADS=4 SIGNOFF_ARGS=--record``
in a fresh clone of commit e02936c with an empty ``build/``, started at
21:11 with the locked files beside the clone. It builds release 1.2 from
the RTL to GDS, signs it off with ``signoff/harmonium_tsb.toml`` and runs
every own check on the final layout. ``make check-handoff THREADS=2``
followed in the same clone while the sign-off ran. The DEF bodies of
``detail_place``, ``cts_repair``, ``global_route``, ``detail_route``,
``eco`` and ``final`` equal those of trial H in run 023 (final body
checksum df02d83a9af8a761 in both), so the measurements taken on trial H's
folder (area, hold cells, idle and partial power) are this layout's.

=========================================  ========
Step                                       Ended
=========================================  ========
Synthesis to GDS                           21:44
Hand-off views and their check             22:20
Sign-off (four jobs)                       23:28
Own checks                                 23:30
=========================================  ========

2 Sign-off
==========

The sign-off ended as below (excerpt of the run's log).

::

    PASS  equiv        6 of 6 items passed, 360 s
    PASS  slack        42 of 42 items passed, 1446 s
    PASS  power        5 of 5 items passed, 2100 s
    PASS  ir           2 of 2 items passed, 3285 s
    PASS  routing      6 of 6 items passed, 4433 s
    PASS  clocks       22 of 22 items passed, 4959 s
    PASS  gatesim      24 of 24 items passed, 5011 s
    PASS  drc          3 of 3 items passed, 6052 s
    PASS  mutants      2 of 2 items passed, 6220 s
    OPEN  goals        9 of 10 items passed, 0 s
    SIGNOFF OPEN harmonium_tsb (not signed off): 27 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals ended as below; the one that fails stands in ``signoff/pending``.

::

    pass  cell_area_um2   14571 (at most 14651)
    fail  logic_power_mw  16.826 (at most 16.08)
    pass  die_area_um2    53917 (at most 53917)

Timing by mode and corner (worst slack, ps):

==========  =======  =======  =======  =======  =======  =======
Mode        SS max   SS min   TT max   TT min   FF max   FF min
==========  =======  =======  =======  =======  =======  =======
func        +54.7    +34.1    +234.9   +16.7    +302.3   +9.0
scan_shift  +105.2   +34.1    +234.9   +16.7    +302.3   +9.0
==========  =======  =======  =======  =======  =======  =======

The worst hold at FF is on a clk_core port input, as in run 022 (+5.0 ps
there); the repair stages now time the port budgets as sign-off does.

3 Own checks
============

Eight of eight own checks passed (``Own checks ended with 8 passed, 0
failed, 0 not run and 0 open``): the scan shift simulation through all 20
chains of the final layout, the four-state reset simulation of the RTL and
the netlist, the targets and the write-port check, each with its
failing-input tests. The mutants check caught 27 of 30 and 20 of 20; the
survivors are 4, 9 and 21, as in 1.1. Port skew of the port registers at
SS is 18.3 ps (2,099 registers), clock-pin slew at TT 44.7 ps, IR drop
1.30% on VDD and 1.15% on VSS, and the drc deck judged 113 of 564 windows
with no marker outside the rules that stock blocks break.

::

    PASS utilization: 51.9% against 52% within 2 points
    PASS insertion clk_core SS: 281.8 ps, limit 350 ps
    PASS goal insertion clk_core SS: 281.8 ps, goal 335 ps
    PASS skew clk_core SS: 42.1 ps, limit 80 ps
    PASS offset O1 SS: -73.8 ps for -70 ps planned (within 20)
    PASS offset O2 SS: -49.4 ps for -50 ps planned (within 20)
    PASS insertion clk_core FF: 184.6 ps, limit 350 ps
    PASS skew clk_core FF: 30.5 ps, limit 80 ps
    PASS offset O1 FF: -50.1 ps for -41 ps planned (within 20)
    PASS offset O2 FF: -32.9 ps for -29 ps planned (within 20)
    PASS hold_buffers: 2.62% of standard-cell area, limit under 10%
    PASS slvt: 7.4% of 87653 cells are SLVT, limit 25%

4 Against release 1.1
=====================

The baseline is release 1.1 rebuilt in run 020. Area and hold cells by
class come from ``make measure-area`` and ``measure-hold`` on trial H's
folder (this layout), full-load power from ``make measure-power-full`` on
this run's ``power/instances.tsv``, and idle and partial load from ``make
measure-power-idle`` and ``measure-power-partial`` on trial H's folder
(entries ``test=sync`` and ``test=schedule``, two jobs each).

=================================  ============  ============  =========
Figure                             1.1           1.2           Change
=================================  ============  ============  =========
Standard cells after routing       15,925.4 um2  14,570.5 um2  -8.5%
Flops                              8,954.0 um2   8,954.1 um2   0.0%
Logic and inverters                4,347.6 um2   3,077.6 um2   -29.2%
Clock gates                        101.3 um2     172.9 um2     +70.7%
Clock tree                         599.9 um2     465.2 um2     -22.5%
Hold cells                         513.9 um2     381.4 um2     -25.8%
Setup, slew and port repair        706.8 um2     655.0 um2     -7.3%
Resized cells                      701.3 um2     863.5 um2     +23.1%
Hold cells: scan links             1,724         874
Hold cells: port inputs            2,519         3,335
Hold cells: flop-to-flop links     3,523         1,393
Hold cells: SRAM inputs            83            1
Hold cells: output ports           138           0
Logic power, full load             17.870 mW     16.826 mW     -5.8%
Flops                              8.252 mW      8.098 mW      -1.9%
Clock tree and gates               5.789 mW      5.146 mW      -11.1%
Hold cells                         0.285 mW      0.201 mW      -29.5%
Combinational logic                3.544 mW      3.381 mW      -4.6%
Logic power, partial load          11.714 mW     11.025 mW     -5.9%
Logic power, idle                  8.868 mW      8.280 mW      -6.6%
clk_core insertion SS/FF, ps       345.6/209.2   281.8/184.6
Hold at FF (sign-off)              +5.6 ps       +9.0 ps
Setup at SS (sign-off)             +45.5 ps      +54.7 ps
Die                                55,432 um2    53,917 um2    -2.7%
Cells, synthesized / placed        76,865 /      73,214 /
                                   95,959        87,653
=================================  ============  ============  =========

Every hold cell of both layouts is set at FF. The port inputs took 816
more cells than in 1.1, since the repair now times them against the mean
arrival that sign-off uses; the scan and flop-to-flop links took 2,980
fewer, since the ECO mends only misses and the tree is tighter.

Logic power fell 5.8% against the 10% asked. The flops' clock pins
(8.10 mW) and the tree with its gates (5.15 mW) are 79% of it. At the
sign-off's full load the payload pipelines load every cycle, so their
gates stay open. The inferred gates hold registers that drew little before
them: in run 022's power table the 2,155 bits that trial D gated took
0.61 mW in all, and each gate clocks every cycle itself (the 659 gates take
0.46 mW). The goal stands in ``signoff/pending`` after three attempts
(runs 021, 023 and this one).

5 Hand-off
==========

``make check-handoff THREADS=2`` in the same clone: ``Hand-off views in
build/handoff: 24 checks, 0 failed``; the models' port arcs lie within
0.85 ps (SS), 0.62 ps (TT) and 0.46 ps (FF) of the block in both modes;
``13 passed`` broken-copy tests in 482 s.

6 Picture
=========

``runs/pictures/final_025.png``, drawn by ``flow/picture.tcl`` from trial
H's final database (the same layout).
