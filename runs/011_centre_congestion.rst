.. ===========================================================================
.. 011_centre_congestion.rst    Global-route overflow at the egress stack
.. ===========================================================================

==================================================
Run 011: global-route overflow at the egress stack
==================================================

1 Purpose
=========

Runs 006 to 009 ended global routing with 428 gcell edges (455 tracks) over
the capacity left after the 25% layer adjustment, all with free tracks,
over the centre cluster below the north pins. Detailed routing was clean,
but a layout must reach detailed routing with no global-route overflow.
This run finds the cause, changes the floorplan and placement there, and
repeats the flow from the floorplan to global routing on the netlist of
run 009.

2 Cause
=======

The first global route of run 009 was repeated on its ``cts_repair.odb``
with the stage's settings and gave the same 428 edges. The capacity and
usage of every gcell were then read per layer. Every overflowing edge is
horizontal, as the table below shows, and 407 of the 428 lie in the column
of the egress gate list stack (x = 214.9 to 225.4 um).

=====  =========  =====  ======  ================  ===============  =========
Layer  Direction  Edges  Tracks  Band above stack  Over the stack   Elsewhere
=====  =========  =====  ======  ================  ===============  =========
M2     east-west  67     70      65                0                2
M4     east-west  128    152     117               0                11
M6     east-west  233    233     96                129              8
=====  =========  =====  ======  ================  ===============  =========

The SRAMs obstruct M1 to M4 over their whole area, so M6 is the only
east-west layer over the 8.36 um wide, 86.2 um tall egress stack. The wires
between the group gap (west of the stack) and the centre channel (east of
it) cross the column on M6 or through the bands at its ends. Across
x = 220 um the global routes carried 627 nets in the north band, 703 on M6
over the stack and 183 in the south band. Most of them are short: 937 of the
1,330 nets in the north band and over the stack join cells between pillar 3
and the stack to cells in the centre channel. The stack also stood 2.16 um
higher than the pillars, so the north band above it was 14.0 um tall
against 16.2 um above the pillars.

The band above the stack held 479 cells at 51% of its area with 17.1 signal
pins per um2, against 41% and 11.2 pins per um2 over the whole core and 32%
and 9.1 in the band below the stack. These cells took the M2 and M4 tracks
that the crossing wires needed.

The other suspects were ruled out:

- Only the 24 control pins of the north edge stand over the centre cluster,
  about 0.8 um apart over the centre channel and none over the stack. They
  are on M5 and M7, which show no overflow.
- The 2.16 um channel between the stacked macros holds no overflowing edge.
- The layer adjustment is the same 25% on every layer. Cutting it to 10 to
  20% on M6 in trial routes left 1 to 45 edges over, and raised the router's
  estimate of its tightest area to 105 to 120% of what detailed routing can
  fill, so it moves the problem rather than removing it.

3 Fix
=====

The changes and their reasons are listed below.

==========================  ==========================================================
File                        Change
==========================  ==========================================================
``flow/floorplan.tcl``      Both centre stacks end level with the pillar tops and take
                            their extra 2.16 um from the south band, which carries
                            183 of the 1,513 crossing nets. The north band above the
                            egress stack grows from 14.0 to 16.2 um.
``flow/settings.tcl``       The centre channel grows from 20.0 to 28.64 um, which
                            takes 2.16 um from each pair channel (45.36 to 43.2 um).
                            The logic at the egress pins then has room on the east
                            side of the stack rather than across it.
``flow/global_place.tcl``   The bands between the ends of the egress stack and the
                            core edges are held to 25% cell density while the cells
                            are spread. The blockages are found from the egress
                            master and the core area, and are removed before
                            legalization, which would flag the taps under them.
``flow/global_route.tcl``   The stage counts the gcells over the adjusted capacity
                            from the router's gcell grid after the first routes and
                            after the repair, writes the grid to
                            ``reports/congestion_grid.txt`` and fails on any
                            overflow. The router itself ends with overflow whenever
                            free tracks remain, which is how run 009 went on.
==========================  ==========================================================

4 Trials
========

Each variant below was placed from the floorplan or from global placement
through detailed placement, and routed once without the clock tree, at two
threads. The unchanged flow gave 415 edges in this set-up against 428 after
the tree, at the same place.

=============================================================  ======  ========
Variant                                                        Edges   WNS ps
=============================================================  ======  ========
Unchanged flow                                                 415     -4.2
Placer given the 25% layer adjustment                          792     -59.3
Bands at 25%, kept through legalization                        134     +12.9
Bands at 10%, kept through legalization                        208     -28.7
Bands blocked, kept through legalization                       213     -3.1
Bands at 25%, during global placement only                     109     +13.7
Stacks level with the pillar tops                              99      -33.1
Stacks level, bands at 25%                                     81      -11.4
Stacks level, bands at 25%, stack gap 6.48 um                  120     -44.2
Stacks level, bands at 25%, egress stack beside pillar 3       70      +10.6
Stacks level, centre channel 28.64 um                          90      -14.1
Stacks level, bands at 25%, centre channel 28.64 um (chosen)   42      +12.9
The chosen variant, placement density 0.55                     19      -13.9
The chosen variant, routability target 0.9                     30      +31.5
The chosen variant, both of the above                          53      +23.3
=============================================================  ======  ========

The last edges move from trial to trial between the egress stack and the
north ends of pillars 1 to 3, at or below 100% of what detailed routing can
fill, and no variant reached zero. The placement density and routability
target were left unchanged, since their gains did not add up.

5 Results
=========

The flow was repeated in ``build/pnr`` (a copy of run 009) with
``make build/pnr/global_route.odb PNR_THREADS=4 THREADS=4`` on run 009's
synthesized netlist, so every stage from the floorplan to global routing ran
again. The first clock tree run ended on a termination signal from outside
the flow and was started again. The global route stage then stopped on its new check::

    [INFO GRT-9010] 50 gcell edges exceed the adjusted capacity by 51 tracks; all have free tracks.
    STAGE FAILED: global route leaves 50 gcell edges 51.0 tracks over the adjusted capacity

The same stage with the check turned into a message, in ``build/route_probe``,
went on through the repair: the incremental routes left 30 edges (31 tracks),
against 433 in run 009. The figures of both runs are given below (setup and
hold in ps at SS in func, hold also at FF).

===============================  ===================  ===================
Figure                           Run 009              Run 011
===============================  ===================  ===================
First routes, edges (tracks)     428 (455)            50 (51)
M2, M4, M6 edges                 67, 128, 233         6, 12, 32
Edges in the egress column       407                  19
Tightest area, of what detailed  114%                 100%
routing can fill
Setup before repair (TNS)        -58.0 (-632.8)       -5.7 (-5.7)
Hold before repair, SS and FF    +2.0, -10.2          +4.8, -4.7
After repair, edges (tracks)     433 (446)            30 (31)
Setup after repair               +25.1                +31.9
Hold after repair, SS and FF     +40.6, +15.0         +33.9, +15.0
Cells after repair               115,079              114,763
===============================  ===================  ===================

The tree stage gave +25.8 ps setup and +14.9 ps hold at FF (run 009: +31.2
and +15.0). The 50 remaining edges are spread: 19 in the egress column
(15 of them on M6 over the upper egress macro), 7 at pillar 1, 9 at pillar 2,
8 at pillar 3, 5 in the north band of the centre channel, and one each in
the group gap and above the stream gate lists.

6 Pictures
==========

``runs/pictures/congestion_before.png`` and ``congestion_after.png`` show the
east-west usage of the first global routes over the whole die, from 50% up,
before and after the change. Both were drawn by ``flow/congestion_picture.tcl``
on ``cts_repair.def`` with ``PICTURE_STAGE=cts_repair`` and
``PICTURE_WIDTH=1600``, from the gcell file of the repeated route of run 009
(``PICTURE_GRID``) and of this run, and reduced to 64 colours. After a
global route stage that passes, ``make build/pnr/congestion.png`` draws the
same picture.

7 Open
======

- Global routing still ends with 50 edges over the adjusted capacity, so
  the stage fails and no detailed routing was run on this layout. The
  remaining edges are spread over the north ends of the macro columns of
  pairs 0 and 1 and the centre, where M6 is the only east-west layer, and no
  placement variant tried here took them to zero.
- Timing after repair comes from the run with the check turned off; the
  flow itself stops before it.
- The change was not tried on the smaller die. The bands are found from the
  egress master and the core, and the stack position from the pillars, so
  they follow a new outline; the centre channel stays 28.64 um and takes
  its width from the pair channels.
- The floorplan and scan target check (``tests/check_floorplan.py``) passed
  on the placed layout of this run (6 of 6). Its broken-copy tests,
  equivalence and the early sign-off were not run.
