.. ===========================================================================
.. 014_length_fifo_signoff.rst    Full sign-off with the length FIFO test
.. ===========================================================================

=====================================================
Run 014: sign-off with the length FIFO test, passed
=====================================================

1 Purpose
=========

This run repeats run 013 on commit 4dac374, which adds the bench test
``length_fifo`` in the sign-off entry ``+test=reset_reg,length_fifo`` (run
013, section 7). It is ``make signoff PNR_THREADS=8 THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone with an empty ``build/``, started at
17:34. The RTL, constraints and flow are those of run 013, and the layout
came out the same.

2 Result
========

The sign-off run ended::

    SIGNOFF PASS harmonium_tsb: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed, 3765 s
    PASS  mutants      2 of 2 items passed, 5746 s

Every figure equals run 013 but the mutants, as the table shows.

==================================  =================  =================
Figure                              Run 013            Run 014
==================================  =================  =================
Mutants caught, all                 27 of 30 (90%)     27 of 30 (90%)
Mutants caught, control             18 of 20 (90%)     19 of 20 (95%)
Mutant 102                          survived           caught by
                                                       reset_reg,length_fifo
Setup func SS, hold FF              +55.7, +14.3 ps    +55.7, +14.3 ps
==================================  =================  =================

The survivors are 4, 9, 21 and 91, with the reasons given in run 012,
section 6. The own checks of ``make signoff`` passed with the figures of run
013 (scan shift 20 of 20 chains, four-state 15 of 15 outputs, target tests
12 passed), and ``make signoff`` exited 0. The sign-off took 96 minutes at
four jobs.

``make check-handoff THREADS=4`` then ran in the same clone. The check passed
(``Hand-off views in build/handoff: 24 checks, 0 failed``) and its 13
broken-copy tests failed as they should (``13 passed in 416.53s``).

3 Not done or open
==================

- The open rows of run 013 stand (``route-overflow``,
  ``latency-four-queues``).
