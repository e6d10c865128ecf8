.. ===========================================================================
.. 031_release_1_5.rst    Release 1.5 run with four RTL repairs
.. ===========================================================================

==============================================
Run 031: release 1.5 run with four RTL repairs
==============================================

1 Repairs and their tests
=========================

Four faults of release 1.4 were reported from runs at the ports. Each was
given a test in the project's testbench, written from the interface
specification, and the RTL was mended in its own change. The tests were
run on a bench of the release 1.4 RTL (``0be686a``) with the new testbench
and on the release 1.5 RTL, as listed below.

=====================  ===================================  ===================================
Test                   Release 1.4 RTL                      Release 1.5 RTL
=====================  ===================================  ===================================
``short_core_reset``   FAIL, 14 of 32 accesses hung, 3      PASS, 22 ``reg_err``, 10 as usual,
                       late, 3 writes kept after the reset  0 late, 0 hung
``table_share_read``   FAIL, 98 well-formed frames lost     PASS, 0 lost
``table_share_write``  FAIL, ``DISCARDS`` short             PASS, every count exact
``pad_tail``           FAIL, three frames at 9 cycles       PASS, 8 cycles
``rate_reset_most``    FAIL at 6 queues, seed 18            PASS, 511.49 Gb/s in every run
                       (510.98 Gb/s)
``rate_reset_strict``  FAIL in 15 of 18 runs at 4, 6 and    PASS, 511.49 Gb/s in every run
                       8 queues (508.03 to 510.77 Gb/s)
``pad_tail_random``    FAIL in 18 of 18 runs at 4, 6 and    FAIL in 11 of 30 runs at 4 to 8
                       8 queues                             queues (section 5)
=====================  ===================================  ===================================

A core reset pulse that holds no clk_reg edge never reached the register
port's state machine, whose only view of the core was a two-flop
synchronizer on the pin, so a waiting access hung until the register port
reset. The running flag of ``RESET_STATUS``, which any pulse clears, now
feeds a second synchronizer, and an access starts only while both show the
core running. A request raised in the two clk_reg cycles before the port
sees a pulse could still reach the core after its reset and write, so the
clk_core side starts no request for 31 cycles after a core reset
(specification, section 10.3).

Of two headers in consecutive cycles on ``phy_rx`` only the first is sure
to be damaged, but the second gave up its table read or count update to a
waiting register access. The first header now gives up its access when the
next flit on ``phy_rx`` is a header, and the second keeps its lookup and
count (interface specification, section 7.2).

A frame that ends in the first half of a row whose second half is a removed
frame's pad cost one row read more than its slots, and nothing gave the
edge back. Such a tail is now also written into its queue's idle residue
and kept there when the pad appears, and it leaves through the tail copy
without a row read (specification, section 4.6). Each queue keeps one tail
at a time, which leaves the misses of section 5.

Credits were returned round robin from one count per queue that mixed
initial and freed credits, so the few credits in use after a start at reset
were spread over every queue, and a switch that needs the credits of one
class for a whole frame waited. Freed credits now return to their own
queue ahead of any initial credit, and initial credits return one queue at
a time (interface specification, section 6.1).

``pad_tail_random`` also reported credits on the wrong queue. The
testbench zeroed the class byte of a one-segment frame whose empty field
covered it, so the bridge booked the frame on queue 0. The switch drives
the whole header, so the testbench now keeps the first segment's 16 header
bytes, and the interface specification (section 3.1) says that the header
is read in full.

2 Runs
======

Two trial layouts of intermediate RTL were made in scratch clones at four
threads, to see the timing of the new logic before the release: the register
port and filter repairs alone (setup +42.3 ps and hold +9.5 ps in the
sign-off's timing check), and all repairs (setup +27.0 ps and hold +9.3 ps
in the ECO stage).

The release run, ``make signoff PNR_THREADS=4 THREADS=4
SIGNOFF_ARGS=--record``, started at 06:44 in a fresh clone of ``b5c4dbd``
with an empty ``build/`` and the locked files beside it. The flow reached
GDS at 07:01. At the same time ``make spare-baseline`` laid the same
netlist (same checksum) out without spares in a second clone. It measured
15,845.1 um2, so ``6597fb1`` sets the spare check's cell-area limit to
16,003.5 um2, and the release clone was moved forward to it while its
sign-off ran, before its own checks started. That commit changes the spare
check's limit and documents only. The baseline's global route went on past
an overflow left by its incremental repair, as the baseline allows.

The trial of all repairs wrote the same ``detail_route.def`` and
``final.def`` as the release run (same checksums). The ECO stage of the
release layout moved or resized three O1 taps, two for clock-pin slew at TT
and one whose pins stood 4.0 ps outside their window, and repaired hold:

::

    Before: setup 27.7 ps, hold 3.0 ps, 0 electrical violations, 2 clock
    pins over 55.0 ps at TT
    ECO: 10 cells new or resized (3 clock drivers for pin slew or offset),
    0 removed, 37 nets routed again, 0 router markers
    After: setup 27.0 ps, hold 9.3 ps, 0 electrical violations, 0 clock
    pins over 55.0 ps at TT (worst 53.5 ps of 26385 pins)

3 Sign-off
==========

The sign-off ended as below (excerpt of the run's log).

::

    PASS  crossings    10 of 10 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  slack        45 of 45 items passed, 670 s
    PASS  power        5 of 5 items passed, 786 s
    PASS  coverage     3 of 3 items passed, 787 s
    PASS  bench        17 of 17 items passed, 1304 s
    PASS  clocks       22 of 22 items passed, 2906 s
    PASS  gatesim      24 of 24 items passed, 3168 s
    PASS  drc          3 of 3 items passed, 3457 s
    PASS  mutants      2 of 2 items passed, 3742 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS harmonium_tsb: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The own checks ended with 11 of 12 passing. ``bench-queue-counts`` failed
on ``pad_tail_random`` alone (section 5), and every other test of it
passed at every queue count and seed:

::

    own-targets           PASS     O1 worst -82.8 ps SS, -56.2 ps FF;
                                   O2 worst -58.0 ps SS, -39.4 ps FF
    own-spares            PASS     cell-area: 15,932.0 um2 of standard cells
                                   with the spares aside, limit 16,003.5 um2
    bench-queue-counts    FAIL     pad_tail_random, 11 of 30 runs
    Own checks ended with 11 passed, 1 failed, 0 not run and 0 open

The power runs of the partial and idle loads and the spare power check
followed:

::

    logic (power - macros) 8.844 mW      (idle)
    logic (power - macros) 11.637 mW     (partial)
    PASS full: 1594 spare cells draw 5.32 uW, limit 40 uW
    PASS idle: 1594 spare cells draw 5.67 uW, limit 40 uW
    PASS partial: 1594 spare cells draw 5.68 uW, limit 40 uW

The logic power reads 11.64 mW at partial load and 8.84 mW at idle, above
the 1.3 targets of 11.14 and 8.36 mW and within 0.01 mW of run 030, so both
stay in ``signoff/pending``.

The sign-off above ran the bench of ``b5c4dbd``. Its mutation check left
mutants 28, 92 and 104 of the kept-tail and residue logic, and ``pad_keep``
(``8033fcf``) was written for them: a backlog of six pad rows in each queue
in turn, drained at 8 cycles only when the first tail is kept. On a bench of
the sign-off's mutated design it fails with each of the three
(``pad_keep_q0: frame 12 ... uncontended at k=1451, first flit at k=1460,
9 edges later`` with mutant 92) and passes without a mutant. The release
clone was moved forward to ``8033fcf`` and the sign-off run again on the
same layout (``signoff run signoff/harmonium_tsb.toml -j 4 --record``):

::

    PASS  bench        17 of 17 items passed, 1345 s
    PASS  mutants      2 of 2 items passed, 4386 s
          note: survivor 3 (all): rtl/time_servo.sv:145: '!rst_n' stuck at 0
          note: survivor 9 (all): rtl/tod_port.sv:72: '!tod_rst_n' stuck at 1
          note: survivor 21 (all): rtl/queue_ctrl.sv:492: bit 0 of a constant
          inverted in 'if (!rst_n) begin'
          note: survivor 94 (control): rtl/hold_buffer.sv:424:
          'res_clear_queue == 3'(q)' inverted
          note: survivor 108 (control): rtl/gate_scheduler.sv:212:
          u_transmit_path.u_gate_scheduler.waiting[0] stuck at 0
    SIGNOFF PASS harmonium_tsb: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every figure but the mutants' is that of the first sign-off. Mutants are
27 of 30 and 18 of 20 (26 of 30 and 16 of 20 before), and
``runs/signoff.csv`` is this sign-off's record. Mutant 94 makes a removed
frame of another queue end a queue's residue capture wait, so that queue's
next frame reads its first row again; no traffic was found that shows the
lost read at the ports. Mutant 108 is mutant 104 of run 030, which cannot
change an output (run 030, section 1).

4 Figures
=========

The main figures against run 030 are listed below.

=====================================  ====================  ====================
Figure                                 Run 030 (1.4)         Run 031 (1.5)
=====================================  ====================  ====================
Cells, synthesized / placed            79,913 / 97,552       81,248 / 100,560
Scan flops                             26,085                26,160
Standard-cell area                     15,842.4 um2          16,116.9 um2
Cell area, spares aside                15,650.5 um2          15,932.0 um2
Spare groups, area                     110, 191.9 um2        106, 185.0 um2
Setup func, SS / TT / FF (ps)          +42.1 / +268.2 /      +38.1 / +220.5 /
                                       +314.7                +284.4
Hold, SS / TT / FF (ps)                +31.5 / +20.1 /       +35.6 / +19.4 /
                                       +10.3                 +9.4
clk_core insertion, SS / FF (ps)       292.9 / 196.2         307.2 / 205.8
clk_core skew, SS / FF (ps)            47.6 / 40.7           63.0 / 44.3
O1 worst pin, SS / FF (ps)             -81.1 / -57.6         -82.8 / -56.2
O2 worst pin, SS / FF (ps)             -65.3 / -40.9         -58.0 / -39.4
Port skew (ps)                         17.7                  29.7
IR drop, VDD / VSS                     1.33% / 1.25%         1.33% / 1.25%
Logic power, full load (mW)            17.48                 17.55
Logic power, partial / idle (mW)       11.65 / 8.85          11.64 / 8.84
Spare power, full / partial / idle     5.21 / 5.60 / 5.59    5.32 / 5.68 / 5.67
Mutants, all / control                 27 of 30, 18 of 20    27 of 30, 18 of 20
=====================================  ====================  ====================

The kept tails take most of the 1,335 added cells, among them a 512-bit
select at the tail copy's input. The register port adds seven flops and
the credit logic splits its counts, and the filter loses a flop.

5 Misses, not run or unchecked
==============================

- ``pad_tail_random`` fails in 11 of its 30 runs of ``bench-queue-counts``
  (22 late frames, each uncontended at E and first driven at E + 9), so that
  own check fails and the latency part of the fourth case stays open. A
  classification of the late frames on the RTL before the testbench change
  of section 1 put 88 of 101 uncompensated pad rows on the single residue
  register of each queue (a tail not written because the residue held
  another half, or dropped when an earlier frame loaded it), 10 on pads not
  yet known at the frame's selection and 3 on tails refused because their
  frame starts from a residue. A pool of kept tails, or a reader that uses
  a free write slot to read ahead, was considered and not built.
- Mutant 94 of this draw survives with no test that catches it. 108 is the
  ``waiting[0]`` mutant of run 030 (104 there), and 3, 9 and 21 are as in
  earlier releases.
- Logic power at partial load and idle stays above the 1.3 targets
  (``signoff/pending``).
- The register port's 31-cycle hold after a core reset was checked only at
  the specified clock periods (``short_core_reset``; a wider sweep of 280
  pulses of 0.3 to 25 ns in a copy of the bench).
- The drc check judges 113 of 564 windows. The layout without spares went
  on past a global-route overflow, as its stage allows.
