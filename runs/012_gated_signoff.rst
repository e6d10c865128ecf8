.. ===========================================================================
.. 012_gated_signoff.rst    Layout and full sign-off of the clock-gated RTL
.. ===========================================================================

================================================
Run 012: layout and sign-off of the gated RTL
================================================

1 Purpose
=========

This run takes the frozen, clock-gated RTL of run 010 from a clean checkout
to GDS and signs it off in full. It is ``make signoff PNR_THREADS=8
THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit de6d0c6 with an
empty ``build/``, started at 05:38. Synthesis and the layout took 27
minutes, the sign-off run (``-j 4``) 101 minutes, and the scan shift,
four-state and own target checks another 9 minutes.

The flow changes that the gated netlist needed were made on trial layouts of
the same netlist before this run, and are listed below with their cause.

=====================================  ========================================================
Change                                 Cause and effect
=====================================  ========================================================
Larger tree buffers (BUFx12, BUFx16f,  Behind the gates every branch has one more level. The
BUFx24) and leaf clusters of 30 sinks  latest clk_core flop at the tree stage came at 369 ps
within 30 um                           (limit 350). Of six trials, this one gave 338 ps; a
                                       tighter skew bound, a sharper slew aim or a larger gate
                                       cell made it later (up to 422 ps).
Scan chains keep the flops of one      Shift paths between gated branches, which arrive up to
gate together                          40 ps apart, needed hold repair at 12,978 endpoints, and
                                       repair stopped at its buffer limit. After the change 2,195
                                       endpoints needed repair and 2,841 buffers fixed them.
Shift enable held at the scan flops'   The timer passes no clock edge through a gate whose test
SE pins in the flow                    enable is held at 1, so in shift every flop behind a
                                       gate was untimed in the flow (it is timed in sign-off).
Gate enables timed 50 ps early until   A gate's clock arrives about one tree level ahead of its
the tree is built                      registers.
M6 adjustment 0.10 in global routing   See section 3.
ECO stage run twice, the second time   See section 4.
in a new session
=====================================  ========================================================

2 Layout
========

The flow's own figures, from its stage reports, are given below.

==========================  ==================================================
Stage                       Result
==========================  ==================================================
Floorplan                   core 466.56 x 113.40 um, start utilization 52.4%
Detailed placement          82,419 cells, setup SS +34.9 ps (ideal clocks)
Clock tree (SS estimate)    clk_core mean 322.5 ps, latest 345.0 ps, skew
                            39.2 ps; O1 -69.8 ps, O2 -49.6 ps (13 and 11 taps)
Repair after the tree       setup SS +13.0 ps, hold FF +13.8 ps, 3,482 hold
                            cells (1.6% of cell area)
Global route                first routes 2 gcell edges over (router), 0 by the
                            stage's count; 3 after repair
Detailed route              0 markers
ECO, first round            from setup +46.0 ps, hold FF +9.9 ps, one clock pin
                            over 55 ps at TT, to +47.2 ps, +15.2 ps and 52.6 ps;
                            2,076 cells new or resized, 8,699 nets routed again,
                            0 markers
ECO, second round           no violation, passed through unchanged
Final                       95,058 cells (L 7.1%, R 85.2%, SL 7.7%), setup SS
                            +46.8 ps, hold FF +15.5 ps, 8,037 hold cells
==========================  ==================================================

The walker's expiry loop (review finding R16) was timed at SS with
``scripts/walker_loop.tcl``. The entry registers are not gated, and the loop
keeps a wide margin after the tree, as given below (ps).

=====================================  =================  ===============
Path                                   After the tree     Final, SPEF
=====================================  =================  ===============
Into the egress expiry register        +80.6              +120.8
Egress expiry to expiry                +644.0             +642.4
Egress expiry to end time              +427.1             +413.2
Into the stream expiry register        +91.9              +128.4
Stream expiry to expiry                +502.7             +484.2
Stream expiry to end time              +462.1             +447.7
=====================================  =================  ===============

The worst path into each expiry register starts at the time counter, which O2
clocks early.

3 Global-route overflow
=======================

Run 011 found the overflow over the SRAM pillars, where M6 is the only
east-west layer above the SRAMs' M1 to M4 obstructions, and moved the centre
stacks and widened the centre channel. On the gated netlist that layout still
began with 100 gcell edges over the adjusted capacity, 77 of them on M6, most
over pillar macro 5 (x = 340 to 357 um) and around macro 3. M6 carries no
cell pins, so the reserve for pin access that the 25% adjustment stands for
is smaller there. Trial routes on the same placement gave the results below.

==================================  ==========  ===========  ============
M6 adjustment (others 0.25)         First       After        Tightest
                                    routes      repair       area
==================================  ==========  ===========  ============
0.25                                100         not run      101%
0.20 on every layer                 32          not run      109%
0.15                                31          not run      108%
0.10                                2           3            118%
0.10, M2 and M4 at 0.20             1           2            120%
0.05                                3           3            118%
==================================  ==========  ===========  ============

The flow takes 0.10 on M6 and allows four edges over capacity while the
overflow stays open (``signoff/pending``, ``route-overflow``). Detailed
routing then left 0 markers. The congestion picture of this run
(``runs/pictures/congestion_012.png``) shows east-west use over 50% on M2 to
M7; the pillars and the south band of the west half are the most used.

4 Hold at FF in the ECO session
===============================

The ECO session of run 009 read hold at FF 6 ps better after its edits than
the finish stage did. Timed again in new sessions, the same ``eco.odb`` and
its SPEF gave +12.2 ps with SS and FF loaded, the same with SS, TT and FF,
and +15.0 ps with FF alone, and reading the SPEF once or for each corner made
no difference. The number of corners is therefore not the cause. The ECO
session reads some state that a new session does not, which was not
identified. The stage now runs a second time, in a new session on the saved
database (``flow/eco_check.tcl``), and repairs what the first reading hid. In
this run the first round ended at +15.2 ps, the second round read the same
and passed the layout through unchanged. On the trial layout before this
run the first round ended at +14.3 ps, and the second round added 698 cells
to reach +15.2 ps.

5 Sign-off
==========

The sign-off run (``build/signoff/harmonium_tsb`` of the clone) ended::

    SIGNOFF FAIL harmonium_tsb (not signed off): 27 passed; failed: gatesim;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but gatesim passed. Gatesim failed all 24 runs from random
starts::

    fail synth/test=odd_frames: fails from seed2, seed3: BENCH FAIL at
        3.370 ns: reg_rdata 0b6fb27b and reg_err 1 while reg_ack is low

The bench check added in run 010 (``reg_rdata`` and ``reg_err`` 0 while
``reg_ack`` is low) judged the outputs before the register domain's reset
had acted. It now waits for that reset (commit 98c1a1b), still fails on the
hand-made mutant 24. The full run on that commit (run 013) was started
after this one and had not finished when this record was written.

The figures of this run are given below.

==================================  ===========================================
Figure                              Result
==================================  ===========================================
Setup, func                         SS +55.7 ps, TT +227.9 ps, FF +292.0 ps
Setup, scan_shift                   SS +90.7 ps, TT +235.0 ps, FF +312.6 ps
Hold, both modes                    SS +42.4 ps, TT +24.8 ps, FF +14.3 ps
Clock-pin slew at TT                41.4 ps (limit 60), 0 of 24,552 pins over
Port skew at SS, clk_core           45.8 ps (limit 50) over 2,101 port registers
Static IR drop                      1.48% VDD, 1.37% VSS (limit 3%)
Power, workload at TT               104.9 mW (run 009: 131 mW)
DRC                                 0 markers on 116 of 576 windows; 97,229
                                    markers in 15 stock rules not judged
LVS, routing, equiv, crossings      pass
Coverage                            99.4% of lines, 98.6% of branches
Mutants                             27 of 30 (90%), 18 of 20 in control
Cells                               95,074 placed, 76,445 synthesized, 76,205
                                    logic cells by the size check
Die                                 470.88 x 117.72 um, 55,432.0 um2
==================================  ===========================================

The own checks of ``make signoff`` passed: the scan shift simulation of all
20 chains, the four-state simulation of the RTL and of the gated netlist
(15 of 15 control outputs known after reset),
and the own targets below, on the extracted final layout.

==================================  =============  =============  ==========
Target                              SS             FF             Limit
==================================  =============  =============  ==========
clk_core insertion, plain flops     334.3 ps       197.4 ps       350 ps
clk_core skew                       48.7 ps        27.9 ps        80 ps
O1 (plan -70 / -41 ps)              -74.7 ps       -43.9 ps       +-20 ps
O2 (plan -50 / -29 ps)              -45.6 ps       -27.8 ps       +-20 ps
Hold-fix buffers at FF              3.60% of cell area            under 10%
SLVT                                7.7% of 95,074 cells          25%
Start utilization                   52.4%                         52 +- 2%
==================================  =============  =============  ==========

6 Survivors
===========

The mutant survivors and the reasons why no port shows them are listed below.

- 4 (reset term of the forward-delay gate stuck at 0): the forward delay
  keeps its old value through a core reset, but the valid flag of the sync
  exchange is reset, and the value is written again before its next use.
- 9 (reset term of the time-of-day snapshot gate stuck at 1): the snapshot
  then loads every clk_tod cycle. ``tod_time`` is stable while ``tod_req``
  is high, and clk_core takes the snapshot about three clk_core cycles after
  the request, before the next clk_tod edge, so the value taken is the same.
- 21 (reset value of bit 0 of ``rd_queue``): every use of ``rd_queue`` is
  qualified by a valid that is reset, and the register is written at the
  first read.
- 91 (queue-0 residue clear compare inverted, control draw): a residue
  capture is dropped and the row is read again from the SRAM, with the same
  data and credits; only the contended start time could differ, which the
  interface specification leaves open. Run 018 withdraws this reason: the
  extra row read also delays an uncontended frame by one or two cycles once
  the reader runs four edges behind, which the 1.1 bench test
  ``residue_wait`` shows.
- 102 (length FIFO write-pointer compare inverted for one entry, control
  draw): not analysed in this run.

Of the survivors of run 009, 13 (``u_tod_status.stage1`` stuck at 1) is now
caught by ``reset_tod`` (mutant 14 of this draw), and 20 is survivor 21
above. Survivors 9 (``commit_fire`` stuck at 1 in the framer) and 90
(``start`` inverted for ``core_wdata``) were not drawn this time. Neither
can change a port. The framer's job entry that mutant 9 rewrites is read only
when the job FIFO is full, and at most 6 of its 7 entries are ever pending.
``held_wdata`` changes only while the register port is idle, at least one
clk_reg cycle and two synchronizer edges before every ``start``, so the value
that mutant 90 takes is the same. The new
mutants 3 and 24 on the register read load are caught by ``rx_errors``
through the check of ``reg_rdata`` while ``reg_ack`` is low.

7 Not done or open
==================

- Gatesim failed, see section 5. Its repeat on commit 98c1a1b (run 013) had
  not finished when this record was written.
- Global routing ends 3 gcell edges over the adjusted capacity
  (``route-overflow``).
- ``back_to_back_four`` is a listed miss (``latency-four-queues``).
- The drc check ran the deck on 116 of 576 windows.
- ``make check-handoff`` ran on this layout in the same clone: the views of
  both modes at SS, TT and FF were written, the check passed and its 13
  broken-copy tests failed as they should (``13 passed in 432.38s``).
