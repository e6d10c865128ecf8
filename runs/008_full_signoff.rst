.. ===========================================================================
.. 008_full_signoff.rst    Offsets for both corners and a full sign-off
.. ===========================================================================

=====================================================
Run 008: offsets for both corners, full sign-off
=====================================================

1 Purpose
=========

Run 006 left one reset synchronizer flop off its chain, O2 short of its plan
at SS and both offsets short at FF. Since then the scan muxes are found by
name and function, an ECO stage stands between detailed routing and fill,
and each offset is built from one tap a cluster, aimed at the middle of the
window that meets the plan at both corners (``doc/skew_schedule.rst``,
section 2). This run builds the frozen netlist to GDS with those scripts and
signs the layout off in full, in both modes.

The layout was built from an empty ``build/`` with
``make gds PNR_THREADS=8 THREADS=8`` at commit 2147913, whose flow and
constraints are those of commit 3527142. It took 27.5 minutes on this
machine: synthesis 1.5, placement 2, the clock tree stage 16 (most of it in
the tap tuning), tree repair 1, global route 2, detailed route 1, ECO and
finish 2, GDS merge 2.5. An earlier build of the same commit on another
machine gave the same figures in every report named below.

2 Results of the flow
=====================

The tree came out as below (ps at SS, estimates of the tree stage, plain
flops against the offset groups).

=========  ======  ======  ======  ======  ======
Clock      Flops   Mean    Min     Max     Skew
=========  ======  ======  ======  ======  ======
clk_core   24,230  327.1   312.9   340.3   27.4
clk_reg    96      95.8    92.4    117.2   24.9
clk_tod    88      118.0   116.3   125.3   9.0
=========  ======  ======  ======  ======  ======

=====  ====  ========  ========  ========  =============  ========
Group  Pins  Planned   Target    Built     Spread         FF est.
=====  ====  ========  ========  ========  =============  ========
O1     14    -70.0     -85.3     -84.3     -93.6, -77.0   -52.3
O2     128   -50.0     -59.2     -58.1     -83.0, -50.7   -36.0
=====  ====  ========  ========  ========  =============  ========

The flow's own timing after each stage is given below (ps, worst over the
scene). Before repair, the tree stage's report read -194.3 ps of setup at SS
on 385 endpoints (``cts.rpt``), and the repair stage, with the constraints
read again, -273.0 ps on one endpoint and -57.2 ps of hold at SS
(``cts_repair_before.slack``).

=====================  =========  =========  ========  ========
Stage                  Setup SS   Hold SS    Setup FF  Hold FF
=====================  =========  =========  ========  ========
Tree, after repair     +31.2      +22.9      +235.5    +15.0
Global route           +25.1      +40.6      +236.1    +15.0
ECO, extracted         +27.5      +28.3      +255.7    +7.9
Final, extracted       +27.3      +28.4      +255.6    +7.9
=====================  =========  =========  ========  ========

The scan_shift mode read +107.2 ps of setup at SS on the final layout. The
ECO stage found no violation at its default margins of 0 ps and passed the
routed database on unchanged (``ECO: no violation``).

The final layout has 115,079 cells (L 6.0%, R 90.0%, SL 4.0%) on
31,515 um2 of design area (56%). Hold repair added 4,400 cells (284.1 um2,
1.6% of the standard-cell area). Detailed routing closed with no marker in
34 s of wall time.

Global routing ended with 455 tracks over on 428 gcell edges, against the
capacity left after the 25% layer adjustment, and no edge short of its real
tracks. The worst edges lie at x = 215 to 221 um, y = 106 to 115 um, over
the north end of the egress gate list stack and the centre channel beside
it, as in run 006 (capacity 19 to 26, usage 3 to 4 over it)::

    violation type: Horizontal congestion
        comment: capacity:19 usage:23 congestion:4
        bbox = (217.7400, 108.3000) - (218.3100, 108.8700) on Layer -

3 Own targets
=============

The own targets were measured with ``make own-targets`` on ``final.odb``
with ``final.spef`` of the first build of this layout, whose flow reports
match those above figure for figure. The run of ``make signoff`` below was
stopped before it reached them (section 4).

==================================  =========  ==============  ==============
Target                              Limit      SS              FF
==================================  =========  ==============  ==============
Starting utilization                52%        52.9%
clk_core insertion, plain flops     350 ps     321.9 ps        195.0 ps
clk_core skew, plain flops          80 ps      31.0 ps         21.1 ps
clk_reg insertion, skew                        100.2, 12.8 ps  60.5, 11.8 ps
clk_tod insertion, skew                        114.5, 9.3 ps   68.0, 10.2 ps
O1 (plan -70 ps)                    +-20 ps    -81.5 ps        **-47.5 ps**
O2 (plan -50 ps)                    +-20 ps    -56.8 ps        -33.4 ps
Hold-fix buffers                    10%                        1.73%
SLVT share                          25%        4.0% of 115,090 cells
==================================  =========  ==============  ==============

O1 at FF is the one miss.

4 Sign-off
==========

``make signoff PNR_THREADS=8 THREADS=8 SIGNOFF_OUT=build/signoff/full_008``
ran ``signoff run signoff/harmonium_tsb.toml -j 4`` on this layout, then the
scan shift and four-state simulations and the own targets.

============  =======  ======================================================
Check         Result   Note
============  =======  ======================================================
lock          pass
design        pass
size          pass
structure     pass     one unread input listed (``scan_mode``)
placement     pass
grid          pass
bench         pass     17 of 17
crossings     pass     scan_shift only shifts chains and was not searched
equiv         pass     scan_en = 0, scan_mode = 0; scan outputs not compared
lvs           pass     fakeram macros as black boxes; no device extraction
coverage      pass
parasitics    pass
electrical    pass
slack         pass     42 of 42
corners       pass     one set of RC rules for the slow and fast corners
rtl           pass     scan held off, as in equiv
routing       pass
power         pass     130.86 mW
ir            pass
macros        pass
gatesim       pass     24 of 24
exceptions    pass
clocks        fail     clock-pin slew at TT, 60.38 ps against 60 ps
constrained   pass
sdc           pass
drc           pass     128 of 637 windows; 16 stock rules not judged
mutants       pass     survivors 9, 13, 20, 90 and 91 (below)
goals         pass
record        error    no ``runs/signoff.csv`` row (never run with --record)
frozen, antenna, rebuilt, levels, faults: not applicable
============  =======  ======================================================

The verdict was ``SIGNOFF FAIL harmonium_tsb (not signed off): 27 passed;
failed: clocks, record`` after 5,687 s. The clocks check failed on the
sixteen time counter flops behind one O2 tap::

    fail slew/func/TT: 60.38 ps (at most 60),
        u_time_servo.time_count[79]$_SDFF_PP0_/CLK; 16 of 24542 pins over

That tap was sized to a BUFx2 for its delay, and nothing in the flow held
the slew at its sixteen sinks. Timed at TT in the flow, five O1 taps also
left SRAM clock pins at 55.9 to 81.5 ps; sign-off counts register clock pins
only and did not judge those. The ECO stage now checks every register and
macro clock pin at TT against 55 ps (60 less a 5 ps margin) and grows the
drivers of those over it (run 009).

The surviving mutants are those of run 007. Each needs a better test, and
none has been changed in the design::

    survivor 9 (all): rtl/flit_framer.sv:166: commit_fire stuck at 1
    survivor 13 (all): rtl/reset_sync.sv:14: u_reg_port.u_tod_status.stage1 stuck at 1
    survivor 20 (all): rtl/queue_ctrl.sv:290: bit 0 of a constant inverted in 'if (!rst_n)'
    survivor 90 (control): rtl/reg_port.sv:234: u_reg_port.start inverted
    survivor 91 (control): rtl/hold_buffer.sv:313: 'res_clear_queue == 3'(q)' inverted

The run's figures line reads, in part::

    synth_cells=98392 die_area_um2=59312 core_area_um2=56700 cell_area_um2=17624
    power_mw=130.86 period_ns=1 setup_slack_ns=0.033955 hold_slack_ns=0.001255
    timed_endpoints=1.0333e+05 exceptions=16 excepted_endpoints=720

After the sign-off run, ``make signoff`` went on to the scan shift
simulation (20 of 20 chains passed) and the four-state simulation (every
control output known in all 5,701 samples). It was then stopped, because
the ECO stage had changed meanwhile and its own-target step began to
rebuild the layout.

The worst slacks of the slack check, from its setup and hold reports (ps)::

    corner  setup func  setup scan_shift  hold (both modes)
    SS      +34.0       +109.3            +25.4
    TT      +193.3      +246.3            +14.1
    FF      +263.0      +319.2            +1.3

The worst hold path at FF runs from the input port ``phy_rx_data[320]``
through its input buffer and one hold buffer to
``u_rx_filter.in_payload[320]``. Its input delay follows the clock tree
(reference flop at 174.1 ps), and the capturing flop sits 34.0 ps later on
the tree, so 1.3 ps is left::

    0.1741   input external delay
    0.2264   data arrival time
    0.2252   data required time
    0.0013   slack (MET)

5 Experiments not adopted
=========================

Two other builds were tried on the way to this one and stopped after the tree
stage.

- Legalizing after each tap trial, so that the tuning sees the final tap
  positions: the plain flops of clk_core reached 361.5 ps of insertion
  (limit 350) with 61.3 ps of skew.
- O1 aimed at -89.7 ps at SS (FF to SS ratio 0.585, an extraction shift of
  2 ps and a step of 2 ps), to bring FF inside its window: O1 ended at
  -84.8 ps, and O2 swung by 17.9 ps at the second pass.

6 Open
======

- O1 at FF: see the pending row ``offset-O1-FF``. A tap is a buffer delay,
  which shrinks at FF to 0.58 of its SS value, so only SS values from -90 to
  -85.8 ps meet both corners, and the tuning settles within about 5 ps.
- Cells: 115,079 routed against about 48,000 in the requirements
  (``limits-cells``).
- The global-route overflow against the derated capacity named above;
  detailed routing is clean.
- Hold at FF has 1.3 ps left on input ports whose capturing flops sit late
  on the tree.
