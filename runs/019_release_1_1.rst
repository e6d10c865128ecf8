.. ===========================================================================
.. 019_release_1_1.rst    Release 1.1 run from a clean clone, both parts
.. ===========================================================================

==========================================
Run 019: release 1.1 from a clean clone
==========================================

1 Purpose
=========

This run is ``make signoff PNR_THREADS=8 THREADS=8 SIGNOFF_ARGS=--record`` in
a fresh clone of commit c3b0b10 with an empty ``build/`` and an empty HOME,
started at 07:11 with the locked files beside the clone. It rebuilds
release 1.0 to its GDS, builds the release 1.1 ECO on that database, signs
off the ECO with ``signoff/harmonium_tsb_oversize.toml`` and runs every own
check on the ECO layout, then signs off release 1.0 with
``signoff/harmonium_tsb.toml`` and runs every own check on the 1.0 layout.
``make eco-check-handoff`` and ``make check-handoff`` (four threads each)
followed in the same clone, beside the 1.0 sign-off.

Commit c3b0b10 differs from db14478, the commit of run 018, in the bench
tests ``residue_wait`` and ``read_again`` of the ECO patch (3137d07) and in
documents. The layouts are those of run 018: the DEF bodies of the 1.0
database before fill, of the 1.0 final database and of the ECO's final
database have the same checksums in both clones, and so has the ECO's cell
list.

The timeline of the run is given below.

=========================================  ========
Step                                       Ended
=========================================  ========
1.0 synthesis to GDS                       07:36
ECO synthesis to GDS                       07:49
ECO sign-off (four jobs), from 07:50       09:35
Own checks on the ECO layout               09:37
1.0 sign-off (four jobs)                   11:04
Own checks on the 1.0 layout               11:05
=========================================  ========

``make signoff`` took 3 hours 54 minutes and exited 0. The ECO's sign-off
took 105 minutes and release 1.0's 86.

2 ECO sign-off
==============

The ECO's sign-off ended as below (excerpt of the run's log).

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 428 s
    PASS  equiv        6 of 6 items passed, 489 s
    PASS  rtl          6 of 6 items passed, 657 s
    PASS  slack        42 of 42 items passed, 1131 s
    PASS  bench        17 of 17 items passed, 1409 s
    PASS  coverage     3 of 3 items passed, 2234 s
    PASS  ir           2 of 2 items passed, 3005 s
    PASS  gatesim      24 of 24 items passed, 5401 s
    PASS  drc          3 of 3 items passed, 6124 s
    PASS  mutants      2 of 2 items passed, 6321 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS harmonium_tsb-oversize: 29 passed; not applicable:
    antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``: it wrote the 23
figures to ``runs/signoff.csv`` and compared none. The kit has no antenna
rules, no view is rebuilt, no macro is a hardened block and no fault is
listed. The frozen table held ports, pins, pin order, outline, clock tree
and placement, with 509 cells added, 408 removed, none moved or resized,
and 1,535 nets routed again (goals at most 1,000 and 5,000).

=====================================  ====================  ====================
Figure                                 Run 018               Run 019
=====================================  ====================  ====================
Setup, func, SS / TT / FF              +45.5 / +230.9 /      +45.5 / +230.9 /
                                       +290.8 ps             +290.8 ps
Setup, scan_shift, SS / TT / FF        +101.7 / +249.3 /     +101.7 / +249.3 /
                                       +326.0 ps             +326.0 ps
Hold, both modes, SS / TT / FF         +29.1 / +13.3 /       +29.1 / +13.3 /
                                       +5.6 ps               +5.6 ps
Clock-pin slew at TT                   39.4 ps               39.4 ps
IR drop, VDD / VSS                     1.47% / 1.37%         1.47% / 1.37%
Power, workload at TT                  95.0 mW               89.0 mW
Workload length                        34,760 ns             59,475 ns
Coverage, lines / branches             99.4% / 98.4%         99.4% / 98.6%
Mutants, all / control                 27 of 30, 18 of 20    27 of 30, 20 of 20
Bench, throughput / latencies          511.5 Gb/s, 8 / 7     511.5 Gb/s, 8 / 7
Cells, synthesized / placed            76,865 / 95,959       76,865 / 95,959
DRC, windows judged                    0 markers, 116 of     0 markers, 116 of
                                       576                   576
=====================================  ====================  ====================

The layout figures are those of run 018, as the layout is. The bench of
c3b0b10 runs ``residue_wait`` and ``read_again`` in its first entry, which
is the power workload: it is 24,715 ns longer with light traffic, so the
mean power falls by 6.0 mW while the macros' power stays at 71.1 mW. The
control draw now catches all 20 mutants, 90 and 92 included. The survivors
are 4, 9 and 21 of the full draw, as in release 1.0, with the reasons of
run 012, section 6 (each changes a register that a reset or the interface
protocol makes unobservable at the ports).

3 Release 1.0 sign-off
======================

Release 1.0's sign-off ended as below (excerpt of the run's log).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1165 s
    PASS  coverage     3 of 3 items passed, 1191 s
    PASS  bench        17 of 17 items passed, 2239 s
    PASS  ir           2 of 2 items passed, 2574 s
    PASS  gatesim      24 of 24 items passed, 4105 s
    PASS  drc          3 of 3 items passed, 4982 s
    PASS  mutants      2 of 2 items passed, 5178 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS harmonium_tsb: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Every figure that the run wrote to ``runs/signoff.csv`` for release 1.0
equals that of run 015: setup +45.5 / +229.6 / +290.6 ps (func, SS / TT /
FF), +100.9 / +248.2 / +325.9 ps (scan_shift), hold +29.1 / +13.3 / +5.6
ps, clock-pin slew 39.4 ps, IR drop 1.48% and 1.37%, power 102.6 mW,
coverage 99.4% of lines and 98.6% of branches, mutants 27 of 30 and 19 of
20 (survivors 4, 9, 21 and 91), 76,719 cells synthesized and 95,858 placed,
0 drc markers on 116 of 576 windows. ``frozen`` is not applicable, since
release 1.0 freezes nothing.

4 Own checks
============

Every own check passed on both layouts. The ECO's own checks ended with
``Own checks ended with 8 passed, 0 failed, 0 not run and 0 open`` and
those of 1.0 with the same line.

==========================================  ===================  ===================
Check                                       1.0 layout           ECO layout
==========================================  ===================  ===================
Scan shift                                  20 of 20 chains,     20 of 20 chains,
                                            clk_core 1,354       chain 6 of 1,355
                                            flops each           and chain 8 of
                                                                 1,359 flops
Four-state reset, RTL and netlist           15 of 15 outputs     15 of 15 outputs
Insertion clk_core, SS / FF                 345.6 / 209.2 ps     345.6 / 209.2 ps
Skew clk_core, SS / FF                      61.1 / 44.2 ps       61.2 / 44.2 ps
O1, SS / FF                                 -75.4 / -45.3 ps     -75.5 / -45.3 ps
O2, SS / FF                                 -47.7 / -24.8 ps     -47.7 / -24.7 ps
Hold-fix buffers at FF                      3.23%                3.23%
SLVT share                                  3.2% of 95,858       3.3% of 95,959
Write-port reset (R21)                      see below            none of 41
                                                                 registers
==========================================  ===================  ===================

``own-write-port`` reads the release 1.1 synthesis in both calls, since
only 1.1 claims R21; its tests run it on the 1.0 synthesis, where it fails
on the word select ``update0_high`` as it should, so R21 stays open in
release 1.0.

5 Hand-off
==========

Both hand-off checks ran in the same clone while the 1.0 sign-off ran, and
passed.

- ``make eco-check-handoff THREADS=4 PNR_THREADS=4`` (views of 1.1 in
  ``build/handoff_1.1/``, 09:41 to 09:53): ``Hand-off views in
  build/handoff_1.1: 24 checks, 0 failed`` and ``13 passed`` for the
  broken-copy tests. The Liberty models agree with the block's own timing
  within 1.37 ps at SS, 1.01 ps at TT and 0.72 ps at FF (limit 3 ps), in
  both modes.
- ``make check-handoff THREADS=4 PNR_THREADS=4`` (views of 1.0 in
  ``build/handoff/``, ended 10:08): ``Hand-off views in build/handoff: 24
  checks, 0 failed`` and ``13 passed``, within 1.36, 1.01 and 0.73 ps.

Each timing view is written in a session of its own, with one corner
loaded, from constraints without ``set_driving_cell``
(``flow/handoff.tcl``), so that the fast view carries the fast corner's
clock-to-output.

6 Pictures
==========

Made by ``make eco-pictures`` in the clone and reduced to 1,600 pixels.

.. image:: pictures/final_019.png

.. image:: pictures/eco_cells_019.png

The second picture shows the ECO's cells (green) beside the stream table.

7 Not done or open
==================

- Mutant survivors 4, 9 and 21 in both releases, and 91 in release 1.0
  (run 012, section 6, with the reason for 91 withdrawn in run 018).
- The drc check judged 116 of the 576 windows in each configuration.
- The smallest margins stay 4.4 ps of clk_core insertion at SS and 5.6 ps
  of hold at FF.
- ``record`` compared nothing in this run, which renewed
  ``runs/signoff.csv``; the only figure that moved is the ECO's power, for
  the workload given in section 2.
