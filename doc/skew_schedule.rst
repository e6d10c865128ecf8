.. ===========================================================================
.. skew_schedule.rst    Intentional clock offsets of clk_core
.. ===========================================================================

===============================
harmonium-tsb skew schedule
===============================

1 Offsets
=========

Two loops of the block are fixed at one clk_core cycle, the gate-list
walker's advance and the time counter's add with the rate word, and the SRAM
macros have a slow clock-to-output. Two groups of clock pins are therefore
clocked early on purpose. Every other register of clk_core is balanced to the
mean arrival, and no port register carries an offset.

The offsets and the paths they serve are listed below. An early offset gives
the group's outputs more time and takes the same time from the paths into the
group.

======  ================================  ==================================
Offset  Endpoints                         Paths served
======  ================================  ==================================
O1      clock pins of all 13 SRAM macros  SRAM read data into the walkers'
        (14 pins, the stream table has    entry registers, the hold-buffer
        separate read and write clocks)   read registers and the filter
                                          compare, and the 50 ps input hold
                                          of the SRAMs at FF without
                                          hold-fix buffers
O2      ``u_time_servo.time_count*`` and  the time into the walkers' expiry
        ``u_time_servo.rate_trim*``       compares, the framer's timestamp
        (128 register clock pins)         and the receive timestamp; the
                                          counter's own loop is unchanged
======  ================================  ==================================

Paths into an early group lose the offset, so SRAM address and write data
come from registers beside the macros, and the servo's step and trim selects
carry the margin to absorb O2 (about 235 ps and 370 ps at synthesis).

2 Implementation
================

Before the clock tree exists, the constraints give each group its planned
offset as a clock latency on its pins (``constraints/common.sdc``). The tree
stage (``flow/cts.tcl``) takes the offset pins off the net, builds the tree
for the plain registers, then hangs each group on taps of its own: one tap
for each cluster of SRAM clock pins, and a trunk with leaves for the servo
registers. The taps are tuned in up to three rounds against the mean arrival
at the plain flops, and legalization retunes a tap that drifted. After the
tree the constraints are read again with propagated clocks.

3 Planned and built values
==========================

The planned values come from the timing plan. The built values below are the
mean arrival of each group against the mean arrival of the plain clk_core
flops at SS, as the tree stage measures them after legalization, for the
current layout (run 006, ``runs/006_reset_fix_route.rst``) and the layout
before it (run 005). The target is within 20 ps of plan and no more than
150 ps.

======  =========  ================  ==================  ================
Offset  Planned    Built, run 006    Spread, run 006     Built, run 005
======  =========  ================  ==================  ================
O1      -70 ps     -69.7 ps          -77.2 to -59.7 ps   -69.1 ps
O2      -50 ps     -30.3 ps          -46.1 to -23.1 ps   -54.7 ps
======  =========  ================  ==================  ================

O2 lies 19.7 ps from its plan in run 006, just inside the tolerance, because
legalization moved its leaf buffers after the trunk was tuned. Outside the
offsets, the clk_core tree of run 006 has a mean insertion delay of 291.5 ps
and a skew of 26.3 ps at SS, within the 350 ps and 80 ps targets. Figures at
FF and from extracted parasitics come from ``make own-targets`` and are given
in the README.
