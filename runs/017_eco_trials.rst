.. ===========================================================================
.. 017_eco_trials.rst    Release 1.1 ECO stages, first trials
.. ===========================================================================

=========================================
Run 017: release 1.1 ECO, first trials
=========================================

1 Purpose
=========

Release 1.1 adds the blocking of a stream after an oversize frame as a
functional ECO on the routed release 1.0 database (specification, section
14). This run built the ECO stages and tried them on a working build whose
1.0 database is the release build of run 015 (commit 991c5f8, the same
inputs as release 1.0). The patched copy was synthesized with the 1.0
settings (76,878 cells against 76,719, 24,562 registers against 24,556).
Five trials followed, each judged at global route before detailed routing.
The figures below come from the stage reports in ``build/eco/pnr/reports``.

2 Cone extraction
=================

Flat synthesis maps untouched logic differently from run to run. Compared by
structure alone, the patched synthesis differed from the routed netlist at
15,262 roots, and from the 1.0 synthesis at 15,242, nearly all outside the
filter. Limited to ``u_rx_filter``, whose RTL alone changed, 385 roots
differed in structure. Random simulation of both cones then set aside all
but 44 of them, which missed the access and count paths: the new term
``block_issue`` needs about ten conditions at once, which 512 random
patterns never met. With the leaf test added (a cone that reads other
registers is changed), 86 roots changed, as the RTL change predicts:

============================================  =====
Changed roots                                 Count
============================================  =====
``update0_value``, ``update0_handle``         39
table write mask and data bit 31              33
new flops                                     6
``update0_enable``, ``update0_high``          2
``access_pending``, ``stt_done``              2
``s3_hit0``, ``s4_pass``, ``cnt_rx_discard``  3
write-port gate enable                        1
============================================  =====

Their cones were copied with 473 logic cells, 368 cone nets were taken from
the database, and the sweep removed 407 1.0 gates.

3 Trials
========

The trials are listed below with the cause found and the change made.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Result
     - Cause and change
   * - 1
     - Setup -431.0 ps at SS on global routes, 33 endpoints.
     - The new cones, placed at the centre of their neighbours, drive long
       wires (32.8 fF at 511 ps of slew), and the 12-bit ``MAX_LEN``
       compare is a chain of six gates. Setup repair on global routes with
       every 1.0 cell held gave +26.8 ps.
   * - 2
     - Hold repair on global routes added 385 buffers across the block (19
       endpoints, such as ``u_tod_port.snapshot[8]``).
     - These were estimates of routed 1.0 nets, not real misses. Hold moved
       to the extracted rounds.
   * - 3
     - Extracted clock-pin slew of 73.7 ps at TT on ``s2_long``, and the 1.0
       repair round stopped.
     - The new flop sat on a leaf net stretched to its data cone. New flops
       now sit beside the clock sibling whose leaf they take.
   * - 4
     - Frozen check: 8 1.0 cells moved (up to 0.16 um), and the renamed
       register's names matched nothing.
     - The 1.0 repair round legalized the 1.0 cells that it resized. The ECO
       rounds now hold every 1.0 cell, and the cell list is written without
       Tcl braces.
   * - 5
     - The ECO rounds, timed as the sign-off times (run 016), read hold at
       5.6 ps at FF and added 1,468 hold buffers at 153 endpoints, then 919
       for one endpoint with an 8 ps margin.
     - The 1.0 margin of 15 ps. The rounds now repair to 5.5 ps, the largest
       gap left between their timing and the sign-off's.

In trial 1 the worst path ran from ``u_rx_filter.table_data[14]`` through
the compare chain to ``update0_enable``:

::

    0.7   23.7   66.0  630.0 v eco_oversize_cell_49/Y (OA331x1_ASAP7_75t_R)
    ...
    32.8  511.0  228.2 1313.3 ^ eco_oversize_cell_0/Y (OR3x1_ASAP7_75t_R)
    41.5  343.2  261.8 1575.1 ^ eco_oversize_cell_135/Y (AND2x2_ASAP7_75t_R)
                             1631.8   data arrival time
                             -431.0   slack (VIOLATED)

4 Result of the last trial
==========================

The last trial ran every ECO stage to the GDS. Detailed routing of the
changed nets took 12.6 s and left no marker. Neither repair round found
anything under its margins. The figures are those of the flow's own reports.

===========================  ===========  =========
Figure                       1.0 (start)  1.1 (ECO)
===========================  ===========  =========
Setup at SS, flow            +38.3 ps     +38.2 ps
Hold at FF, sign-off timing  +5.6 ps      +5.6 ps
Cells without fill           95,842       95,955
Cells added by the patch     \-           479
1.0 cells swept              \-           407
Nets routed again            \-           1,042
Router markers               0            0
Hold-fix cells               3.1%         3.1%
SLVT cells                   3.2%         3.4%
===========================  ===========  =========

The scan shift simulation passed on all 20 chains, two of which grew by the
six new flops (1,355 and 1,359 flops), and the four-state simulation of the
patched RTL knew every control output. The sign-off of this layout was not
run here; the release run (run 018) signs off both releases from a clean
checkout.

.. image:: pictures/eco_cells_017.png

The picture shows the ECO's cells (green) beside the stream table, left of
the centre cluster.
