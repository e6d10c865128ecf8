.. ===========================================================================
.. 004_full_flow.rst    The current netlist to GDS
.. ===========================================================================

===================================
Run 004: the current netlist to GDS
===================================

1 Purpose
=========

The whole flow was run from the current synthesis (97,194 cells, four queues)
to a merged GDS, with the constraints as they stood before the reset ports got
their input delays, and the result was timed by ``signoff run --only
slack,electrical,crossings``.

2 Results of the flow
=====================

The flow took 13 minutes at eight threads, of which the clock tree stage took
four and detailed routing one. The tree came out as below (ps at SS, plain
flops against the offset groups).

=========  ======  ======  ======  ======  ======
Clock      Flops   Mean    Min     Max     Skew
=========  ======  ======  ======  ======  ======
clk_core   24,230  324.9   311.9   344.3   32.5
clk_reg    96      88.4    87.0    91.5    4.4
clk_tod    88      114.4   110.7   120.4   9.6
=========  ======  ======  ======  ======  ======

The offsets were built as follows.

=====  ====  ========  ========  =============
Group  Pins  Planned   Built     Spread
=====  ====  ========  ========  =============
O1     14    -70.0     -77.1     -101.5, -63.8
O2     128   -50.0     -43.5     -58.0, -39.2
=====  ====  ========  ========  =============

Hold repair added 1,469 cells behind the tree and 1,665 more on the global
routes, 3,134 in all (213 um2, 1.2% of the standard-cell area). SLVT cells
make up 3.7% of all cells. Global routing ended with 80 gcell edges over the
capacity left after the 25% layer adjustment, all of them with free tracks,
at the north end of the egress gate list stack (around x = 222 um,
y = 70 to 110 um) and mostly on M6. That is the only horizontal layer over
the centre macros, and every east-west wire past the stack must use it.
Detailed routing closed with no marker.

The flow's own timing after extraction is given below (ps).

================  ========  ========
Scene             Setup     Hold
================  ========  ========
SS, func          +39.9     +19.5
FF, func          +262.2    +4.2
SS, scan_shift    +179.5    +19.5
FF, scan_shift    +522.9    +4.2
================  ========  ========

3 Sign-off timing
=================

Electrical checks passed. Setup failed by 0.47 ns at SS in both modes, on
2,883 endpoints that all start at ``rst_core_n``::

    fail setup/scan_shift/SS: -0.47167 ns (at least 0), rst_core_n to
        u_reg_bank.rdata[11]$_SDFFE_PP0P_/D; 2883 of 50553 endpoints miss

Synthesis merged the scan bypass mux of the core reset synchronizer
(``scan_mode ? rst_in_n : stage2``) into one OA222 cell with the consensus
term ``rst_in_n | stage2``. With ``scan_mode`` held at 0, the timer cannot see
that the raw reset no longer reaches the output, so in functional mode the
1 ns bound on ``rst_core_n`` runs on into the synchronous resets of every core
register. In shift mode the same path is real, since the reset then comes
straight from the pin. Neither is a layout fault. The mux needs to stay a
cell of its own in synthesis, and the shift-mode bound on the reset needs a
value that fits a pin-driven reset of 2,900 registers.

Hold failed at FF by 6 ps on 18 endpoints, all input ports (``sw_tx_data``)
into their first registers, because the flow repaired hold with a margin of
only 5 ps. The margin is now 15 ps.

The crossings check listed every crossing as unlisted, since the
configuration had no ``[[crossing]]`` entry yet. The entries for the
handshakes, the held data and the reset synchronizers were written from the
drafts of that run. The raw core reset into the core registers remains
unlisted, for the reason above.

4 Unchecked
===========

No full sign-off run was made on this layout, so DRC, LVS, IR drop and
equivalence are unchecked here.
