.. ===========================================================================
.. 029_release_1_4.rst    Release 1.4 run with the RTL repairs
.. ===========================================================================

=============================================
Run 029: release 1.4 run with the RTL repairs
=============================================

1 Repairs and their tests
=========================

Release 1.4 lays the design out again with eight repairs of the RTL and a
stricter check of the clock offsets (specification, section 17). Each
repair has a test that was run on the RTL of release 1.3 (``72f3f1a``,
with the new testbench) and fails there, and passes on the repaired RTL.
The table lists them with what the 1.3 RTL gave.

=========================  ==================  =========================================
Test                       Where it runs       On the 1.3 RTL
=========================  ==================  =========================================
``latency_list``           sign-off bench      frame 153 uncontended at k=1099, first
                                               flit at k=1108, 9 edges later
``latency_random``         sign-off bench and  9 edges (frames 89 and 185 of queue 0);
                           ``bench-queues8``   at eight queues 6 errors
``priority_long``          ``bench-queues8``   2 inversions at seeds 1 and 2
``rate_in_turn``           ``bench-queues8``   511.21 Gb/s, but uncontended frames at 9
                                               cycles (16 errors)
``trim_gates``             sign-off bench      838 errors, frames started while their
                                               gate was closed for the time at the
                                               decision edge (trims of +-2^26 and more)
``table_flood``            sign-off bench      no ``reg_ack`` for a read of 0x31E0, the
                                               following write took 4,030 cycles
``ready_at_reset``         sign-off bench      ``sw_tx_ready`` 1 at the first clk_core
                                               edge after the core reset
``idle_at_reset``          sign-off bench      ``phy_tx_data`` not 0 at that edge
four-state core fall       ``own-fourstate``   24 failures: accesses whose reset window
                                               covers a clk_reg edge go unanswered, and
                                               so do ID and RESET_STATUS after them
one offset pin off plan    ``own-targets-      the group-mean check passed it; on the
                           tests``             1.3 layout the stream table's pins stood
                                               63.7 ps (SS) and 57.1 ps (FF) beyond plan
=========================  ==================  =========================================

The priority test of the sign-off bench (``priority``, four queues, 20,000
cycles) passes on the 1.3 RTL as well, so only the eight-queue run shows
that fault. The rate at eight queues in this bench was 511.13 to 511.41 Gb/s
on the 1.3 RTL, above the 511.0 Gb/s target, and that test fails there on
latency alone. The bench does not reproduce a lower rate.

2 Run
=====

The run is ``make signoff PNR_THREADS=4 THREADS=4 SIGNOFF_ARGS=--record``
in a fresh clone with an empty ``build/``, an empty HOME and the locked
files beside the clone. Two earlier starts did not reach a signed-off
layout, and the fixes that followed are in the commits named below.

- A clone of ``2bb392f`` (20:06) reached GDS and its sign-off ran while a
  rehearsal of ``.ci/run`` on the same commit failed ``own-write-port``: the
  repaired filter wrote the table's low word from the access register,
  whose clock gate opens in reset, so 32 bits of the write port took the
  core reset, and the check's failing-input patch no longer applied. The
  sign-off also failed ``crossings`` on an entry for the ``RESET_STATUS``
  bits that matched no crossing. Commit ``3cf173f`` writes the low word
  from a register of the write-port stage again, makes the patch anew and
  removes the entry. That run was stopped after its coverage, power, bench,
  IR, RTL and macro checks had passed.
- A clone of ``3cf173f`` (20:40) stopped in the ECO stage: the stream
  table's read and write clocks shared one O1 tap, and no size on any near
  tree net met both the clock pin slew bound and the O1 window::

      O1_tap_0 BUFx8_ASAP7_75t_L: slew 50.9 ps, +12.5 ps beyond the offset window
      STAGE FAILED: offset tap O1_tap_0: no tree net and size meets the clock
      pin slew bound and the offset window (best +12.5 ps beyond it)

  Commit ``eb2b41c`` gives each O1 SRAM clock pin a tap of its own (14
  taps). The clone was moved forward to it and ``make signoff`` started
  again in the same folder at 21:07. Synthesis kept its stamp, and every
  layout stage ran again, since the settings file is an input of each.
  The ECO stage resized three clock drivers for pin slew, every offset pin
  ended inside its window, and the flow reached GDS at 21:25.

3 Sign-off
==========

The sign-off ended as below (excerpt of the run's log).

::

    PASS  crossings    10 of 10 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  slack        45 of 45 items passed, 962 s
    PASS  coverage     3 of 3 items passed, 1299 s
    PASS  power        5 of 5 items passed, 1494 s
    PASS  bench        17 of 17 items passed, 1834 s
    PASS  clocks       22 of 22 items passed, 3449 s
    PASS  gatesim      24 of 24 items passed, 3795 s
    PASS  drc          3 of 3 items passed, 4411 s
    PASS  mutants      2 of 2 items passed, 4654 s
    FAIL  goals        9 of 10 items passed, 0 s
    SIGNOFF FAIL harmonium_tsb (not signed off): 27 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    fail  logic_power_mw  21.347 (at most 17.82)
    pass  hold_slack_ns   0.008977 (at least 0.0056)
    pass  die_area_um2    55241 (at most 55241)

The sign-off power comes from the activity of the bench's first run. The
new tests ``latency_list``, ``latency_random`` and ``priority`` had been
added to that run, which made it 88,292 ns long with far more time at full
load, so the figure does not compare with the 16.97 mW of release 1.3.
Commit ``acfac11`` moves them behind ``odd_frames``, which makes the first
run the 1.3 workload again, and commit ``b8bfc24`` puts ``trim_gates`` behind ``time``, so that the
``schedule`` run that the partial-load power measurement uses stands alone
as in 1.3 (the partial-load run of this layout had stopped, finding no run
of that name). On the same layout, ``signoff run --only power,slack,goals`` in a clone of
``acfac11`` gave the figures below; its goals check could judge only the
figures of those checks.

::

    figures: power_mw=88.483 period_ns=1 setup_slack_ns=0.03799
    hold_slack_ns=0.008977 logic_power_mw=17.376

The logic power of 17.38 mW lies 2.4% above release 1.3's 16.97 mW and
inside the 1.4 goal of 17.82 mW. The partial-load run at ``b8bfc24`` gave
11.50 mW and the idle run 8.72 mW, and the spare check read 5.78, 6.13 and
6.12 uW at full, partial and idle load.

The own checks ended with 9 of 11 passing:

::

    own-targets           PASS
    own-fourstate         PASS
    own-write-port        PASS
    own-spares            FAIL     cell-area: 15,748.1 um2 of standard cells
                                   with the spares aside, limit 14,716.2 um2
    own-spares-tests      FAIL     exit 2
    bench-queues8         PASS

The spare cell-area item compares with release 1.2, which the 1.4 repairs
no longer match (about 1,500 flops and 7,000 cells more), and the tests of
the check on the real layout expect every item to pass. Both stand in
``signoff/pending``.

4 Figures
=========

The main figures against release 1.3 (run 028) are listed below.

=====================================  ====================  ====================
Figure                                 Run 028 (1.3)         Run 029 (1.4)
=====================================  ====================  ====================
Cells, synthesized / placed            73,214 / 89,759       80,375 / 98,454
Scan flops                             24,562                26,049
Standard-cell area                     14,731.6 um2          15,926.1 um2
Die                                    468.18 x 116.37 um    468.18 x 117.99 um
Starting utilization, with spares      51.8%                 52.9%
Setup func, SS / TT / FF (ps)          +46.8 / +232.2 /      +38.0 / +245.3 /
                                       +296.6                +301.6
Hold, SS / TT / FF (ps)                +19.8 / +18.6 / +8.4  +33.3 / +18.9 / +9.0
clk_core insertion, SS / FF (ps)       281.4 / 186.2         299.9 / 201.8
O1 worst pin, SS / FF (ps)             -133.7 / -98.1        -83.0 / -56.1
O2 worst pin, SS / FF (ps)             -50.4 / -32.7         -67.1 / -47.4
Spare groups, area                     114, 198.8 um2        102, 178.0 um2
IR drop, VDD / VSS                     1.34% / 1.25%         1.33% / 1.25%
Logic power, idle (mW)                 8.48                  8.72
Mutants, all / control                 27 of 30, 20 of 20    26 of 30, 18 of 20
=====================================  ====================  ====================

The clk_core insertion grew by 18.5 ps at SS with the larger tree. Two of
the control mutants that the 1.3 bench caught now survive or were replaced
by proof; the draw follows the changed RTL, and the survivors were not
analysed in this run.

5 Not run or unchecked
======================

- A full sign-off of the commit with the bench runs reordered was not run;
  the sign-off figures of power and goals at the final commit come from the
  partial run of section 3.
- The survivors of the mutant draw were not analysed.
- The eight-queue bench covers 4 and 8 queues; 5 to 7 were not run.
- The partial-load power and the spare power at partial and idle load come
  from runs on the layout of this run with the reordered bench (section 3).
