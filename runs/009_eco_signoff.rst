.. ===========================================================================
.. 009_eco_signoff.rst    ECO on the routed layout and a full sign-off
.. ===========================================================================

===============================================
Run 009: ECO on the routed layout, sign-off
===============================================

1 Purpose
=========

Sign-off run 008 failed its clocks check on the clock-pin slew of sixteen
time counter flops behind one O2 tap (60.38 ps at TT against 60), and left
hold at FF with 1.3 ps. The ECO stage (``flow/eco.tcl``, commit 79bc20e)
now times the typical corner as well, holds every register and macro clock
pin to 55 ps there (the 60 ps limit less 5 ps for the flow's extraction,
which read 63.5 ps where sign-off read 60.4 ps), and repairs setup and hold
to the margins of the repair after the tree (10 and 15 ps) where routing
has eroded them. This run applies it to the routed database of run 008 and
signs the result off in full.

``make gds PNR_THREADS=8 THREADS=8`` redid only the ECO stage (10 minutes),
fill and the GDS merge (4.5 minutes), since no earlier input had changed.
A trial of the same script at four threads on a copy of the database gave
the same figures (``build/pnr_eco2``).

2 Results of the ECO
====================

The stage read, before and after its edits (``build/pnr/logs/eco.log``)::

    Before: setup 27.5 ps, hold 8.6 ps, 0 electrical violations,
            21 clock pins over 55.0 ps at TT
    ECO: 3437 cells new or resized (6 clock drivers for pin slew), 0 removed,
         14053 nets routed again, 0 router markers
    After: setup 29.4 ps, hold 18.1 ps, 0 electrical violations,
           0 clock pins over 55.0 ps at TT (worst 50.2 ps of 24555 pins)

Six taps grew: O1 taps 5, 6 and 12 from BUFx3 to BUFx4, O1 taps 8 and 9
from BUFx2 to BUFx4 in two rounds, and O2 tap 9 from BUFx2 to BUFx3. Their
clock pins had read 55.9 to 81.5 ps (SRAM clock pins) and 63.5 ps (the
sixteen time counter flops). Hold repair then found 33 endpoints under the
15 ps margin and inserted 3,269 hold buffers, with 162 cells resized.

The timing of the stage, in a session with SS, TT and FF loaded (ps)::

    scene              setup    hold
    SS_func             29.4    48.1
    TT_func            176.7    30.0
    FF_func            248.0    18.1
    SS_scan_shift      106.4    48.1
    FF_scan_shift      315.3    18.1

The finish stage, timed again with SS and FF alone on the filled layout,
read setup +29.2 ps at SS and hold +12.2 ps at FF (+113.9 ps setup in
scan_shift). The hold at FF thus reads about 6 ps better in a session that
also holds the typical corner; in run 008 the same comparison gave 8.6
against 7.9 ps. The cause is not established, and the repair margin of
15 ps absorbed it here.

The final layout has 118,348 cells (L 5.8%, R 90.3%, SL 3.9%) on
31,704 um2 of design area (56%), of which 7,669 are hold cells
(474.8 um2, 2.7% of the standard-cell area). Detailed routing left no
marker.

3 Own targets
=============

``make signoff`` ran ``make own-targets`` on ``final.odb`` with
``final.spef`` after the sign-off run.

==================================  =========  ==============  ==============
Target                              Limit      SS              FF
==================================  =========  ==============  ==============
Starting utilization                52%        52.9%
clk_core insertion, plain flops     350 ps     323.6 ps        196.9 ps
clk_core skew, plain flops          80 ps      30.8 ps         21.9 ps
clk_reg insertion, skew                        100.2, 12.8 ps  60.5, 11.8 ps
clk_tod insertion, skew                        114.5, 9.4 ps   68.0, 10.2 ps
O1 (plan -70 ps)                    +-20 ps    -82.6 ps        **-46.7 ps**
O2 (plan -50 ps)                    +-20 ps    -57.3 ps        -33.3 ps
Hold-fix buffers                    10%                        2.82%
SLVT share                          25%        3.9% of 118,359 cells
==================================  =========  ==============  ==============

O1 at FF misses by 3.3 ps and stays in ``signoff/pending``; the grown taps
moved O1 by 1.1 ps at SS and 0.8 ps at FF. The tests of the own targets
(11, each on a broken input) passed, and ``make own-targets`` exited with
an error for the O1 miss, which also ends ``make signoff`` with an error.
The scan shift simulation passed all 20 chains (24,542 scan flops) and its
four broken-chain tests, and the four-state simulation of the RTL and of
the netlist passed 15 of 15 outputs each, with its four tests.

4 Sign-off
==========

``make signoff PNR_THREADS=8 THREADS=8 SIGNOFF_OUT=build/signoff/full_009
SIGNOFF_ARGS=--record`` ran ``signoff run signoff/harmonium_tsb.toml -j 4
--record`` on this layout. It took 7,205 s, with the hand-off views and a
CI rehearsal sharing the machine for part of it. Its verdict::

    SIGNOFF PASS harmonium_tsb: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

============  =======  ======================================================
Check         Result   Note
============  =======  ======================================================
lock          pass
design        pass
bench         pass     17 of 17
coverage      pass     lines 99.4%, branches 98.7%
mutants       pass     survivors 9, 13, 20, 90 and 91, as in run 008
size          pass
structure     pass     one unread input listed (``scan_mode``)
placement     pass
grid          pass
crossings     pass     scan_shift only shifts chains and was not searched
equiv         pass     scan_en = 0, scan_mode = 0; scan outputs not compared
rtl           pass     as equiv
lvs           pass     fakeram macros as black boxes; no device extraction
electrical    pass
parasitics    pass
slack         pass     42 of 42
corners       pass     one set of RC rules for the slow and fast corners
macros        pass
power         pass     131 mW on the workload at TT
routing       pass
ir            pass     VDD 1.45% (10.2 mV), VSS 1.24%, at the stream table
gatesim       pass     24 of 24
drc           pass     0 markers; 128 of 637 windows; 16 stock rules
                       (104,300 markers) not judged
exceptions    pass
clocks        pass     22 of 22; clock-pin slew at TT 43.0 ps (limit 60)
constrained   pass
sdc           pass
goals         pass
record        n/a      figures written to ``runs/signoff.csv`` by this run
frozen, antenna, rebuilt, levels, faults: not applicable
============  =======  ======================================================

The clock-pin slew item reads::

    slew/func/TT: 43.014 ps (at most 60), u_time_servo.time_count[79]$_SDFF_PP0_/CLK;
        0 of 24542 pins over

The worst slacks of the slack check, from its setup and hold reports (ps;
run 008 in brackets)::

    corner  setup func      setup scan_shift  hold (both modes)
    SS      +36.6 (+34.0)   +109.1 (+109.3)   +43.4 (+25.4)
    TT      +181.3 (+193.3) +246.0 (+246.3)   +25.7 (+14.1)
    FF      +253.1 (+263.0) +319.0 (+319.2)   +11.7 (+1.3)

The worst hold path at FF is still an input port, ``phy_rx_data[268]`` into
``u_rx_filter.in_payload[268]``. The run's figures line::

    synth_cells=98392 die_area_um2=59312 core_area_um2=56700 cell_area_um2=17813
    wire_length_um=1.0408e+06 power_mw=130.98 period_ns=1
    setup_slack_ns=0.036616 hold_slack_ns=0.011744 timed_endpoints=1.0333e+05
    exceptions=16 excepted_endpoints=720

6 Open
======

- O1 at FF (``offset-O1-FF``) and the cell count (``limits-cells``), as in
  run 008.
- The global-route overflow against the derated capacity is that of run 008;
  the ECO's incremental routes left an overflow of 23 before their reroute
  passes, and detailed routing is clean.
- The hold at FF read in the ECO's session with three corners is about 6 ps
  better than in the finish stage with two; the cause is not established.
- Mutant survivors 9, 13, 20, 90 and 91 need better tests.

5 Hand-off views
================

``make check-handoff PNR_THREADS=8 THREADS=4`` wrote the views of this
layout and checked them: 13 checks passed (ports, LEF pins and edges,
supplies on M8 and M9, one Liberty model a corner at 0.63, 0.70 and 0.77 V,
mean output delays 557.2, 397.3 and 300.3 ps at SS, TT and FF, SPEF ports,
GDS outline, both SDC files standing alone), and the ten broken copies each
failed the check as they should.

7 Picture
=========

``runs/pictures/final.png`` and ``final_wiring.png`` show the final layout
of this run (``make build/pnr/final.png build/pnr/final_wiring.png``,
reduced to 1,200 pixels wide).
