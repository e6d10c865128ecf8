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
buffer for each cluster of offset pins (section 3 gives the counts), each fed from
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
target. Every endpoint of a group must lie within 20 ps of its plan at each
corner and within 150 ps, and hold at FF is closed with the offsets that
result. Each O1 SRAM clock pin has a tap of its own, and O2 takes up to 16
pins a tap. When the ECO stage repairs the slew at a tap's clock pins, it
chooses the size and the tree net that keep the tap's pins inside the
window, and it stops where none does.

The schedule is carried by three files. ``flow/settings.tcl`` holds the
planned values (``clock_offsets``), which the tree stage builds.
``constraints/common.sdc`` gives each group its SS plan as a clock latency on
its pins until the tree exists, and propagated clocks after it. The hand-off
constraints carry no latency of their own, since the taps are cells of the
routed netlist and the SPEF.

3 Planned and routed values
===========================

The built values are the arrival of each offset pin against the mean arrival
of the plain clk_core flops. The tree stage measures them at SS on placement
estimates. The own target ``tests/targets/clock_tree.tcl`` measures every pin
at SS and FF on the extracted final layout and judges each one against its
plan within 20 ps, and no more than 150 ps. Up to release 1.3 it judged the
group means. The values of run 015, the release run, are listed below (ps).

======  =======  =======  ==========  ==========  ==========  ==============
Offset  SS plan  FF plan  Tree stage  Routed, SS  Routed, FF  Largest, SS/FF
======  =======  =======  ==========  ==========  ==========  ==============
O1      -70      -41      -69.9       -75.4       -45.3       108.2 / 63.6
O2      -50      -29      -48.9       -47.7       -24.8       60.0 / 36.0
======  =======  =======  ==========  ==========  ==========  ==============

O1 hangs on 13 taps and O2 on 9. O1 at SS moved from the tree stage's
estimate of -69.9 ps to -75.4 ps on the extracted routed layout. The ECO
stage resized 3 clock drivers for pin slew in this run; which change moved O1
was not traced. On the routed
layout the FF offsets came out 0.60 (O1) and 0.52 (O2) of the SS ones,
against the 0.58 of the plan; both stay within 20 ps of their FF plans.

Outside the offsets the latest plain clk_core flop is clocked at 345.6 ps at
SS and 209.2 ps at FF, with a skew of 61.1 ps and 44.2 ps, within the 350 ps
and 80 ps targets (run 015).

4 Release 1.1
=============

The release 1.1 ECO keeps the clock tree of release 1.0. Its new flops hang
on existing leaves of their clock gates beside a sibling flop, and the taps
of both offsets are unchanged. O1 gains paths in release 1.1: the stream
table's read bits 30 and 31 (``BLOCK_OVERSIZE`` and ``BLOCKED``) are read into
``u_rx_filter.table_data`` as in release 1.0, and from there now feed the
filter's pass and block decision and the blocking write's forwarding in
stage 3. The offsets of the ECO layout are listed below (ps).

======  =======  =======  ==========  ==========  ==============
Offset  SS plan  FF plan  Routed, SS  Routed, FF  Largest, SS/FF
======  =======  =======  ==========  ==========  ==============
O1      -70      -41      -75.5       -45.3       108.3 / 63.7
O2      -50      -29      -47.7       -24.7       59.9 / 36.0
======  =======  =======  ==========  ==========  ==============

Outside the offsets the latest plain clk_core flop is clocked at 345.6 ps at
SS and 209.2 ps at FF, with a skew of 61.2 ps and 44.2 ps. These are the own
target's figures on the ECO layout of runs 018 and 019 (the release 1.1 run),
the same as on that of run 017.

5 Release 1.2
=============

Release 1.2 builds a new tree on the smaller die (specification, section
15.3). The clock gates are SLVT, the trunk and the root under each gate are
``BUFx16f`` in SLVT, and the leaf clusters of up to 40 sinks within 50 um
are driven by ``BUFx8`` in LVT. The synthesis adds 273 inferred clock gates
to the 386 instantiated ones, each with its own gated net. O1 and O2 keep
their endpoints, the paths they serve and their plans, since the tree stage
builds them against the mean arrival of the new tree. O1 hangs on 13 taps
and O2 on 8. The values on the extracted final layout of run 025, the
release 1.2 run, are listed below (ps).

======  =======  =======  ==========  ==========  ==========  ==============
Offset  SS plan  FF plan  Tree stage  Routed, SS  Routed, FF  Largest, SS/FF
======  =======  =======  ==========  ==========  ==========  ==============
O1      -70      -41      -72.2       -73.8       -50.1       95.8 / 63.5
O2      -50      -29      -48.0       -49.4       -32.9       61.6 / 42.6
======  =======  =======  ==========  ==========  ==========  ==============

Outside the offsets the latest plain clk_core flop is clocked at 281.8 ps at
SS and 184.6 ps at FF, with a skew of 42.1 ps and 30.5 ps, against 345.6 and
209.2 ps of insertion and 61.2 and 44.2 ps of skew in release 1.1. The
insertion at SS is 53.2 ps inside the project's goal of 335 ps and 68.2 ps
inside the limit of 350 ps. O1 lands 9.1 ps beyond its FF plan, inside the
20 ps tolerance.

6 Release 1.3
=============

Release 1.3 builds the tree of section 5 again on its own floorplan
(specification, section 16). The clk_core spare flops are sinks of that
tree below four spare clock gates, which the tree stage swaps to SLVT with
the design's own gates, and the strip's spare flops are sinks of the
clk_reg and clk_tod trees. Every spare flop counts in the mean arrival and
in the figures below, so a fix that uses one changes neither. O1 and O2
keep their endpoints, paths and plans. O1 hangs on 13 taps and O2 on 8.
The values on the extracted final layout of run 028, the release 1.3 run,
are listed below (ps).

======  =======  =======  ==========  ==========  ==========  ==============
Offset  SS plan  FF plan  Tree stage  Routed, SS  Routed, FF  Largest, SS/FF
======  =======  =======  ==========  ==========  ==========  ==============
O1      -70      -41      -67.0       -79.3       -55.2       133.7 / 98.1
O2      -50      -29      -50.1       -46.7       -29.2       50.4 / 32.7
======  =======  =======  ==========  ==========  ==========  ==============

Outside the offsets the latest plain clk_core flop is clocked at 281.4 ps at
SS and 186.2 ps at FF, with a skew of 46.7 ps and 33.5 ps, against 281.8
and 184.6 ps of insertion and 42.1 and 30.5 ps of skew in release 1.2. The
insertion at SS is 53.6 ps inside the project's goal of 335 ps. O1's mean
lands 9.3 ps beyond its SS plan and 14.2 ps beyond its FF plan. Its pins
were not judged one by one in that release: the ECO stage grew the stream
table's O1 tap to ``BUFx8`` for its clock-pin slew, and the two clock pins
behind it stood at -133.7 ps (SS) and -98.1 ps (FF), 63.7 and 57.1 ps beyond
their plans (run 028).

7 Release 1.4
=============

Release 1.4 builds the tree again for the repaired RTL on its own outline
(block specification, section 17). O1 hangs on 14 taps, one for each SRAM
clock pin, since the stream table's read and write clocks on one tap found
no driver that met both the clock pin slew bound and the O1 window in the
ECO stage. O2 hangs on 10 taps of up to 16 pins. The ECO stage sizes or
moves again any tap whose pins stand outside their window on the routed
database. In run 030, the release 1.4 run, routing had left the pin of
O1_tap_9 23.0 ps beyond its FF window, and the stage moved the tap to
another tree net as a ``BUFx8``. Every pin lies within 20 ps of its plan at
SS and at FF on the extracted final layout of that run. O1_tap_0 and
O1_tap_1 drive the stream table's write and read clocks, O1_tap_2 and 3 the
stream lists, O1_tap_4 to 11 the hold buffer slices and O1_tap_12 and 13
the egress lists. The taps are listed below with their pins' mean and
worst offset (ps).

===========  ===========  =====  ================  ================
Tap          Cell         Pins   SS mean / worst   FF mean / worst
===========  ===========  =====  ================  ================
O1_tap_0     BUFx3        1      -68.4 / -68.4     -49.2 / -49.2
O1_tap_1     BUFx3        1      -68.4 / -68.4     -49.2 / -49.2
O1_tap_2     BUFx3        1      -66.8 / -66.8     -47.4 / -47.4
O1_tap_3     BUFx4        1      -67.7 / -67.7     -47.3 / -47.3
O1_tap_4     BUFx8        1      -68.6 / -68.6     -46.5 / -46.5
O1_tap_5     BUFx8        1      -70.9 / -70.9     -48.5 / -48.5
O1_tap_6     BUFx4        1      -79.8 / -79.8     -57.6 / -57.6
O1_tap_7     BUFx4        1      -79.4 / -79.4     -57.1 / -57.1
O1_tap_8     BUFx4        1      -74.6 / -74.6     -53.7 / -53.7
O1_tap_9     BUFx8        1      -69.7 / -69.7     -47.4 / -47.4
O1_tap_10    BUFx5        1      -64.0 / -64.0     -46.0 / -46.0
O1_tap_11    BUFx8        1      -69.8 / -69.8     -47.4 / -47.4
O1_tap_12    BUFx4        1      -66.6 / -66.6     -45.8 / -45.8
O1_tap_13    BUFx8        1      -81.1 / -81.1     -51.1 / -51.1
O2_tap_0     BUFx2        16     -52.6 / -53.3     -35.3 / -36.0
O2_tap_1     BUFx2        16     -51.0 / -51.4     -34.4 / -35.0
O2_tap_2     BUFx4        16     -51.5 / -52.5     -33.6 / -34.7
O2_tap_3     BUFx4        3      -65.2 / -65.3     -40.5 / -40.6
O2_tap_4     BUFx2        16     -58.4 / -59.0     -40.2 / -40.9
O2_tap_5     BUFx5        16     -54.1 / -54.7     -31.6 / -32.2
O2_tap_6     BUFx6f       16     -45.1 / -44.8     -28.5 / -28.2
O2_tap_7     BUFx6f       16     -46.4 / -46.0     -29.3 / -30.4
O2_tap_8     BUFx6f       11     -49.1 / -48.9     -30.9 / -31.2
O2_tap_9     BUFx6f       2      -52.4 / -52.4     -30.8 / -30.8
===========  ===========  =====  ================  ================

The worst pins are O1_tap_6 at FF (16.6 ps beyond the -41 ps plan),
O1_tap_13 at SS (11.1 ps beyond the -70 ps plan) and O2_tap_3 at SS
(15.3 ps beyond the -50 ps plan). Outside the offsets the latest plain
clk_core flop is clocked at 292.9 ps at SS and 196.2 ps at FF, with a skew
of 47.6 ps and 40.7 ps.
