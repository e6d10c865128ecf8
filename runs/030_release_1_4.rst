.. ===========================================================================
.. 030_release_1_4.rst    Release 1.4 run with the residue repairs
.. ===========================================================================

=================================================
Run 030: release 1.4 run with the residue repairs
=================================================

1 Tests and repairs since run 029
=================================

Run 029 laid out the repaired RTL and passed every sign-off check but the
logic-power goal, on a bench that has since been regrouped. This run
answers the survivors of its mutant draw, runs the transmit tests at every
queue count and at more seeds, and lays the design out again with two
further repairs of the residue logic that those tests called for.

The survivors of the run 029 draw and what became of them are listed
below. Each new test was run on a bench built from the sign-off's mutated
design with the mutant on (``+signoff_mutant=N``) and off.

=========  ===========================================  ===========================
Survivor   Change                                       Outcome
=========  ===========================================  ===========================
3          reset term of the forward-delay gate stuck   no port shows it (run 012,
           at 0 (``time_servo``)                        section 6, survivor 4)
9          reset term of the time-of-day snapshot gate  no port shows it (run 012,
           stuck at 1 (``tod_port``)                    section 6)
21         reset value of bit 0 of ``rd_queue``         no port shows it (run 012,
                                                        section 6)
27         ``lookup_yield`` held low (``rx_filter``)    caught by ``table_flood``,
                                                        which now also floods the
                                                        headers of another entry
92         a residue clear of another queue ends the    caught by ``residue_clear``
           wait for a capture (``hold_buffer``)         on the run 029 RTL, survives
                                                        on the release RTL (section 5)
104        ``waiting[0]`` stuck at 0                    cannot change an output
           (``gate_scheduler``)                         (below)
=========  ===========================================  ===========================

``table_flood`` had flooded headers of the entry that the register read,
so the read always shared the lookup's port. With the headers on another
entry, the mutant returns that entry's word (``read of 31e0: 0305a3e8,
expected 20051602``). ``residue_clear`` holds a capture of one queue open
while another queue's frame starts from its residue and then keeps the
reader busy. With the mutant, a fourth queue's row-starting frame leaves 9
edges after it was whole. Mutant 104 holds queue 0's wait bit low. That bit
only makes ``pick_found`` true when no other queue is a candidate, with
``pick_ready`` low and ``pick`` 0, which are the values it has without any
candidate, so ``commit_fire`` and ``commit_queue`` do not change. The
sign-off's proof did not decide it within its time, so it stays a survivor.

The transmit tests of the queue-count builds (``rate_in_turn``,
``latency_random``, ``priority_long`` and the new ``rate_from_reset``) now
run at 4 to 8 queues and at seeds 1 to 5 and 18 (``make
bench-queue-counts``). ``rate_from_reset`` starts full load at the reset's
release, before the initial credits are back, with a switch that passes
over a class short of credits. On the 1.3 RTL it reads 505.88 to 506.73
Gb/s at eight queues (seeds 1 to 5) with latencies up to 10 cycles, which
reproduces the rate loss reported at eight queues. On the RTL of run 029 it
found uncontended frames at 9 cycles at four queues:

::

    rate_from_reset  seed 3   BENCH FAIL: 1 errors
      frame 63 (0010003f, queue 2, 3 segments) uncontended at k=171,
      first flit at k=180, 9 edges later
    rate_from_reset  seed 4   BENCH FAIL: 1 errors
      frame 3269 (00100cc5, queue 3, 3 segments) uncontended at k=8431,
      first flit at k=8440, 9 edges later

Two causes were found and mended (specification, section 4.2):

- A staged tail went through the tail copy only while no earlier frame of
  its queue waited for a read. Frames that start and end a row and are not
  pads never touch the residue, so a tail behind them was charged a row
  read, and the reader fell one edge behind (``queue_ctrl``, commit
  ``c0a031e``, seeds 3 and 4).
- A pair stored in the cycle of the first read of a frame that starts from
  its residue was lost, since the old residue leaves one edge later, and
  the next frame read its row again. That read now takes the second half
  from the write queue slot that the row enters (``hold_buffer``,
  ``tx_port``, commit ``e70b31b``, seed 18).

With both, every one of the 120 runs of ``bench-queue-counts`` passes, and
the synthesis has 79,913 cells against 80,375.

The spare check's cell-area limit now follows the same netlist laid out
without spares (``make spare-baseline``, specification, section 17.2).

2 Runs
======

Four layout runs were made, each in a fresh clone with an empty ``build/``
and the locked files beside it, at four threads.

- ``d91b9f9``: ``make signoff`` of the run 029 RTL with the regrouped bench.
  Every layout stage gave the DEF of run 029 again (same checksums from
  global placement to ``final.def``), and the sign-off ended ``SIGNOFF PASS
  harmonium_tsb: 28 passed``, with 17.38 mW of logic power, coverage of
  99.8% and 98.8%, and mutants 26 of 30 and 18 of 20 (survivors 3, 9, 21,
  27, 92 and 104). Its own checks were stopped: a make call with its layout
  folder named from another clone rewrote the stamps there, and the own
  targets began to rebuild the layout. The finish stage that this call
  reran wrote the same ``final.def``, ``final.v`` and ``final.spef``.
- ``make spare-baseline`` of the same netlist: the ECO stage stopped on one
  stream-table clock pin 20.3 ps beyond its FF window, so ``a939b76`` lets
  the baseline go on there. The layout measured 15,680.5 um2.
- ``make spare-baseline`` of the release netlist: global route stopped on
  one gcell edge one track over after repair, and ``b39771c`` lets the
  baseline go on there as well. The layout measured 15,659.4 um2, the
  baseline of the release limit.
- The release run, ``make signoff PNR_THREADS=4 THREADS=4
  SIGNOFF_ARGS=--record`` in a clone of ``9bd8099`` (01:29). Its ECO stage
  stopped:

  ::

      O1     FF     O1_tap_9    BUFx4_ASAP7_75t_L    1   -64.0   -64.0   -23.0
      STAGE FAILED: 1 offset pins outside their window:
      u_transmit_path.u_hold_buffer.g_macro[5].u_slice.u_macro/clk -64.0 ps
      at FF against -41 ps

  The tree stage had left that tap 8.1 ps early, and routing moved it by
  8 ps at SS and 15 ps at FF. Commit ``2e9aeca`` makes the ECO stage size
  or move again every tap whose pins stand outside their window on the
  routed database, with the routine that it already used for clock-pin
  slew. The clone was moved forward to ``2e9aeca`` and ``make signoff``
  started again in the same folder (01:59). Global route and the later
  stages ran again, since ``flow/global_route.tcl`` had changed in between
  on the baseline's path alone. The ECO stage moved O1_tap_9 to another
  tree net as a ``BUFx8`` (6.4 ps inside its FF window) and the flow reached
  GDS at 02:16.

3 Sign-off
==========

The sign-off ended as below (excerpt of the run's log).

::

    PASS  crossings    10 of 10 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 390 s
    PASS  bench        17 of 17 items passed, 664 s
    PASS  power        5 of 5 items passed, 797 s
    PASS  slack        45 of 45 items passed, 964 s
    PASS  coverage     3 of 3 items passed, 1003 s
    PASS  clocks       22 of 22 items passed, 3362 s
    PASS  gatesim      24 of 24 items passed, 3423 s
    PASS  drc          3 of 3 items passed, 3964 s
    PASS  mutants      2 of 2 items passed, 4165 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS harmonium_tsb: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    pass  logic_power_mw  17.479 (at most 17.82)
    pass  hold_slack_ns   0.01026 (at least 0.0056)
    pass  die_area_um2    55241 (at most 55241)

The own checks ended with 12 of 12 passing, and the power runs of the
partial and idle loads and the spare power check followed:

::

    own-targets           PASS     O1 worst -81.1 ps SS, -57.6 ps FF;
                                   O2 worst -65.3 ps SS, -40.9 ps FF
    own-spares            PASS     cell-area: 15,650.5 um2 of standard cells
                                   with the spares aside, limit 15,837.3 um2
    bench-queue-counts    PASS     120 runs, 4 to 8 queues, seeds 1 to 5, 18
    Own checks ended with 12 passed, 0 failed, 0 not run and 0 open
    PASS full: 1654 spare cells draw 5.21 uW, limit 40 uW
    PASS idle: 1654 spare cells draw 5.59 uW, limit 40 uW
    PASS partial: 1654 spare cells draw 5.60 uW, limit 40 uW

The logic power reads 11.65 mW at partial load and 8.85 mW at idle, above
the 1.3 targets of 11.14 and 8.36 mW, as in run 029 (11.50 and 8.72 mW).
The clock tree draws 4.72 and 4.23 mW of it. Both stay in
``signoff/pending``. The hand-off views were built in the run's clone
(``make handoff check-handoff``: 25 checks, 0 failed, 33 tests passed).

The clone's spare check still held the limit of 15,837.3 um2 that the
first baseline gave. ``082acf2`` sets 15,816.0 um2 from the baseline of the
release netlist, and ``own-spares`` and ``own-spares-tests`` were run again
on this layout with it (11 of 11 items and 48 of 48 tests passed, 15,650.5 um2 against 15,816.0 um2).

4 Credits at a start from reset
===============================

``rate_from_reset`` starts full load at the reset's release, while the
bridge still owes each queue its initial credits. The bridge returns at
most one credit per cycle, and at full load a leaving segment claims
almost every cycle, so the owed credits come back only in sync and idle
slots. The bench's switch passes over a class that lacks the credits for
its whole frame and keeps the rate. With that pass-over turned off in a
copy of the bench, so that the switch waits for the class in turn, the
release RTL gave:

=============  ============  ============  ============
Queues         Seed 1        Seed 2        Seed 3
=============  ============  ============  ============
4              511.49 Gb/s   511.49 Gb/s   511.49 Gb/s
8              506.85 Gb/s   506.44 Gb/s   506.32 Gb/s
=============  ============  ============  ============

At eight queues each queue has 64 credits, and the switch stalls on a class
that holds one credit while about 240 wait in the bridge. No uncontended
frame was late. The specification (section 9) and the interface
specification (section 6.1) state this; the ports allow one return per
cycle.

5 Figures
=========

The main figures against run 029 are listed below.

=====================================  ====================  ====================
Figure                                 Run 029               Run 030 (1.4)
=====================================  ====================  ====================
Cells, synthesized / placed            80,375 / 98,454       79,913 / 97,552
Scan flops                             26,049                26,085
Standard-cell area                     15,926.1 um2          15,842.4 um2
Cell area, spares aside                15,748.1 um2          15,650.5 um2
Spare groups, area                     102, 178.0 um2        110, 191.9 um2
Setup func, SS / TT / FF (ps)          +38.0 / +245.3 /      +42.1 / +268.2 /
                                       +301.6                +314.7
Hold, SS / TT / FF (ps)                +33.3 / +18.9 / +9.0  +31.5 / +20.1 / +10.3
clk_core insertion, SS / FF (ps)       299.9 / 201.8         292.9 / 196.2
O1 worst pin, SS / FF (ps)             -83.0 / -56.1         -81.1 / -57.6
O2 worst pin, SS / FF (ps)             -67.1 / -47.4         -65.3 / -40.9
IR drop, VDD / VSS                     1.33% / 1.25%         1.33% / 1.25%
Logic power, full load (mW)            17.38 (1.3 workload)  17.48
Logic power, partial / idle (mW)       11.50 / 8.72          11.65 / 8.85
Spare power, full / partial / idle     5.78 / 6.13 / 6.12    5.21 / 5.60 / 5.59
Mutants, all / control                 26 of 30, 18 of 20    27 of 30, 18 of 20
=====================================  ====================  ====================

The residue repairs take 462 cells out of the synthesis, since the old
test of a free residue was the slowest path to the read offsets. Mutant 27
is now caught. Mutant 92 survives again: ``residue_clear`` catches it on
the mutated RTL of run 029 but passes with it on the release RTL (seeds 1
to 6 of its run), because the kept late pair changes the case it built.

6 Not run or unchecked
======================

- No better test for mutant 92 on the release RTL, and no proof for mutant
  104 beyond the reasoning of section 1.
- The own checks of the ``d91b9f9`` run were not completed (section 2).
- The strict-order switch of section 4 runs only in a copy of the bench;
  no test of the project fails on it.
- The drc check judges 113 of 564 windows.
