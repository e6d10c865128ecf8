.. ===========================================================================
.. 020_baseline_1_1.rst    Release 1.1 baseline rebuilt and measured by class
.. ===========================================================================

==============================================================================
Run 020: release 1.1 baseline rebuilt from its commit and measured by class
==============================================================================

1 Purpose
=========

Release 1.2 is judged against a rebuilt release 1.1. This run rebuilt
release 1.1 from its commit c3b0b10 and measured its layout by class with
the measurement targets: area, hold cells, and power at full, partial and
idle load. The classes and the loads are those of the measurement document.

2 Rebuild
=========

A git worktree of c3b0b10 was made outside the repository, with its build
folder in ``/var/cache/harmonium-tsb/base11_build``. From that empty folder,
``make eco-gds PNR_THREADS=8 THREADS=8`` rebuilt the release 1.0 database
and the release 1.1 ECO layout on it, starting at 12:46 on 2026-12-23. The
steps ended as below, read from the times of their outputs.

==================================================  ========
Step                                                Ended
==================================================  ========
1.0 synthesis                                       12:47
1.0 layout through the end-stage ECO (eco_check)    13:12
Patched copy and its synthesis                      13:13
ECO cones, patch, repair and routing                13:16
ECO end-stage rounds and final views                13:24
ECO GDS                                             13:26
==================================================  ========

The ECO starts from the 1.0 database after its end-stage ECO, so
``eco-gds`` does not run the 1.0 finish stage. The 1.0 fill, final DEF and
GDS were not built in this run.

The DEF bodies (every line but comments, the DATE line and the generated-by
lines, hashed with sha256) and the ECO's cone list (the whole file) have
the checksums of run 019:

::

    f7fd2f0234ca1c2a499f40c6b092998ef1f50120e81e65c2a6db2cdfa165ac12  pnr/eco_check.def, body
    da283e63addde54b4043ce160836a7626b4c4ced50e80c92551a97259dca082b  eco/pnr/final.def, body
    60eca3b88548022a8cdec18dddef65983a627b6cbf8a52abbb70876b820e21a0  eco/pnr/cones.rpt

The first is the 1.0 database before fill, the second the ECO's final
layout. The baseline layout is therefore that of run 019, and its sign-off
figures are run 019's (setup +45.5 ps at SS, hold +5.6 ps at FF, 15,925 um2
of standard cells over 95,959 cells). The sign-off was not run on the
rebuild, because the lock check of an old commit compares it with today's
lock. The row of this run in ``runs/runs.csv`` carries run 019's figures
for the same reason.

3 Area by class
===============

The measurements ran from a work tree with the measurement scripts, with
the results in ``build/measure/base11``. The layout was placed from the 1.0
synthesis, so that netlist comes first and the ECO's synthesis second. The
area was measured with the command below, in 9.1 s.

::

    B=/var/cache/harmonium-tsb/base11_build
    make measure-area MEASURE_LAYOUT=$B/eco/pnr \
      MEASURE_NETLIST="$B/syn/harmonium_tsb.v $B/eco/syn/harmonium_tsb.v" \
      MEASURE_ECO_START=$B/pnr/detail_route.def MEASURE_ECO_END=$B/pnr/eco_check.def \
      MEASURE_DIR=build/measure/base11

The area of each class is given in the table below (``area/area.txt``).

==================================  =======  ========  ======
Class                               Cells    um2       Share
==================================  =======  ========  ======
Flops (24,552 scan, 10 other)        24,562   8,954.0   56.2%
Inverters behind a flop's QN         10,362     453.4    2.8%
Other inverters                       2,717     119.1    0.7%
Logic                                30,316   3,775.1   23.7%
Clock gates                             386     101.3    0.6%
Clock tree (2,392 clkbuf, 22 taps)    2,414     599.9    3.8%
Hold cells (7,470 hold, 517 HB)       7,987     513.9    3.2%
Setup repair, rebuffer                7,205     548.8    3.4%
Slew and capacitance, load_slew         305      29.0    0.2%
Port buffers, input and output        1,760     128.9    0.8%
Clones                                    0       0.0    0.0%
Resized, drive                        2,074     173.4    1.1%
Resized, threshold flavour only       5,855     527.9    3.3%
Ties                                     16       0.7    0.0%
Standard cells                       95,959  15,925.4  100.0%
Taps (not in the total)               9,014     262.8
Fill (not in the total)              56,045   1,166.2
Decap (not in the total)             90,357  19,564.2
Macros (not in the total)                13  13,623.5
==================================  =======  ========  ======

The standard-cell total is the sign-off's ``cell_area_um2`` of run 019
(15,925.38 um2). The logic and inverter rows hold the 473 cells of the
oversize ECO (48.8 um2) and the 10 scan muxes. The sizing of the resized
cells added little area against their synthesized masters:

::

    function             cells  area um2  added um2
    inverters behind QN  2,040     114.4      +23.9
    logic                4,303     511.8       +6.4
    other inverters      1,586      75.1       +1.7

The end-stage ECO of the 1.0 layout (``detail_route`` to ``eco_check``)
made 2,491 cells new or resized (2,220 new, 271 resized), 2,479 of them
hold cells.

4 Hold cells by path class
==========================

The hold cells were measured with the command below, in 29 s. Each mode
and corner is timed in a session of its own at four threads, with the
extracted parasitics of the final layout.

::

    make measure-hold MEASURE_LAYOUT=$B/eco/pnr MEASURE_DIR=build/measure/base11

The four sessions reported as below (``hold/hold.log``).

::

    Hold cells 7987, endpoints 5493
    Scene SS_func: 5493 endpoints, 5492 timed, worst hold 30.36 ps (8 s)
    Scene SS_scan_shift: 5493 endpoints, 5493 timed, worst hold 30.36 ps (7 s)
    Scene FF_func: 5493 endpoints, 5492 timed, worst hold 5.61 ps (6 s)
    Scene FF_scan_shift: 5493 endpoints, 5493 timed, worst hold 5.61 ps (7 s)

The worst hold at FF is that of the sign-off (5.6 ps), and at SS it reads
30.36 ps against the sign-off's 29.1 ps. The hold cells are split by the
class of the endpoints they serve in the table below, with the mode and
corner of each endpoint's smallest hold slack (``hold/hold.txt``).

====================  =========  =====  =====  ======  =========  ==========================
Path class            Endpoints  Cells  um2    Min ps  Median ps  Setting
====================  =========  =====  =====  ======  =========  ==========================
Scan link (SI)            1,407  1,724  103.8    17.7       32.2  FF, both modes
Port input                1,166  2,519  188.9     5.6       23.3  FF, both modes
Clock-gate enable             1      0    0.0   131.5      131.5  FF, both modes
SRAM input                   83     83    4.9    31.2       43.0  FF, both modes
Flop-to-flop (D)          2,710  3,523  208.2    21.9       33.4  FF, both modes (3,518),
                                                                  func (1), scan_shift (4)
Output port                 126    138    8.2    50.2       61.8  FF, both modes
Total                     5,493  7,987  513.9
====================  =========  =====  =====  ======  =========  ==========================

Every class is set at FF, and all but 5 cells serve endpoints whose
smallest slack is the same in both modes. The largest single sources are
the input ports ``phy_rx_data`` (1,361 cells) and ``sw_tx_data`` (955), and
the receive filter's payload stages ``s1_payload`` to ``s6_payload``
(2,374 cells from flop to flop). 33 hold cells serve endpoints of more than
one class, and 141 endpoints are reached only through logic.

5 Power by group
================

The idle and partial loads are sign-off power runs of their own on the
rebuilt layout, made with the command below at four jobs. The idle run took
13 minutes (13:26 to 13:39) and the partial run 14 minutes (13:39 to
13:53). In both the power check passed with 100% of 392,311 pins annotated.

::

    make measure-power-idle measure-power-partial MEASURE_LAYOUT=$B/eco/pnr \
      MEASURE_NETLIST="$B/syn/harmonium_tsb.v $B/eco/syn/harmonium_tsb.v" \
      MEASURE_DIR=build/measure/base11

The full load is the sign-off workload, whose power table run 019's ECO
sign-off wrote for the same layout. It was grouped with the command below,
in 7.8 s.

::

    make measure-power-full \
      SIGNOFF_POWER=/var/cache/harmonium-tsb/rel12/build/signoff/harmonium_tsb-oversize/power/instances.tsv \
      MEASURE_LAYOUT=$B/eco/pnr \
      MEASURE_NETLIST="$B/syn/harmonium_tsb.v $B/eco/syn/harmonium_tsb.v" \
      MEASURE_DIR=build/measure/base11

The power of each group at TT is given in the table below
(``power_full/groups.txt``, ``power_partial/groups.txt`` and
``power_idle/groups.txt``). Each load is the whole run of its bench entry,
prelude included.

=======================  =========  =========  =========
Group, mW                Full       Partial    Idle
=======================  =========  =========  =========
Workload                 workload   schedule   sync
Run length               59,475 ns  27,028 ns  27,518 ns
Clock tree and gates     5.789      4.759      4.264
Flops                    8.252      5.369      4.185
Hold cells               0.285      0.056      0.006
Combinational logic      3.544      1.530      0.413
Logic                    17.870     11.714     8.868
Macros (Liberty)         39.583     39.504     39.439
Macros (sign-off)        71.083     71.004     70.939
Sign-off ``power_mw``    88.953     82.719     79.807
=======================  =========  =========  =========

The logic row equals the sign-off's ``power_mw`` less its
``macro_power_mw`` at each load, as the script checks:

::

    logic (power - macros) 17.870 mW; this table 17.870 mW
    logic (power - macros) 11.714 mW; this table 11.714 mW
    logic (power - macros) 8.868 mW; this table 8.868 mW

The clock gates take 0.203, 0.157 and 0.134 mW of the clock tree group.
Within combinational logic at full load, the setup repair's rebuffer cells
take 1.078 mW, the synthesized logic 1.020 mW, the resized cells 0.613 mW,
the inverters 0.456 mW and the port buffers 0.302 mW.

6 What the baseline says
========================

The area that a new implementation can recover lies outside the flops,
which hold 8,954 um2 of the 15,925.4 um2. Synthesized logic takes
3,775 um2. The layout's repair adds 549 um2 of setup buffers, 29 um2 for
slew and capacitance and 129 um2 of port buffers, and resizing another
701 um2. The hold cells take 514 um2, the clock tree 600 um2, and the
inverters behind a flop's QN 453 um2.

Of the 17.87 mW of logic power at full load, the flops take 8.25 mW, the
clock tree 5.79 mW, combinational logic 3.54 mW and the hold cells
0.29 mW.

The targets of release 1.2 follow from these figures.

==================================  ==============================
Figure                              Release 1.2 limit
==================================  ==============================
Standard-cell area                  <= 14,651 um2 (8% below
                                    15,925.4 um2)
Logic power, full load              <= 16.08 mW (10% below
                                    17.870 mW)
Logic power, partial load           <= 11.714 mW
Logic power, idle                   <= 8.868 mW
==================================  ==============================

7 Not done or open
==================

- The sign-off was not run on the rebuild, since the lock check of c3b0b10
  compares it with today's lock. The sign-off figures are run 019's, whose
  layout this is.
- The 1.0 finish stage was not run, so the 1.0 final DEF and GDS were not
  rebuilt or compared here.
- The full-load power table is that of run 019's sign-off, not a new run
  on the rebuild.
