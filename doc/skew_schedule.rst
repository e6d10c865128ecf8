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
buffer for each cluster of offset pins (13 for O1, 12 for O2), each fed from
the tree net whose arrival brings the cluster nearest its target, and then
sized. After the tree the constraints are read again with propagated clocks.

A tap is a buffer delay, so an offset shrinks at FF with the tree around it.
The first full pass measured each offset at FF at 0.58 of its SS value (runs
008 and 009), so one value for both corners would leave a window of about
4 ps at SS. The plan therefore fixes each offset at both corners before the
build, the FF value being the SS value times 0.58 and rounded:

    O1   -70 ps x 0.58 = -40.6, planned -41 ps at FF
    O2   -50 ps x 0.58 = -29.0, planned -29 ps at FF

The taps are built for the SS plan. They are tuned in up to three rounds
against the mean arrival at the plain flops, and legalization and retuning
alternate, up to four times, until each group's mean lies within 3 ps of its
target. The routed offset must lie within 20 ps of its plan at each corner and
within 150 ps, and hold at FF is closed with the offset that results.

The schedule is carried by three files. ``flow/settings.tcl`` holds the
planned values (``clock_offsets``), which the tree stage builds.
``constraints/common.sdc`` gives each group its SS plan as a clock latency on
its pins until the tree exists, and propagated clocks after it. The hand-off
constraints carry no latency of their own, since the taps are cells of the
routed netlist and the SPEF.

3 Planned and built values
==========================

The planned values come from the timing plan. The built values are the
mean arrival of each group against the mean arrival of the plain clk_core
flops. The tree stage measures them at SS on placement estimates; ``make
own-targets`` measures them at SS and FF on the extracted final layout. The
target is within 20 ps of plan at both corners and no more than 150 ps.

======  =======  =========  ============  ==========  ==========
Offset  Planned  Built for  Tree stage    Final, SS   Final, FF
======  =======  =========  ============  ==========  ==========
O1      -70 ps   -85.3 ps   -84.3 ps      -82.6 ps    **-46.7 ps**
O2      -50 ps   -59.2 ps   -58.1 ps      -57.3 ps    -33.3 ps
======  =======  =========  ============  ==========  ==========

The build targets and tree-stage values are from run 008
(``runs/008_full_signoff.rst``) and the final values from run 009
(``runs/009_eco_signoff.rst``), whose ECO stage grew six taps whose clock
pins were over the slew limit at TT (O1 taps 5, 6, 8, 9 and 12 and O2 tap
9); that moved O1 by 1.1 ps at SS and 0.8 ps at FF. O1 misses its plan at
FF by 3.3 ps and stands in ``signoff/pending``: on the extracted layout
both offsets at FF came out about 0.58 of their SS values rather than
0.62, which leaves only SS values from -90 to -85.8 ps that meet both
corners. A second build in run 008 aimed O1 at -89.7 ps with a finer step
and ended at -84.8 ps, since legalization moves the taps after they are
tuned; it was stopped after the tree stage.

The taps load the upper levels of the tree. The mean arrival at the plain
clk_core flops at SS rose from 286.1 ps before the taps to 327.1 ps after
them on the tree stage's estimates (run 008). On the extracted final layout
of run 009 the latest plain flop is clocked at 323.6 ps and the skew is
30.8 ps at SS (196.9 ps and 21.9 ps at FF), within the 350 ps and 80 ps
targets.
