.. ===========================================================================
.. 023_recovery_trials_2.rst    Release 1.2 recovery trials, second round
.. ===========================================================================

==================================================
Run 023: release 1.2 recovery trials, second round
==================================================

1 Purpose
=========

Run 022 missed the cell-area goal (14,829.3 um2 against 14,651 um2) and the
logic-power goal (17.347 mW against 16.08 mW), and read hold at FF at
+5.0 ps, under release 1.1's +5.6 ps. This run read where the area of the
run 022 layout went after synthesis, tried the levers that the reports
pointed to, and took five layouts (trials D to H) to global route or to GDS
at four threads each, beside tree trials at three threads. The RTL is the
folded 1.1 RTL, unchanged. Trial H became the release layout of run 024.

2 Findings on the run 022 layout
================================

Repair after synthesis. ``make measure-area`` on the layout of commit
a3aa8a6 (the run 022 netlist with mended chain ends) gave 935 um2 of
setup, slew, port and sizing repair against 880 um2 in 1.1. The slew and
capacitance repair (2,880 buffers, 317 um2) sits on the select nets of the
wide multiplexers: a path such as ``u_transmit_path.cycle[0]`` to
``g_slot[1].g_data_slice[14].data[62]`` runs through one ``BUFx24`` that
synthesis left with 265 loads (308 fF) and reached the flop at 973 ps of
slew before repair. Those trees are the function's fan-out and were left.

Hold repair. The hold cells came from three repairs: 3,340 after the tree,
1,912 after global routing (319 ends below the 15 ps margin) and 2,406 at
the ECO, where only 16 ends missed the margin, by 1.5 ps at most. By
default the repair also pads ends that meet the margin, for the wires to
come (``-hold_missed_only`` turns that off). On the same layout sign-off
read hold at FF on register-to-register paths at +18.3 ps (D pins) and
+15.5 ps (SI pins) at the least, against the flow's +13.5 ps before its ECO.

Port inputs. Sign-off's worst hold at FF (+5.0 ps) was on clk_core inputs
(``phy_rx_data[279]`` to ``u_rx_filter.in_payload[279]``). Timed again in
the flow on the run 022 database and its extracted SPEF, each input read
worse at sign-off by the figures below (sign-off less flow, hold at FF,
func mode).

====================  ======  ========  =======  =======
Inputs                Paths   Median    Least    Most
====================  ======  ========  =======  =======
``phy_rx_data``       512     -15.1 ps  -18.8    -9.3
other ``phy_rx_*``    10      -14.5 ps  -16.0    -12.9
``sw_tx_data``        512     -15.4 ps  -18.4    -13.3
other ``sw_*``        18      -14.3 ps  -16.6    -10.7
``reg_*``             67      +2.2 ps   +0.5     +18.4
``tod_*``             83      +0.8 ps   -1.6     +3.8
====================  ======  ========  =======  =======

The budgets count from the mean clock arrival, which the constraints
measure while they are read (``at_mean_arrival``). The flow read them
before its parasitics, so its reference register for clk_core sat 14 to
15 ps from the mean once wires were in. Read again after the SPEF in the
same session, ``in_payload[279]`` read +7.6 ps (sign-off +5.0) and
``sw_tx_data[267]`` +7.2 ps (sign-off +5.5); the worst hold of the session
became +3.8 ps against sign-off's +5.0 ps.

Scan order by clock arrival (design review, R34). On the tree stage's
database of commit a3aa8a6, with the chains of that commit, 430 SI pins
were under the 15 ps margin at FF and needed 5,573 ps in all (about 350
``HB1xp67``), while the routed layout carried 2,320 scan-link hold cells,
most of them from the two later repairs. A link's hold slack at zero skew
had a median of 23.1 ps. Modelled with that figure, ordering each chain by
clock arrival in 16 ps steps (location order within a step) would leave 86
of 24,533 links under 15 ps against 277, with the same scan wire
(118,173 um against 118,901 um). The reorder was not built: it reaches at
most the 350 cells of the first repair, and the padding that the later
repairs add was the larger share.

3 Clock tree
============

The leaf clusters were tried on the placement of commit a3aa8a6 with
``tests/targets/clock_tree.tcl`` on the tree stage's database (clk_core
outside the offsets, placement estimates).

===================  ======  =====  =========  =========  =========
Leaf clusters        Leaves  Trunk  SS max ps  SS skew    FF skew
===================  ======  =====  =========  =========  =========
30 within 30 um      2,416   389    311.8      58.2       52.3
40 within 50 um      1,878   394    286.3      37.1       33.4
(taken)
60 within 60 um      1,825   413    290.6      36.2       34.1
===================  ======  =====  =========  =========  =========

Fuller clusters took 538 ``BUFx8`` leaves (94 um2) out and made the tree
earlier and tighter, since fewer leaves mean fewer trunk branches to
balance. At 60 the trunk grew by 19 ``BUFx16f``.

4 Layout trials
===============

=====  ===========================================  ==================================
Trial  Change against the one before                Result
=====  ===========================================  ==================================
D      run 022 flow with clock gates inferred on    after the tree 14,434.7 um2 of
       every register set of four or more bits      cells (run 022: 14,601.7), 2,619
       sharing a load enable (368 gates for 2,155   hold cells; stopped at the first
       bits, synthesized 11,239.9 um2)              global routes, 8 gcell edges over
                                                    at (206.3, 58.1) um beside the
                                                    centre column, among the walkers'
                                                    registers
E      no gates; constraints read again after the   GDS: 14,711.2 um2, hold cells
       parasitics in the repair stages, hold        480.2 um2, tree 457.3 um2; 0
       margin 15 to 10 ps, leaf clusters 40 within  edges over; flow setup +32.8 ps,
       50 um                                        hold at FF +11.8 ps
F      E with clock gates except on the walkers     GDS: 14,632.2 um2, hold cells
       (273 gates for 1,627 bits, synthesized       446.4 um2, tree 465.2 um2; flow
       11,293.4 um2)                                +43.9 / +12.3 ps; sign-off slack
                                                    and electrical: setup +56.7 ps,
                                                    hold +10.7 ps (42 and 13 items
                                                    passed)
G      F with every hold repair mending misses      after the tree 14,381.7 um2, 2,378
       only                                         hold cells; stopped at global
                                                    route: 2 edges over at first, 1
                                                    after repair and three spread
                                                    rounds
H      F with only the ECO mending misses only      GDS: 14,570.5 um2, hold cells
       (taken)                                      381.4 um2; the ECO added 5 hold
                                                    cells where F's added 1,073; flow
                                                    +44.6 / +10.1 ps
=====  ===========================================  ==================================

Trial E's area came from a copy of ``scripts/measure_cells.py`` that also
took the ``remap<N>`` cells (306 logic cells and 73 inverters, 31.1 um2)
of its setup repair as setup repair: the committed script stops on a name
it has no class for, as it should, and trials F and H have none.
Equivalence of trial F's placed netlist with the RTL (``make equiv``, scan
enable held at 0) ended EQUIVALENT, exit 0, with the inferred gates.

Trial G shows how close the centre column is to its capacity: fewer hold
cells moved the placement enough to leave an edge over. Trial H keeps
trial F's placement and routing and changes only the ECO, so it routes as
F did.

5 Not run
=========

Power at any load was not measured on these trials; run 024 measures the
release layout, which is trial H's. A chain order by clock arrival was not
built (section 2). Gates on the walkers' registers with a floorplan change
in the centre column were not tried.
