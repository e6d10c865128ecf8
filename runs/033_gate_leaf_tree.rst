.. ===========================================================================
.. 033_gate_leaf_tree.rst    Trial: clock-gate leaves on the leaf buffer
.. ===========================================================================

=====================================================================
Run 033: trial of the leaf buffer for clk_core leaves that drive gates
=====================================================================

1 Purpose
=========

Release 1.6 (run 032) missed the logic-power goal at full load, 18.02 mW
against 17.82 mW. Of the 0.47 mW it gained on release 1.5, 0.30 mW lay in
the clk_core leaf buffers that drive clock gates, which the tree builder
makes of the trunk buffer (SLVT BUFx16f): 64 of them against 40 in run 031,
each with about seven gate clock pins. An ECO-stage swap of such leaves on
the routed layout moved 30 offset pins out of their windows (run 032,
section 4), so this trial makes the choice in the tree stage, before the
offset taps and late leaves are tuned.

2 Run
=====

The change is the block added to ``flow/cts.tcl`` in the commit of this
record: every clk_core leaf buffer of the trunk's master whose net reaches
clock gates alone takes the flop clusters' leaf buffer (LVT BUFx8). It was
run in a scratch clone of ``9c2732d`` with that change in its working tree,
from a copy of the release run's ``build/syn`` and ``build/pnr``, so that
the content hashes redid the tree stage and every later one
(``make build/pnr/final.def PNR_THREADS=4 THREADS=4``, about 14 minutes
from the tree stage to the final DEF). The sign-off's
timing and electrical groups (``make signoff-slack``) and a power run of
the sign-off workload (``signoff run signoff/harmonium_tsb_load.toml
--only power -D load=full`` with the main workload) then read the result.

::

    Gate leaves: 33 from BUFx16f_ASAP7_75t_SL to BUFx8_ASAP7_75t_L
    clock        flops   mean ps    min ps    max ps   skew ps
    clk_core     26596     274.4     241.8     313.0      71.2
    O1        14     -70.0     -41.0     -71.2     -79.2     -58.3
    O2       128     -50.0     -29.0     -49.6     -54.1     -46.3
    Before: setup 30.7 ps, hold 3.3 ps, 0 electrical violations, 1 clock
    pins over 55.0 ps at TT
    After: setup 30.7 ps, hold 10.1 ps, 0 electrical violations, 0 clock
    pins over 55.0 ps at TT (worst 52.8 ps of 26937 pins)
    PASS  electrical   13 of 13 items passed, 502 s
    PASS  slack        45 of 45 items passed, 504 s
    figures: period_ns=1 setup_slack_ns=0.042933 hold_slack_ns=0.008619

=====================================  ====================  ====================
Figure                                 Run 032 (1.6)         Run 033 (trial)
=====================================  ====================  ====================
Gate-driving leaves changed            \-                    33 of 64
clk_core skew at the tree stage        51.7 ps               71.2 ps
Setup func, SS / TT / FF (ps)          +42.5 / +230.5 /      +42.9 / +244.1 /
                                       +296.6                +306.2
Hold, SS / TT / FF (ps)                +27.3 / +16.6 / +9.4  +26.4 / +15.9 / +8.6
Power, sign-off workload               89.152 mW             88.924 mW
Logic power (power less macros)        18.024 mW             17.795 mW
Clock power (the power group's)        5.806 mW              5.570 mW
=====================================  ====================  ====================

The logic power falls by 0.23 mW to 17.80 mW, 0.03 mW under the goal of
17.82 mW, and the hold at FF stays above the goal of +5.6 ps. The other 31
leaves of the trunk's master also drive sinks other than clock gates and
keep it.

3 First trial
=============

The same swap in the ECO stage of a copy of the routed release layout
(``runs/032_gate_leaf_trial.patch``) took setup to 14.5 ps and hold to 0.2
ps in the stage and stopped with 30 offset pins outside their windows,
since the gated flops came later while the taps stayed (run 032, section
4).

4 Not run
=========

The trial is not a release: the full sign-off (bench, mutants, clocks,
gatesim, DRC, LVS, IR and the goals), the own checks, the hand-off views
and the partial and idle power runs were not run on it. The skew of 71.2 ps
at the tree stage is inside the 80 ps target with less room than run 032's
51.7 ps, and the goal is met by 0.03 mW only, so the next layout must be
judged by a full sign-off.
