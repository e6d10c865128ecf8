.. ===========================================================================
.. 026_spare_trials.rst    Release 1.3 spare cell trials
.. ===========================================================================

=======================================
Run 026: release 1.3 spare cell trials
=======================================

1 Purpose
=========

Release 1.3 lays out the 1.2 RTL again on a re-derived outline with spare
cells for metal-only changes (specification, section 16). This run took the
new floorplan and spare stages from the first placement to GDS in the
working folder, at four threads, and judged each structure at the stage
that shows it. The release run that followed is run 027.

2 Floorplan and outline
=======================

The free east strip went to the pair channels (36.72 to 43.20 um), and the
core was derived from the 1.2 synthesis with 112 planned groups at
461.16 x 112.05 um, 52.1% at the start and 52.07% with the spares in. The
floorplan check passed with the new rule that the controls lie over the
centre channel, and failed on its broken copy.

3 Spare clock gates
===================

The first placement had six spare gates with their enables tied low. The
early sign-off run on its placed DEF failed:

::

    fail endpoints/func: 22 endpoints are unconstrained: scan_out[18],
         u_rx_filter.in_payload[314]$_DFF_P_/SI, ...
    fail endpoints/scan_shift: 24 endpoints are unconstrained: scan_out[18],
         u_reg_port.u_tod_status.stage1$_DFF_PN0_/D, ...

Each endpoint follows a spare flop on its chain. The timer stops the clock
at a clock gate whose enable is constant low, whatever the test enable, so
the spare flops launch nothing in either mode. A small netlist in the timer
showed the same with the test enable free and held at 1. The enable became
the QN of the domain's second reset stage, high during reset, and the early
run on the next placement passed ``constrained`` (19 of 19 items) and
``exceptions``.

The tree stage of that placement missed the clk_tod skew limit, 89.0 ps
against 80 ps, with clk_reg at 70.0 ps: the strip gates' flops arrived up
to 65 ps after the mean. The strip's twelve spare flops now hang on clk_reg
and clk_tod directly, and the skews came to 20.2 and 14.2 ps. clk_core with
four spare gates came to 284.7 ps of insertion and 31.2 ps of skew at the
tree stage.

One group straddled the west strip's edge, so its first flop stood in the
strip on clk_core, which the spare check failed. The planner now keeps each
group wholly on one side of the edge.

4 Routing
=========

The routes without spares, legalized straight after global placement,
ended 8 gcell edges over by one track each. With the spares in, the first
routes after repair ended 4 over and the repaired routes 9 over, all on M6
and M7 over the pillars' pin edges and the egress stack. M6 carries no pins
and was given the rest of its reserve (adjustment 0.05 to 0), after which
the routes without spares ended 4 over, the first routes with spares 1
over, the repaired routes at 0, and detailed routing ended with 0
violations.

5 Figures of the final trial layout
===================================

The planner placed 113 groups and 4 gates: 47 from the staggered grid, 22
for row space still beyond reach, 13 for clk_core flops and 31 for the
control units, with no point left uncovered. 14,686 of 166,464 gcells were
over 90% used in the routes without spares and were kept free of groups.

============================================  ===================
Figure                                        Trial
============================================  ===================
Standard cells after routing                  14,824.0 um2
Spare area and share                          197.1 um2, 1.33%
Standard cells with the spares aside          14,626.9 um2
Farthest cell from a group                    28.3 um
Farthest flop from a spare flop, clk_core     27.4 um
Setup and hold at global route, SS func       +45.9 / +35.7 ps
Hold at global route, FF                      +10.1 ps
Detailed routing violations                   0
Sign-off setup and hold, worst of all scenes  +61.7 / +8.6 ps
============================================  ===================

The sign-off's ``--only slack,electrical`` run on the trial passed both
groups (42 and 13 items). The spare check passed all eleven items on the
final DEF, the scan shift
simulation passed all 20 chains on the placed netlist, and the equivalence
proof of the placed netlist with the spares against the RTL ended
EQUIVALENT (8,320 instances of the netlist dropped as unobservable).
