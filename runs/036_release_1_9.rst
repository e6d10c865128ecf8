.. ===========================================================================
.. 036_release_1_9.rst    Release 1.9 run: rows of removed frames, late captures
.. ===========================================================================

=============================================================
Run 036: release 1.9 run, rows of removed frames, late captures
=============================================================

1 Repairs and their tests
=========================

Two faults of release 1.8 sent wrong data in a well-formed frame at four
queues on legal input.

The row write queue kept the rows that a removed frame had completed until
their write slots. A rollback to the second half of a row stages a tail
again without an accepted segment, so frames cut by the next sop right
after a first segment stored in a second half can complete a row of another
queue in every cycle. The bound of specification 13.3 then no longer held:
the queue overflowed (``a_write_queue_room``), and with the assertion taken
out of a scratch copy rows were lost and a removed frame's header was sent
in place of a whole frame. The rows of the open frame are the newest in the
queue, so the rollback now takes them out at its edge, and the in-place
refill of a rewound row goes. A read of the tail row decided in the cycle
of the rollback takes the tail from the staging register, because the
row's slot can take another row at that edge. With no removed row waiting,
2 O + S (rows waiting and staged halves) stays within ``NUM_QUEUES`` + 2,
and the queue needs ``NUM_QUEUES``/2 + 1 rows, rounded down: 3 at four
queues as before, one fewer at five and seven (specification, sections 4.3
and 13.3).

``res_taken``, ``res_pushing`` and ``pair_arm`` were kept per queue and not
tied to a frame. The job of an earlier frame that owned the residue raised
``pair_arm`` after a later frame had set ``arm_wait``, three edges before
that frame's own job started, so the next frame's first segment was
captured as a residue that it could not start from, and the frame after it
did. Each queue now counts the frames that own its residue, and only the
job of the last one frees ``res_own`` and raises ``pair_arm``
(specification, section 4.2). The other paths that arm, keep or clear a
residue were read for the same fault: the rearm after a rollback waits for
the same last ``pair_arm``; ``tail_wait`` is cleared by ``res_clear`` only
from jobs that start before the frame's own; the capture after a read is
tied to that read. None showed it, but this is reasoning, not a proof.

The tests were written from the reported sequences and interface
specification 6.1, apart from the RTL. Neither sequence fails as written:
``cut_chain_rows`` plays four single-segment cut frames ahead of the
reported chain to leave three rows waiting, at both phases of the write
edges, and ``late_pair_order`` needed a backlog of two 24-segment frames
and two frames of queue 3 ahead of P1 to repeat the reported trace edge for
edge. At five to eight queues ``cut_chain_rows`` plays a chain of 1- and
3-segment cut frames over every queue below the top one.

=======================================  =============================  ===============
Run                                      Release 1.8 RTL                Release 1.9 RTL
=======================================  =============================  ===============
``cut_chain_rows``, 4 queues             FAIL, ``a_write_queue_room``   PASS
``cut_chain_rows``, 7 queues             FAIL, ``a_write_queue_room``   PASS
``cut_chain_rows``, 4 queues, the        FAIL, B's header in F's place  \-
assertions taken out                     and 11 errors
``late_pair_order``, 4 queues            FAIL, P4's header in P5's      PASS
                                         place, 10 errors
=======================================  =============================  ===============

On release 1.8 the write queue overflow of ``cut_chain_rows`` showed at
five, six and eight queues too. With the assertions taken out at seven
queues, a removed frame's header was sent where frame E belonged (12
errors).

In scratch builds with an 8-row write queue and a print of its peak, the
random and scripted transmit tests reached the bound of 13.3 and no more:
3 rows at four queues (276 runs), 3 at five (124 runs, ``pad_tail_random``
seed 132 among them) and 4 at seven (240 runs). ``cut_chain_rows`` fills
the mended queue to 2 rows at four queues. With the owner count's hold of
``res_own`` taken back, 200 runs of eight transmit tests at four queues
with seeds 1 to 25 still pass, so that part has no test that fails without
it.

At every count from four to eight, 4,659 runs of the transmit tests on the
release RTL pass, and every uncontended frame in them starts at E + 8:
the 334 runs of ``bench-queue-counts`` (seeds 1 to 5 and 18 of its eleven
tests, and the four further cases), the same eleven tests with seeds 6 to
40 (1,925 runs), and ``pad_removed_random``, ``pad_tail_random``,
``latency_random`` and ``chain_tail`` with seeds 41 to 160 (2,400 runs),
the last two sets on the queue-count builds of the release clone.

2 Runs
======

The release run, ``make build/pnr/final.gds PNR_THREADS=4 THREADS=4``, ran
in a clean clone of ``2de36bd`` from 14:47 to 15:05 (18 minutes). At the
same time ``make spare-baseline`` laid the same netlist out without spares
in a second clone (16,189.0 um2), so ``cf9704e`` sets the spare check's
cell-area limit to 16,350.9 um2. The release clone was moved forward to it
for ``make signoff-slack`` (setup +39.4 ps, hold +9.8 ps), the own checks
on the layout and the power runs of partial and idle load. The machine had
been replaced since run 035 and lacked pytest at first, so the five test
checks of the own checks were reported as not run and ran again once it
was installed.

The clone was then moved forward to ``ff53b82``, the bench tests of the two
faults, and the remaining steps of ``make signoff PNR_THREADS=4 THREADS=4
SIGNOFF_ARGS=--record`` ran one by one: ``signoff run
signoff/harmonium_tsb.toml -j 4 --record`` (16:06 to 17:42, 96 minutes,
with bench runs alongside), ``make own-checks`` of ``bench-queues8`` and
``bench-queue-counts`` (at ``9001c19``, whose testbench is the same) and
``make own-spare-power``. A first start of the sign-off at ``9001c19`` was
stopped after three minutes, when its design check found 13 bench runs
against the limit of 12: the new tests had a bench line of their own, and
``ff53b82`` puts them on the transmit error line.

::

    Router markers 0
    Hold cells 5287, 348.4 um2, 2.1% of the standard-cell area
    ECO: 11 cells new or resized (1 clock drivers for pin slew or offset), 0 removed, 48 nets routed again, 0 router markers
    global route: hold buffers inserted 84 + 15 + 7 + 2,688 = 2,794
    (the same netlist without spares: 3,520)

3 Sign-off
==========

The sign-off on the release layout ended as below (excerpt of the run's
log).

::

    PASS  slack        45 of 45 items passed, 1570 s
    PASS  power        5 of 5 items passed, 1014 s
    PASS  bench        17 of 17 items passed, 1614 s
    PASS  coverage     3 of 3 items passed, 1361 s
    PASS  gatesim      24 of 24 items passed, 4488 s
    PASS  drc          3 of 3 items passed, 5371 s
    PASS  clocks       22 of 22 items passed, 5439 s
    PASS  mutants      2 of 2 items passed, 5722 s
          note: survivor 4 (all): rtl/time_servo.sv:145: '!rst_n' stuck at 0
          note: survivor 9 (all): rtl/tod_port.sv:72: '!tod_rst_n' stuck at 1
          note: survivor 22 (all): rtl/queue_ctrl.sv:441: bit 0 of a constant
          inverted in 'if (!rst_n) begin'
          note: survivor 93 (control): rtl/tx_port.sv:640: bit 1 of a constant
          inverted in 'if (!rst_n) begin', in the logic of
          u_transmit_path.u_tx_port.keep_count
          note: survivor 105 (control): rtl/gate_scheduler.sv:213:
          u_transmit_path.u_gate_scheduler.waiting[0] stuck at 0
          note: survivor 107 (control): rtl/queue_ctrl.sv:276: '!head_valid[q]'
          stuck at 0, in the logic of u_transmit_path.u_hold_buffer.tail_last
    PASS  goals        10 of 10 items passed, 0 s
          logic_power_mw 17.667 (at most 17.82)
    SIGNOFF PASS harmonium_tsb: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Survivors 4, 9, 22, 105 and 107 are those of run 035 (4, 9, 21, 104 and
106). Survivor 93 is new and has no test. It resets ``keep_count`` to 2, which
the write queue's assertions catch at the first edge; the sign-off judges
mutants at the ports. Until the first frame after a reset ends whole, the
first rollback then marks up to two stale slots valid. They hold row 0 or
a row of the removed frame, which is written again before any read, and
the queue cannot overflow then, since no queue holds a staged half before a
frame ends whole. On a copy of the release RTL with that reset value and
the two assertions taken out, 84 runs of 28 bench tests at four queues
(seeds 1 to 3) pass, so no test that would catch it at the ports was found.

The own checks all passed:

::

    own-targets           PASS     insertion 299.1 ps SS, 189.7 ps FF;
                                   skew 62.6 / 37.1 ps; O1 worst -77.1 /
                                   -49.0 ps; O2 worst -44.5 / -33.4 ps
    own-targets-tests     PASS
    own-spares            PASS     cell-area: 16,242.0 um2 of standard cells
                                   with the spares aside, limit 16,350.9 um2
    own-spares-tests      PASS
    own-scan, own-fourstate, own-write-port and their tests    PASS
    bench-queues8         PASS
    bench-queue-counts    PASS     334 runs, the four further runs included

The power runs of the partial and idle loads and the spare power check:

::

    logic (power - macros) 8.857 mW      (idle)
    logic (power - macros) 11.730 mW     (partial)
    PASS full: 1699 spare cells draw 4.33 uW, limit 40 uW
    PASS idle: 1699 spare cells draw 4.71 uW, limit 40 uW
    PASS partial: 1699 spare cells draw 4.72 uW, limit 40 uW

The logic power reads 11.73 mW at partial load and 8.86 mW at idle, about
0.1 mW above run 035, and still above the 1.3 targets of 11.14 and 8.36 mW,
so both stay in ``signoff/pending``.

Hand-off views were built and checked in the clone (``make
check-handoff``): 25 checks, 0 failed, and the 33 tests of the hand-off
check passed. Port timing against release 1.8 is in integration notes,
section 16.2.

4 Figures
=========

The main figures against run 035 are listed below.

=====================================  ====================  ====================
Figure                                 Run 035 (1.8)         Run 036 (1.9)
=====================================  ====================  ====================
Cells, synthesized / placed            83,581 / 101,400      83,493 / 102,062
Flops (synthesis)                      26,430                26,458
Standard-cell area                     16,359.4 um2          16,439.1 um2
Cell area, spares aside                16,172.7 um2          16,242.0 um2
Hold cells (flow)                      4,687, 312.4 um2      5,287, 348.4 um2
Spare groups, area                     107, 186.7 um2        113, 197.1 um2
Setup func, SS / TT / FF (ps)          +40.1 / +233.4 /      +39.4 / +209.3 /
                                       +294.7                +280.4
Hold, SS / TT / FF (ps)                +27.3 / +18.0 /       +31.3 / +18.1 /
                                       +9.2                  +9.8
clk_core insertion, SS / FF (ps)       300.3 / 192.4         299.1 / 189.7
clk_core skew, SS / FF (ps)            57.0 / 37.7           62.6 / 37.1
O1 worst pin, SS / FF (ps)             -88.6 / -55.6         -77.1 / -49.0
O2 worst pin, SS / FF (ps)             -65.4 / -18.8         -44.5 / -33.4
Port skew (ps)                         25.7                  30.6
IR drop, VDD / VSS                     1.33% / 1.24%         1.34% / 1.25%
Power, workload (mW)                   88.75                 88.77
Logic power, full load (mW)            17.64                 17.67
Logic power, partial / idle (mW)       11.64 / 8.75          11.73 / 8.86
Spare power, full / partial / idle     3.96 / 4.34 / 4.33    4.33 / 4.72 / 4.71
(uW)
Write queue rows at 4 / 5 / 7 queues   3 / 4 / 5             3 / 3 / 4
=====================================  ====================  ====================

The picture of the routed layout is ``runs/pictures/final_036.png``.

Not run or not checked in this run: the trace builds of run 035 were not
repeated; the bound of specification 13.3 is derived, and the runs with an
8-row write queue show it reached, not exceeded, in the random tests only.
