.. ===========================================================================
.. 021_recovery_trials.rst    Release 1.2 synthesis, tree and layout trials
.. ===========================================================================

==============================================
Run 021: release 1.2 recovery trials
==============================================

1 Purpose
=========

Release 1.2 implements the folded release 1.1 RTL again with less
standard-cell area and logic power (specification, section 15). The
baseline of run 020 showed where both go. This run tried the levers in the
order of their size: synthesis first, then the clock tree and the placement,
and took three full layouts (trials A, B and C) to GDS or to the stage that
stopped them. Synthesis trials ran at four threads, tree trials at three and
layouts at eight. The RTL is the folded 1.1 RTL, unchanged.

2 Synthesis
===========

The 1.1 synthesis barred every ``xp`` and ``x1p`` cell, as the platform does
for pin access. Logic other than flops was 5,208 um2 of the synthesized
12,373 um2, much of it in AND-OR cells of x1 size and inverters behind the
scan flops' inverted outputs. The trials below changed only the barred cells
or the synthesis goal (figures from ``cell_count.rpt`` and the FLOW-040
estimate of each).

======================================  =======  =========  ===============
Trial                                   Cells    Area um2   Clock estimate
======================================  =======  =========  ===============
1.1 settings                            76,865   12,372.9   met by 1 ps
every ``xp`` and ``x1p`` cell           72,524   11,065.6   missed by 262 ps
the same with ``-goal area``            74,233   11,165.1   not taken
``xp5`` and ``xp67`` only               74,580   11,321.5   met by 3 ps
``xp`` cells without the complex ones   75,593   11,310.1   missed by 93 ps
``xp5`` and ``xp67``, delay cells       74,534   11,339.4   met by 11 ps
barred (taken)
the taken set at maximum effort         74,317   11,315.1   met by 2 ps
the taken set with ``-goal area``       73,984   11,291.1   missed by 50 ps
the taken set with inferred clock       72,762   11,239.9   met by 1 ps
gates (4 bits and more)
======================================  =======  =========  ===============

With every thin cell the walker's fire-time compare took ``OAI321xp33``,
``O2A1O1Ixp33`` and ``A2O1A1Ixp33`` cells and missed the one-cycle loop, and
the synthesis then relaxed the whole clock (FLOW-042). The ``xp5`` and
``xp67`` sizes alone keep the loop. The data multiplexers became
``OAI22xp5`` cells that read the flops' inverted outputs directly, so the
inverters behind them fell from 12,402 to 7,439 on the routed layout.
Maximum effort gained 0.2% and was not taken. Inferred clock gates put 368
gates on sets of about six bits. Each gate clocks every cycle at about the
power of the flops it would hold, so no power gain could be shown without a
layout and a power run, and the lever was left for a later release.

3 Clock tree
============

Tree settings were tried on the 1.1 placement (the rebuilt 1.0
``detail_place``), each measured by ``tests/targets/clock_tree.tcl`` on the
tree stage's database with placement estimates. The figures are clk_core
outside the offsets at SS, in ps.

==========================================  =====  =====  =====  ==========
Tree                                        Mean   Max    Skew   Leaf cells
==========================================  =====  =====  =====  ==========
1.1 (LVT ``BUFx12``/``BUFx16f``)            317.3  344.0  42.1   1,951 x12
LVT, ``BUFx8`` leaves                       304.2  329.2  45.6   2,599 x8
LVT, ``BUFx6f`` leaves                      321.1  341.2  40.2   2,617 x6f
LVT, ``BUFx4`` leaves                       -      353    -      stopped
SLVT trunk and gate roots, 1.1 leaves       274.5  304.8  47.5   1,886 x12
SLVT trunk, ``BUFx6f`` leaves               279.2  312.4  55.5   2,893 x6f
SLVT trunk, ``BUFx8`` leaves (taken)        281.3  305.6  44.9   2,724 x8
the same, ``BUFx12`` SLVT gate roots        281.4  302.3  37.4   2,837 x8
the same, skew bound 25 or 15 ps            327.6  346.9  33.2   2,679 x8
==========================================  =====  =====  =====  ==========

Most of the clock power is in the leaves, so they stay LVT. ``BUFx8``
leaves have two thirds of the input load and energy of ``BUFx12`` ones.
A tighter skew bound made every sink later, as in run 010.

On the 1.2 placements the same trees came out later: 317.3 ps (trial A,
``BUFx16f`` roots) and 344.6 ps (trial B, ``BUFx12`` roots, skew 66.1 ps).
In trial B the latest sinks were the gated slices of the flit FIFO (such as
``u_flit_framer.g_fifo[6].g_slice[2]``), and swapping every leaf that
drives a sink later than 320 ps to its SLVT twin took only 5 ps off. Nine in
ten flops sit behind a clock gate, whose RVT cell (38 ps at SS) is in their
insertion delay. Its SLVT twin (24 ps, same footprint and function) was
swapped in before the tree is built, with the ``BUFx16f`` roots back. The
tree of trial C then reached 298.2 ps at the tree stage (mean 267.0 ps,
skew 50.4 ps), with O1 and O2 at -68.3 and -48.3 ps against -70 and -50 ps
planned. The late-leaf step stays in ``flow/cts.tcl`` with an aim of 320
ps and found nothing to do in trial C.

4 Placement and routing
=======================

The timing-driven placer of this flow buffers and sizes as it spreads, and
kept 605 um2 of repair (``GPL-0107``) on the 1.2 netlist. Placed again from
trial A's power grid with none of it kept, the legal placement came out
145 um2 smaller (13,593 against 13,738 um2 of cells) with setup at +44.7
ps against +31.7 ps.

=====  ==========================================  =====================
Trial  Stopped at                                  Cause and change
=====  ==========================================  =====================
A      global route: first routes 16 edges over    1-track overflows on
       by one track, at x 200 to 210 um on M6      M6 and M4 beside the
       and M4                                      egress stack on the
                                                   2.7% smaller die. M6
                                                   to 0.05 and M4 to 0.15
                                                   adjustment, placer
                                                   repair not kept
B      global route: repaired routes 1 M4 edge     M4 to 0.10; tree 344.6
       over at (99.2, 11.4) um                     ps (section 3)
C      global route: repaired routes 1 M2 edge     cells within 5 um of an
       over at (172.1, 11.4) um                    edge still over get a
                                                   site of room on each
                                                   side and every net is
                                                   routed again (one
                                                   round: 387 cells, 0
                                                   edges over)
=====  ==========================================  =====================

Trial C then went to GDS: detailed routing left 0 markers, the end-stage ECO
added or resized 3,272 cells (3,236 hold cells) and ended at +17.7 ps setup
at SS and +15.6 ps hold at FF, and its check round passed the database
through unchanged.

5 Trial C against the baseline
==============================

The figures below come from ``make measure-area``, ``measure-hold`` and
``measure-power-full`` on trial C's final layout (copied out of the build
folder), the last from ``signoff run signoff/harmonium_tsb_load.toml --only
power -D load=full`` on it. ``signoff run --only
slack,electrical,equiv,placement`` passed on the same layout (42, 13, 6 and
4 items); the clocks check was still running when the release run started.

==============================  ===============  ===============
Figure                          1.1 (run 020)    Trial C
==============================  ===============  ===============
Standard cells                  15,925.4 um2     14,829.3 um2
Logic cells, inverters behind   4,347.6 um2      3,322.7 um2
QN and other inverters
Setup, slew and port repair     706.8 um2        664.5 um2
Clock tree                      599.9 um2        543.5 um2
Hold cells                      7,987, 513.9     8,169, 516.5
Logic power, full load          17.870 mW        17.347 mW
Flops                           8.252 mW         8.163 mW
Clock tree and gates            5.789 mW         5.583 mW
Combinational and hold          3.829 mW         3.602 mW
==============================  ===============  ===============

Area fell 6.9%, short of the 8% asked, and logic power 2.9%, short of the
10%. Three quarters of the logic power is in the flops' clock pins and the
tree, and follows from the flops that the function clocks. The SLVT clock
gates doubled the gates' own power (0.203 to 0.403 mW) for the insertion
goal. Hold cells by class, all set at FF in both modes: scan links 2,320,
port inputs 2,096, flop-to-flop links 3,185, output ports 568 (1.1: 1,724,
2,519, 3,523 and 138). The scan links, whose chains are stitched before the
tree, took 596 more. Both goals stand in ``signoff/pending`` with these
figures, and the release run of section 6 of run 022 gives the final ones.

6 Not run
=========

The idle and partial-load power of trial C, a chain order by clock arrival
after the tree (design review, R34) and a layout with inferred clock gates
were not run.
