.. ===========================================================================
.. 024_chain_ends.rst    Full sign-off of the mended chain ends
.. ===========================================================================

===============================================
Run 024: full sign-off of the mended chain ends
===============================================

1 Purpose
=========

Run 022 failed ``clocks`` on the port skew of two scan-out registers that
ended chains 4 and 7 on O2 registers, and ``own-targets-tests`` on a broken
copy that was too weak for 1.2's cell mix. Commits ``a3aa8a6`` (offset
registers kept off chain ends) and ``a69c661`` (a stronger broken copy)
mend both. This run is one ``make signoff PNR_THREADS=8 THREADS=8
SIGNOFF_ARGS=--record`` from a clean clone of ``4d2af65`` with an empty
``build/``, the lock copied beside it. Its design is that of run 022 with
the two commits; the area and power levers of run 023 are not in it.

2 Result
========

::

    SIGNOFF OPEN harmonium_tsb (not signed off): 27 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    Own checks ended with 8 passed, 0 failed, 0 not run and 0 open

Port skew of the port registers at the mean arrival, clk_core, from the
``clocks`` check (22 of 22 items passed):

======  ==========  =========================================  ==========
Corner  Port skew   Latest register                            Registers
======  ==========  =========================================  ==========
SS      26.2 ps     ``u_tx_port.g_in_slice[1].data[1]``        2,101
TT      24.2 ps     the same                                   2,101
FF      23.9 ps     the same                                   2,101
======  ==========  =========================================  ==========

Setup at SS +34.3 ps, hold at FF +15.6 ps, IR drop 1.30%. The goals
item failed only on ``cell_area_um2`` (14,885 um2 against 14,651) and
``logic_power_mw`` (17.546 mW against 16.08), both listed in
``signoff/pending`` at that commit; ``own-targets-tests`` passed with the
stronger broken copy. The layout is the one measured in run 023, section 2.
