.. ===========================================================================
.. 022_release_1_2.rst    Release 1.2 run from a clean clone
.. ===========================================================================

=====================================
Run 022: release 1.2 from a clean clone
=====================================

1 Purpose
=========

This run is ``make signoff PNR_THREADS=8 THREADS=8 SIGNOFF_ARGS=--record``
in a fresh clone of commit 9df95d4 with an empty ``build/`` and an empty
HOME, started at 15:01 with the locked files beside the clone. It builds
release 1.2 from the RTL to GDS, signs it off with
``signoff/harmonium_tsb.toml`` and runs every own check on the final
layout. ``make check-handoff THREADS=4`` followed in the same clone. The
final DEF equals that of trial C in run 021 (body checksum
011065e7e464031f in both), so the measurements of trial C are this
layout's.

=========================================  ========
Step                                       Ended
=========================================  ========
Synthesis to GDS                           15:28
Sign-off (four jobs)                       17:06
Own checks                                 17:12
Hand-off views and their check             17:30
=========================================  ========

2 Sign-off
==========

The sign-off ended as below (excerpt of the run's log).

::

    PASS  equiv        6 of 6 items passed, 839 s
    PASS  rtl          6 of 6 items passed, 1042 s
    PASS  slack        42 of 42 items passed, 1304 s
    PASS  power        5 of 5 items passed, 2587 s
    PASS  ir           2 of 2 items passed, 3516 s
    PASS  routing      6 of 6 items passed, 3723 s
    FAIL  clocks       21 of 22 items passed, 4494 s
            fail port_skew/func/SS/clk_core: 0.056438 ns (at most 0.05),
            u_time_servo.time_count[15]$_SDFF_PP0_/CLK at 0.1956, mean 0.252;
            2 of 2102 port registers over
    PASS  gatesim      24 of 24 items passed, 4693 s
    PASS  drc          3 of 3 items passed, 5633 s
    PASS  mutants      2 of 2 items passed, 5858 s
    SIGNOFF FAIL harmonium_tsb (not signed off): 26 passed; failed: clocks;
    open: goals; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

The goals ended as below; the two that fail stand in ``signoff/pending``.

::

    pass  die_area_um2    53917 (at most 53917)
    fail  cell_area_um2   14829 (at most 14651)
    fail  logic_power_mw  17.347 (at most 16.08)

Two scan chains (4 and 7) ended on ``time_count`` bits, which are O2
registers clocked about 50 ps early on purpose. As the last flops of their
chains they drive ``scan_out[4]`` and ``scan_out[7]``, so the sign-off
counts them as port registers, and ``time_count[15]`` sat 56.4 ps before the
mean arrival at SS against 50 ps allowed (38.7 ps at TT and 32.1 ps at FF
passed). The stitch of runs 015 and 019 ended no chain on an O2 register,
and the smaller die of 1.2 moved the chain ends. Commit a3aa8a6 keeps offset
registers off the first and last place of every chain (section 6).

3 Own checks
============

Seven of eight own checks passed: scan shift through all 20 chains,
four-state reset (RTL and netlist), the targets and the write-port check
with its tests. ``own-targets-tests`` failed: its broken copy renames the
AND-OR cells as hold cells and must then break the 10% limit, but release
1.2 maps most multiplexers to ``OAI22xp5`` cells, so the copy read 6.91% and
the check passed it. Commit a69c661 renames the OR-AND and inverting cells
too; on this layout the test then sees the check fail, and passes
(``pytest -k rename_as_hold``). No whole run of the own checks followed it.

::

    PASS insertion clk_core SS: 280.4 ps, limit 350 ps
    PASS goal insertion clk_core SS: 280.4 ps, goal 335 ps
    PASS skew clk_core SS: 45.1 ps, limit 80 ps
    PASS offset O1 SS: -71.8 ps for -70 ps planned (within 20)
    PASS offset O2 SS: -52.6 ps for -50 ps planned (within 20)
    PASS hold_buffers: 3.48% of standard-cell area, limit under 10%
    PASS slvt: 4.6% of 92890 cells are SLVT, limit 25%
    PASS utilization: 52.0% against 52% within 2 points

4 Against release 1.1
=====================

The baseline is release 1.1 rebuilt in run 020. Area, hold cells and power
by class come from ``make measure-area``, ``measure-hold`` and
``measure-power-full`` (on this run's ``power/instances.tsv``); idle and
partial load from ``make measure-power-idle`` and ``measure-power-partial``
on the same layout (entries ``test=sync`` and ``test=schedule``).

=================================  ============  ============  =========
Figure                             1.1           1.2           Change
=================================  ============  ============  =========
Standard cells after routing       15,925.4 um2  14,829.3 um2  -6.9%
Logic, inverters                   4,347.6 um2   3,322.7 um2   -23.6%
Setup, slew and port repair        706.8 um2     664.5 um2     -6.0%
Clock tree                         599.9 um2     543.5 um2     -9.4%
Hold cells                         513.9 um2     516.5 um2     +0.5%
Hold cells: scan links             1,724         2,320
Hold cells: port inputs            2,519         2,096
Hold cells: flop-to-flop links     3,523         3,185
Hold cells: output ports           138           568
Logic power, full load             17.870 mW     17.347 mW     -2.9%
Flops                              8.252 mW      8.163 mW      -1.1%
Clock tree and gates               5.789 mW      5.583 mW      -3.6%
Combinational and hold             3.829 mW      3.602 mW      -5.9%
Logic power, partial load          11.714 mW     11.442 mW     -2.3%
Logic power, idle                  8.868 mW      8.666 mW      -2.3%
clk_core insertion, SS / FF        345.6 / 209.2 280.4 / 187.5 ps
Hold at FF (sign-off)              +5.6 ps       +5.0 ps
Setup at SS (sign-off)             +45.5 ps      +26.3 ps
Die                                55,432 um2    53,917 um2    -2.7%
Cells, synthesized / placed        76,865 /      74,534 /
                                   95,959        92,890
=================================  ============  ============  =========

Every hold cell is set at FF, in both modes alike. The area goal of 8% and
the power goal of 10% are missed after the three levers of run 021
(synthesis to the ``xp5`` and ``xp67`` cells, no placer-kept repair, the
rebuilt tree). The 24,552 scan flops keep 60% of the area, and their clock
pins and the tree 79% of the logic power; what is left to take lies in
hold cells (517 um2), the scan links among them, and clock gating of the
3,354 flops without a gate, which inferred gates in synthesis could reach
(run 021, section 2). Hold at FF came out 0.6 ps under the 5.6 ps of 1.1.

5 Hand-off
==========

``make check-handoff`` on the 1.2 views ended
``Hand-off views in build/handoff: 24 checks, 0 failed`` with 13
broken-copy tests passing, the models within 0.65, 0.46 and 0.53 ps of the
block at SS, TT and FF. The GDS and LEF give 464.40 x 116.10 um. The table
of changes against the 1.1 views is in the integration notes, section 9.

6 The mended chain ends
=======================

Commit a3aa8a6 was built at 17:13 to 17:45 in the working build from its
own synthesis (unchanged). No chain starts or ends on an O2 register there.
Its standard-cell area is 14,884.9 um2 and its end-stage ECO left +24.2 ps
setup and +15.4 ps hold. ``signoff run --only clocks`` on that layout was
started at 17:45 and had not ended at 18:30, when this record was
committed, so the port skew item stays open in ``signoff/pending``.

7 Not run
=========

No whole sign-off of commit a3aa8a6 or a69c661 has run. The idle and
partial power of the mended layout were not measured.
