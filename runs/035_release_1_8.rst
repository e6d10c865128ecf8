.. ===========================================================================
.. 035_release_1_8.rst    Release 1.8 run: tail copies behind a held residue
.. ===========================================================================

=========================================================
Run 035: release 1.8 run, tail copies behind a held residue
=========================================================

1 Repairs and their tests
=========================

On release 1.7, ``pad_removed_random`` sent one uncontended frame late at
seven queues with seeds 1 and 3 (9 and 10 cycles) and at eight queues with
seed 31 (9 cycles). Prints of the scheduler's commits in a build with trace
prints under a define showed the reader's lag behind the committed flits
growing from three to six edges while five backlog queues drained. The
largest part came from a queue's last whole frame whose tail waited for its
pair while the queue's residue still held the first segment of the frame
ahead, which had been selected a few cycles before and not yet read. The
tail copy then was refused, the frame read its tail row, and that edge was
never given back. The reader already behind kept residues busy for longer,
so the debt grew on itself.

Such a frame now takes the tail copy and arms the capture of its pair two
edges after its own job starts, the late arm that frames starting from their
residue already used (specification, sections 4.2 and 4.6). A new bit of the
read job carries the choice. If the pair is stored earlier it is lost, and
the next frame reads its first row again, which costs no more than the tail
row read that the copy saved.

Random runs on the changed RTL showed two further faults, each mended in
the same release:

- At eight queues, ``pad_removed_random`` seed 23 sent a frame ahead of its
  predecessor with wrong data. A rollback compared the held residue's row
  while the kept half of a read was already valid but its row not yet
  loaded (the row follows two edges later), matched a stale row and took
  back a residue that belonged to the next frame. The held row is now
  compared only while no row load of the queue is on its way.
- At five queues, ``pad_tail_random`` seed 132 overflowed the row write
  queue (``a_write_queue_room``), on the release 1.7 RTL too. The depth was
  NUM_QUEUES/2 + 1 in integer arithmetic, one row short of the bound of
  specification 13.3 at odd counts. It is now ceil(NUM_QUEUES/2) + 1. The
  built count of four keeps three rows, so the netlist does not change.

=======================================  =============================  ===============================
Run                                      Release 1.7 RTL                Release 1.8 RTL
=======================================  =============================  ===============================
``pad_removed_random``, 7 queues, 1      FAIL, E + 10                   PASS
``pad_removed_random``, 7 queues, 3      FAIL, E + 9 (two frames)       PASS
``pad_removed_random``, 8 queues, 31     FAIL, E + 9                    PASS
``pad_tail_random``, 5 queues, 132       FAIL, write queue overflow     PASS
``pad_removed_random``, 8 queues, 23     PASS (fails on ``301daba``     PASS
                                         without the row compare)
=======================================  =============================  ===============================

``bench-queue-counts`` runs the three cases outside its seeds at their
counts after the seeds of each count. In builds with trace prints, 4,600
runs of the transmit tests at four to eight queues pass on the release RTL:
the eleven tests of ``bench-queue-counts`` with seeds 1 to 40, and
``pad_removed_random``, ``pad_tail_random``, ``latency_random`` and
``chain_tail`` with seeds 41 to 160. The five- and seven-queue runs are of
``1de1804``; at the even counts the RTL of ``301daba`` is the same
hardware.

The tree stage gives each spare clock gate that it hung on a trunk net a
buffer of its own. On the release 1.7 layout the trunk
``clknet_leaf_0_clk_core`` (238 um) carried a spare gate's clock pin, so the
router took it for a leaf net and routed it on M2 and M3. Its wire to one
leaf buffer took 18.0 ps at FF on the placement estimate and 46.7 ps on the
global routes, and 349 of the 499 hold misses at FF after the first global
routes sat behind that buffer. That was the cause of the 1.7 layout's larger
hold repair (4,040 buffers at global route against 2,298 without spares).
On a copy of the 1.7 database the change brought the cell area with the
spares aside from 16,304.0 to 16,207.9 um2.

2 Runs
======

The release run, ``make build/pnr/final.gds PNR_THREADS=4 THREADS=4``, ran
first in a clean clone of ``301daba`` (22:30 to 22:46) to judge the RTL
repair on its own: setup at SS +39.7 ps in the flow's final report. The
clone was moved forward to ``844f795`` (write queue depth and the tree
stage). Synthesis ran again and wrote the same netlist, so the flow redid
the tree stage and those after it (22:52 to 23:12). ``make signoff
PNR_THREADS=4 THREADS=4 SIGNOFF_ARGS=--record`` then started at 23:13 at
``9c434c9`` in the same folder and redid no layout stage. At the same time
``make spare-baseline`` laid the same netlist out without spares in a
second clone. It measured 16,167.8 um2, so ``e4bca82`` sets the spare
check's cell-area limit to 16,329.5 um2, and the release clone was moved
forward to it while its sign-off ran, before its own checks.

::

    ECO: 10 cells new or resized (2 clock drivers for pin slew or offset), 0 removed, 47 nets routed again, 0 router markers
    Hold cells 4687, 312.4 um2, 1.9% of the standard-cell area
    global route: hold buffers inserted 103 + 1 + 7 + 44 + 2,487 = 2,642
    (the same netlist without spares: 2,531; run 034: 4,040 against 2,298)

3 Sign-off
==========

The sign-off on the release layout ended as below (excerpt of the run's
log).

::

    PASS  slack        45 of 45 items passed, 599 s
    PASS  power        5 of 5 items passed, 1197 s
    PASS  bench        17 of 17 items passed, 1738 s
    PASS  coverage     3 of 3 items passed, 2039 s
    PASS  clocks       22 of 22 items passed, 3074 s
    PASS  gatesim      24 of 24 items passed, 3389 s
    PASS  drc          3 of 3 items passed, 3920 s
    PASS  mutants      2 of 2 items passed, 4102 s
          note: survivor 4 (all): rtl/time_servo.sv:145: '!rst_n' stuck at 0
          note: survivor 9 (all): rtl/tod_port.sv:72: '!tod_rst_n' stuck at 1
          note: survivor 21 (all): rtl/queue_ctrl.sv:423: bit 0 of a constant
          inverted in 'if (!rst_n) begin'
          note: survivor 104 (control): rtl/gate_scheduler.sv:213:
          u_transmit_path.u_gate_scheduler.waiting[0] stuck at 0
          note: survivor 106 (control): rtl/queue_ctrl.sv:258: '!head_valid[q]'
          stuck at 0, in the logic of u_transmit_path.u_hold_buffer.tail_last
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS harmonium_tsb: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The survivors are those of run 034; the first is numbered 4 instead of 3.
The figures of ``runs/signoff.csv`` come from this run.

The own checks ended with 11 of 12 passing:

::

    own-targets           PASS     insertion 300.3 ps SS, 192.4 ps FF;
                                   skew 57.0 / 37.7 ps; O1 worst -88.6 /
                                   -55.6 ps; O2 worst -65.4 / -18.8 ps
    own-targets-tests     FAIL     exit 2
    own-spares            PASS     cell-area: 16,172.7 um2 of standard cells
                                   with the spares aside, limit 16,329.5 um2
    own-spares-tests      PASS     48 passed
    bench-queues8         PASS
    bench-queue-counts    PASS     333 runs, the three further runs included
    Own checks ended with 11 passed, 1 failed, 0 not run and 0 open

One test of the target check failed to build its broken copy: it moved a
flop clocked by the first net named as a clk_core leaf, and with the spare
gates buffered off the trunks that net drives buffers only. ``c19dd2c``
takes the first such net that clocks a flop; the clone was moved forward to
it and ``make own-checks OWN_CHECKS=own-targets-tests`` passed (15 tests).

The power runs of the partial and idle loads and the spare power check
followed:

::

    logic (power - macros) 8.752 mW      (idle)
    logic (power - macros) 11.637 mW     (partial)
    PASS full: 1609 spare cells draw 3.96 uW, limit 40 uW
    PASS idle: 1609 spare cells draw 4.33 uW, limit 40 uW
    PASS partial: 1609 spare cells draw 4.34 uW, limit 40 uW

The logic power reads 11.64 mW at partial load and 8.75 mW at idle, about
as in run 034 (11.67 and 8.72 mW) and still above the 1.3 targets of 11.14
and 8.36 mW, so both stay in ``signoff/pending``. ``make signoff`` ended
with exit status 2 on the one failing own check of its run.

Hand-off views were built and checked in the clone (``make
check-handoff``): 25 checks, 0 failed, and the 33 tests of the hand-off
check passed. Port timing against release 1.7 is in integration notes,
section 15.2.

4 Figures
=========

The main figures against run 034 are listed below.

=====================================  ====================  ====================
Figure                                 Run 034 (1.7)         Run 035 (1.8)
=====================================  ====================  ====================
Cells, synthesized / placed            83,353 / 103,700      83,581 / 101,400
Flops (synthesis)                      26,421                26,430
Standard-cell area                     16,495.9 um2          16,359.4 um2
Cell area, spares aside                16,304.0 um2          16,172.7 um2
Hold cells (flow)                      6,687, 453.4 um2      4,687, 312.4 um2
Spare groups, area                     110, 191.9 um2        107, 186.7 um2
Setup func, SS / TT / FF (ps)          +29.8 / +256.9 /      +40.1 / +233.4 /
                                       +314.1                +294.7
Hold, SS / TT / FF (ps)                +29.8 / +16.2 /       +27.3 / +18.0 /
                                       +8.2                  +9.2
clk_core insertion, SS / FF (ps)       304.7 / 192.7         300.3 / 192.4
clk_core skew, SS / FF (ps)            65.6 / 44.6           57.0 / 37.7
O1 worst pin, SS / FF (ps)             -81.9 / -52.0         -88.6 / -55.6
O2 worst pin, SS / FF (ps)             -42.6 / -22.7         -65.4 / -18.8
Port skew (ps)                         26.5                  25.7
IR drop, VDD / VSS                     1.33% / 1.25%         1.33% / 1.24%
Power, workload (mW)                   88.87                 88.75
Logic power, full load (mW)            17.76                 17.64
Logic power, partial / idle (mW)       11.67 / 8.72          11.64 / 8.75
Spare power, full / partial / idle     5.46 / 5.84 / 5.83    3.96 / 4.34 / 4.33
Mutants, all / control                 27 of 30, 18 of 20    27 of 30, 18 of 20
=====================================  ====================  ====================

The repair adds nine flops (a job bit per read job) and a little logic, so
the synthesis grows by 228 cells. The layout shrinks by 2,300 cells, most
of them hold cells that the buffered spare gates no longer need, and the
logic power at full load falls by 0.12 mW.

5 Misses, not run or unchecked
==============================

- Mutant 106 has no test that catches it at four queues; 104, 4, 9 and 21
  as before (4 is run 034's 3).
- The reader's lag at five to eight queues (specification, section 4.6) is
  not bounded by a derivation for every mix of frames. The evidence is the
  4,600 bench runs of section 1, all passing.
- The row write queue's bound (specification, section 13.3) was not derived
  again for the rows that a rollback completes again. The room assertion
  held in every bench run of this record.
- The bench runs of section 1 ran in builds with trace prints under a
  define, which change no logic; the release clone's own checks ran the
  333 runs of ``bench-queue-counts`` in plain builds.
- The flow repairs hold towards a 10 ps margin; the sign-off reads +9.2 ps
  at FF, above the goal of 5.6 ps.
- Logic power at partial load and idle stays above the 1.3 targets
  (``signoff/pending``).
- The drc check judges 113 of 564 windows.
