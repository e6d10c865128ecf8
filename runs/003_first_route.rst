.. ===========================================================================
.. 003_first_route.rst    First pass through tree, routing and GDS
.. ===========================================================================

================================
Run 003: first route of the flow
================================

1 Purpose
=========

The first pass through the clock tree, repair, routing and GDS stages was made
on the placement of the four-queue netlist that preceded the current
synthesis (104,500 placed cells, placed WNS +20 ps at SS with ideal clocks).
It served to bring up the stage scripts, so its figures only guide the run
that follows.

2 Causes and fixes
==================

The tree builder met its own target at once (latency 284 to 295 ps, skew
11 ps), but the offset taps did not. A tap buffer placed at its sinks, tens of
microns from the trunk it hung on, loaded that trunk with the whole tap wire.
Every flop below it came about 30 ps later, and the offsets drifted with each
tap. The tap buffer now stands at the nearest pin of its trunk net, so the
long wire loads the tap buffer itself, and the taps are tuned again in up to
three rounds against the mean arrival measured after the previous round.

The first tap searches timed four scenes after each try, which took about a
minute per tap. The tree stage now times the slow functional scene alone.

Detailed routing left two M4 spacing markers at the lowest output pins
(``rd_out[0]``) of the upper macro in each of the two stacks of the centre
cluster. Those pins lie 48 nm above the macro's lower edge, right against the
obstruction of the macro below, which abutted it. The stacked macros now stand
one macro grid step (2.16 um) apart.

The filler list named only RVT cells, and fill placement stopped on rows next
to SLVT cells. Fill now comes in all three flavours.

The last timing report was taken after extraction without reading the
parasitics back, so it timed the nets without wires and showed hold misses
of up to 25 ps. The final stage now writes the SPEF and reads it again.

3 Results
=========

The figures of each stage are listed below (ps, worst over the scene).

=====================  =========  =========  ========  ========
Stage                  Setup SS   Hold SS    Setup FF  Hold FF
=====================  =========  =========  ========  ========
Tree, before repair    -1.9       -97.6      288.5     -78.6
Tree, after repair     24.5       20.7       248.1     7.1
Global route           22.2       30.7       257.5     7.2
=====================  =========  =========  ========  ========

Hold repair after the tree added 2,272 cells (184 um2, 1.1% of the
standard-cell area). Global routing ended with 169 gcell edges over the
adjusted capacity, all with free tracks, around the north side of the centre
cluster. Detailed routing took about two minutes and left the two markers
described above.

4 Unchecked
===========

No sign-off run was made on this layout.
