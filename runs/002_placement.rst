.. ===========================================================================
.. 002_placement.rst    Floorplan and placement at four queues
.. ===========================================================================

=====================================
Run 002: floorplan and placement
=====================================

The netlist of run 001 was placed with ``make place`` (floorplan, scan flop
swap, taps, power grid, global placement, scan stitching, detailed
placement) at commit b9696b1 with the layout scripts of that day, on four
threads. Timing is at SS with ideal clocks, the offsets O1 and O2 as pin
latencies, 5% OCV and 30 ps setup uncertainty, scan flops in.

The outline comes from 52% starting utilization at a 4:1 aspect ratio.

=========================  ================================
Figure                     Value
=========================  ================================
Die                        487.08 x 121.77 um
Core                       482.76 x 117.45 um
Starting utilization       52.1%
Utilization after repair   54.7%
Placed cells               106,719
Threshold mix              RVT 86.5%, LVT 8.1%, SLVT 5.4%
Scan chains                18 of 1,322 or 1,323 clk_core flops,
                           96 clk_reg, 88 clk_tod
=========================  ================================

Setup slack of clk_core before and after detailed placement is given below.
Both stages show the same worst path, the scheduler's candidate selection.

==================  =========  ==========  =============================
Stage               WNS (ps)   TNS (ps)    Worst path
==================  =========  ==========  =============================
Global placement    -24.5      -257.4      u_queue_ctrl.head_pad to
                                           u_gate_scheduler.cand_read
Detailed placement  +19.5      0           u_gate_scheduler.read_rem to
                                           u_gate_scheduler.cand_first
==================  =========  ==========  =============================

Placed timing is within 5% of the period with margin, so no RTL change was
needed for placement. Equivalence of the placed netlist with the RTL was
proved (``make equiv``, exit 0, 13 macros compared at their pins), the early
sign-off run passed its checks, and the scan shift and four-state checks
passed on the placed netlist.

The picture shows the eight hold-buffer macros as four facing pairs, the
gate lists and stream table in the centre, and the west strip for the
clk_reg and clk_tod logic. The 20 um strip at the east edge stays empty,
which costs about 4% of the core, and the placer leaves cells out of the
west strip except the slow-clock logic.

.. image:: pictures/detail_place.png
