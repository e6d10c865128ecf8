.. ===========================================================================
.. 006_reset_fix_route.rst    Layout of the netlist without the reset bypass
.. ===========================================================================

==============================================
Run 006: layout without the reset bypass
==============================================

1 Purpose
=========

The RTL lost the scan bypass of its reset synchronizers after run 005, and
was synthesized again (98,405 cells). The whole flow was run from that
netlist at six threads, with the repair of design rules now lifting the case
analysis of the test controls and running again on the global routes. The
layout in ``build/pnr`` is this one.

The constraints of that commit gave ``scan_mode`` neither a value nor a
delay, although the port remains, and the constraint check before global
placement stopped on an input port without a delay. This run therefore
read a copy of the constraints with an input delay of 0 on ``scan_mode``
against clk_core. The constraints have since given the port the core scan
budget. The port drives nothing in the new netlist, so the value does not
change any path.

2 Results of the flow
=====================

The flow took 21 minutes, of which the clock tree stage took ten because a
sign-off run shared the machine. The tree came out as below (ps at SS, plain
flops against the offset groups).

=========  ======  ======  ======  ======  ======
Clock      Flops   Mean    Min     Max     Skew
=========  ======  ======  ======  ======  ======
clk_core   24,230  291.5   278.5   304.8   26.3
clk_reg    96      95.8    92.4    117.2   24.9
clk_tod    88      118.0   116.3   125.3   9.0
=========  ======  ======  ======  ======  ======

The offsets were built as follows.

=====  ====  ========  ========  =============
Group  Pins  Planned   Built     Spread
=====  ====  ========  ========  =============
O1     14    -70.0     -69.7     -77.2, -59.7
O2     128   -50.0     -30.3     -46.1, -23.1
=====  ====  ========  ========  =============

O2 lies 19.7 ps from its plan, just inside the 20 ps tolerance. Its trunk was
tuned to within 4 ps, and legalization moved its leaf buffers afterwards. The
second tuning pass after legalization retunes only the trunk, which no longer
closed the gap.

The flow's own timing after each stage is given below (ps, worst over the
scene).

=====================  =========  =========  ========  ========
Stage                  Setup SS   Hold SS    Setup FF  Hold FF
=====================  =========  =========  ========  ========
Tree, after repair     +28.0      +37.5      +233.3    +15.0
Global route           +20.3      +38.9      +244.2    +15.0
Final, extracted       +27.8      +40.3      +264.7    +8.8
=====================  =========  =========  ========  ========

Hold repair added 4,684 cells in all (309 um2, 1.7% of the standard-cell
area), and SLVT cells make up 3.7% of all cells. The standard cells take
17,693 um2. Detailed routing closed with no marker.

Global routing ended with 428 gcell edges over the capacity left after the
25% layer adjustment, all with free tracks. They lie on M6, M4 and M2 between
x = 210 and 230 um and y = 90 and 119 um, over the north end of the egress
gate list stack and the centre channel beside it, where the north control
pins come in. The run that placed the stacks with a 4.32 um gap did worse
(162 edges against 80 on the same netlist), so the gap stays at 2.16 um.

3 Sign-off
==========

``signoff run --only slack,electrical,crossings,constrained,clocks`` was run
on this layout with the committed constraints. Slack, electrical and
crossings passed. The worst slacks are listed below (ps, the same in both
modes).

=======  ======  ======
Corner   Setup   Hold
=======  ======  ======
SS       +77.4   +37.9
TT       +225.4  +23.9
FF       +305.3  +12.7
=======  ======  ======

The slew misses of run 005 on the scan enable nets are gone, and no reset
path remains in the setup report.

4 Unchecked
===========

The constrained and clocks checks of the same run were still auditing the
exceptions at the slow corner when its 40-minute time-out ended it, so they
gave no result. No full sign-off run was finished on this layout. DRC, LVS,
IR drop and equivalence passed on the layout of run 005, which came from the
same scripts but for the repair of the test controls. The global-route
overflow named above is still open.
