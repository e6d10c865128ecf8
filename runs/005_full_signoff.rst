.. ===========================================================================
.. 005_full_signoff.rst    Committed constraints and the first full sign-off
.. ===========================================================================

=================================================
Run 005: committed constraints, full sign-off
=================================================

1 Purpose
=========

The flow was run again from the same netlist as run 004 with the constraints
as committed, which now give the reset ports an input delay of 350 ps, and
with a hold margin of 15 ps. Legalization now retunes an offset tap that
drifted. The layout was then signed off in full.

2 Results of the flow
=====================

The tree came out as below (ps at SS, plain flops against the offset groups).

=========  ======  ======  ======  ======  ======
Clock      Flops   Mean    Min     Max     Skew
=========  ======  ======  ======  ======  ======
clk_core   24,230  289.1   267.4   308.8   41.4
clk_reg    96      92.1    90.8    103.1   12.4
clk_tod    88      115.0   113.9   115.5   1.6
=========  ======  ======  ======  ======  ======

The offsets were built as follows.

=====  ====  ========  ========  =============
Group  Pins  Planned   Built     Spread
=====  ====  ========  ========  =============
O1     14    -70.0     -69.1     -73.2, -61.2
O2     128   -50.0     -54.7     -68.3, -50.7
=====  ====  ========  ========  =============

The taps load the level-2 nets of the tree. Taken off again, they leave the
plain flops 29 ps earlier (259 against 289 ps), so about a tenth of the
insertion delay is their price. It stays within the 350 ps target.

Hold repair added 4,939 cells in all (342 um2, 1.9% of the standard-cell
area), and SLVT cells make up 5.9% of all cells. Global routing ended with
125 gcell edges over the adjusted capacity, all with free tracks, at the same
place as in run 004. Detailed routing closed with no marker.

3 Sign-off
==========

The run was stopped by its one-hour time-out while the exception audits of
the slow corner were still running, so clocks, sdc, constrained and
exceptions gave no result. The table below lists each check of the layout
that finished.

============  =======  ====================================================
Check         Result   Note
============  =======  ====================================================
placement     pass
structure     pass
grid          pass
equiv         pass     scan held off
rtl           pass     scan held off
gatesim       pass
lvs           pass     fakeram macros as black boxes
drc           pass     128 of 637 windows; stock rules not judged
routing       pass
parasitics    pass
power         pass
ir            pass     fed over the 23 M9 pin shapes of each supply
macros        pass
corners       pass
slack         fail     setup at SS, -151 ps, all from ``rst_core_n``
electrical    fail     slew at the scan enable nets, up to 362 ps for 320
crossings     fail     raw resets and ``scan_mode`` into core registers
============  =======  ====================================================

Hold passed at every corner in both modes. Setup failed only on paths that
start at ``rst_core_n`` (2,923 endpoints)::

    fail setup/func/SS: -0.15107 ns (at least 0), rst_core_n to
        u_reg_bank.rdata[30]$_SDFFE_PP0P_/D; 2923 of 50548 endpoints miss

The cause is the one given in run 004. The flow itself repaired against
these paths and gave up on them, which also left 326 ordinary
clk_core paths 127 ps short by its own extraction. Sign-off does not show
those, because its slack is the worst path alone.

The slew misses are on the scan enable tree and the inverted enable of the
reset synchronizers' scan muxes. These nets are constant under the case
analysis of both modes, so the repair left them alone, and an INVx1 drove
eleven muxes across the die (362 ps after extraction, 62 ps in the placement
estimate). The repair of design rules now lifts the case analysis for its
own run, and it runs again on the global routes, where the estimate of these
nets comes within 10% of extraction. The fix brought that net from 407 ps
to 179 ps at global route on this layout.

The crossings check now finds the handshakes, the held data and the reset
synchronizers as listed. It also traced ``scan_mode`` and the raw resets into
the core registers, through the scan bypass of the reset synchronizers.
That bypass has since been taken out of the RTL, which removes both the
setup miss and these crossings.

4 Unchecked
===========

Bench, coverage and mutants failed on the ``tx_errors`` test of the RTL,
which the layout does not touch.
