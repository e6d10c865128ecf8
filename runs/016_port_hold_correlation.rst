.. ===========================================================================
.. 016_port_hold_correlation.rst    Port-path slack, layout flow against sign-off
.. ===========================================================================

===================================================
Run 016: port-path slack of the flow and sign-off
===================================================

1 Purpose
=========

The release sign-off (run 015) read hold at FF 9.5 ps worse than the flow's
final report on the input path ``reg_addr[11]`` into
``u_reg_port.held_addr[11]`` (clk_reg, +5.6 against +15.1 ps). Run 009 had
also found the ECO session, which holds SS, TT and FF, reading hold at FF
about 6 ps better than a session with SS and FF alone. The release 1.1 ECO
stage will close hold on its own numbers, so its port-path slack must agree
with the sign-off's at every corner. This run traces both differences on the
1.0 databases and adds ``flow/eco_timing.tcl``, the timing set-up of that
stage. No layout was changed.

2 Sign-off reproduced
=====================

The sign-off times each mode and corner in an OpenROAD session of its own.
It reads the layout, the corner's SPEF (one extraction, copied for every
corner), the SDC and then the SPEF again. Its port budgets follow the tree:
``at_mean_arrival`` gives each input and output delay a reference pin, the
clock pin of the register whose arrival, midway between early and late, is
nearest the clock's mean. A lean script of the same steps, run from a scratch
folder on the release build, gave the sign-off's slacks to 0.01 ps at every
corner (``reg_addr[11]`` hold 29.11, 13.29 and 5.60 ps at SS, TT and FF). The
sign-off's own copies of the SEQ libraries, which drop the ``when`` condition
of the clock gates' falling arcs, change nothing here, since the stock
libraries gave the same 5.60 ps.

3 Cause of the 9.5 ps: budgets measured before the extraction
=============================================================

Every layout stage reads the constraints right after the database, and the
extraction only later. While the SDC is read the timer sees no wires (the
clk_reg mean at FF is 54.2 ps, against 75.9 ps once the SPEF is read), and
the helper ranks the registers over every scene of the session. The register
it chose, ``u_reg_port.u_tod_status.stage1``, is a reset synchronizer on a
branch without the clock gate, and on the extracted tree it arrives 8.8 ps
later at FF than the sign-off's choice. The two FF hold reports show it::

    flow     79.0510 ^ u_reg_port.u_tod_status.stage1$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
             79.0510 v input external delay
             15.1154   slack (MET)

    sign-off 70.2131 ^ u_reg_port.held_wdata[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             70.2131 v input external delay
              5.6003   slack (MET)

The data path from the port takes 32.91 ps in both. Of the 9.52 ps, 8.84 ps
are the reference arrival and 0.68 ps the capture clock on the two
extractions. The table below changes one thing at a time, from the session
of the 1.0 stages towards the sign-off's (``reg_addr[11]`` hold, ps).

======================================================  ======  ======  ======
Session                                                 SS      TT      FF
======================================================  ======  ======  ======
1.0 stages: SDC, then SPEF, SS and FF                   37.60           15.12
The same with TT, as in the ECO stage                   37.60   22.98   15.12
SPEF read for each scene, not once                      same    same    same
SPEF read before the SDC, one mode for all corners      29.12   13.66   5.84
One mode per corner, ranked on its own scene            30.36   13.68   5.61
Sign-off's script on the flow's SPEF                    30.37   13.65   5.59
Sign-off                                                29.11   13.29   5.60
======================================================  ======  ======  ======

The other candidates were ruled out. The FF report carries FF arrivals only
(the reference at 79.05 ps, where SS would give 140 ps), so no slow latency
reaches the fast corner. Both sessions read the same derates from the SDC,
and clk_reg is propagated in both. With the same reference register the two
timers agree within 0.03 ps.

4 The ECO session against two corners
=====================================

On the 1.0 databases the two readings agree. On ``eco_check`` with its own
SPEF, ``reg_addr[11]`` reads 15.08 ps at FF with SS, TT and FF loaded and
15.08 ps with SS and FF, as the 1.0 reports did (15.0 ps in the ECO session,
15.1 ps in finish). The databases of run 009 are gone, so its 18.1 against
12.2 ps could not be timed again.

The mechanism is that of section 3. Each session chooses its budget register
once, on arrivals without wires, as the best compromise over the corners it
holds, and the ECO session keeps the choice it made before its edits (run 009
resized six clock drivers there). That ranking is fragile. On 1.0 its five
best clk_reg candidates lie within 2.4 ps of one another, but their extracted
FF arrivals span 19 ps, as the table below shows, so a third corner or an
edit that reorders them moves every clk_reg budget by several ps.

===================================  ==============  ====================
Candidate, ranked SS and FF          Rank, no wires  FF early, extracted
===================================  ==============  ====================
u_reg_port.u_tod_status.stage1       2.14 ps         79.05 ps
u_reg_port.u_tod_status.stage2       2.14 ps         79.05 ps
u_reg_reset_sync.stage1              3.05 ps         89.48 ps
u_reg_reset_sync.stage2              3.06 ps         89.04 ps
u_reg_port.grace[1]                  4.49 ps         70.10 ps
===================================  ==============  ====================

The ranking with TT added gave the same five. Ranked on the extracted FF
scene, the ten registers nearest the clk_reg mean arrive between 69.54 and
69.82 ps.

5 Two further differences
=========================

Output budgets against a reference pin are read differently. The layout
timer takes the pin as a capturing clock pin (late for hold, early for
setup, with reconvergence credit), and the sign-off takes its arrival as for
an input (early for hold, late for setup). On the same extraction and the
same register, the layout timer read ``reg_rdata[0]`` 8.9 ps worse than the
sign-off's script at FF, in hold and in setup. The reports of that path at
FF (the flow's on its own extraction) show the two readings::

    flow      82.368 ^ u_reg_port.held_wdata[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
              -3.925   clock reconvergence pessimism
              47.190   slack (MET)

    sign-off  70.213 ^ u_reg_port.held_wdata[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
               0.000   clock reconvergence pessimism
              54.537   slack (MET)

The flow's extraction reads a median 15% more capacitance per net than the
sign-off's on the same layout (a tenth of the 99,000 nets under 7% more, a
tenth over 34% more). The sign-off's script run on the flow's SPEF
reproduces the new set-up within 0.05 ps on the clk_reg and clk_tod paths,
inputs and outputs, so what remains of their difference is the extraction.
The clk_core paths differ from that script by up to 2.8 ps, because the ten
registers within 0.003 ps of the clk_core mean differ by 4.0, 2.1 and 2.2 ps
in early arrival at SS, TT and FF. A few
hundredths of a ps of timer or extraction difference choose among them, so
no session other than the sign-off's own predicts the clk_core budgets more
closely than that.

6 ECO timing set-up
===================

``flow/eco_timing.tcl`` is sourced by the new ECO stage after
``read_scene_libraries`` and ``read_db``. It extracts the routed database and
reads the SPEF before any constraints. It gives each corner a mode of its
own (``func_SS`` to ``scan_shift_FF``, with the scenes named as before), and
while a mode's SDC is read the session's scene list holds that mode's scene
alone, so the helper ranks each corner on its own, as the sign-off does.
Output budgets against a reference pin are set against the clock edge, with
that pin's arrival in the scene folded into the value. Input budgets keep
their reference pins. On four threads the set-up took 207 s, most of it in
the six constraint reads. Without TT libraries it stops with ``no TT cell
libraries read before eco_timing.tcl``. Hold repair (margin 8 ps) ran in the
per-corner modes as a trial on the final database, took FF hold from 5.6 to
11.3 ps on its estimate and was not saved.

7 Results
=========

The paths below were timed on the final database of run 015: an input of
each port group, ending at a register's D pin, and the clk_reg output, each
the worst sign-off hold at FF of its group.

=======================  ================================================  ========
Start                    End                                               Clock
=======================  ================================================  ========
reg_addr[11]             u_reg_port.held_addr[11]                          clk_reg
u_reg_port.reg_rdata[0]  reg_rdata[0]                                      clk_reg
phy_rx_data[260]         u_rx_filter.in_payload[260]                       clk_core
sw_tx_data[493]          u_transmit_path.u_tx_port.g_in_slice[7].data[45]  clk_core
tod_time[44]             u_tod_port.snapshot[44]                           clk_tod
=======================  ================================================  ========

Their hold slack is given below in ps, in the functional mode. The 1.0 flow
column is a session as the ECO stage opens it (SS, TT and FF, SDC before
SPEF) on ``final.odb`` and ``final.spef``, whose SS and FF values equal those
of the finish stage's two-corner session. The new column is
``flow/eco_timing.tcl`` on the same database. The sign-off column comes from
the sign-off's reports of run 015.

================  ======  ========  ========  ===================  ========
Path              Corner  1.0 flow  New       Sign-off script,     Sign-off
                                              flow's SPEF
================  ======  ========  ========  ===================  ========
reg_addr[11]      SS      37.60     30.36     30.37                29.11
reg_addr[11]      TT      22.98     13.68     13.65                13.29
reg_addr[11]      FF      15.12     5.61      5.59                 5.60
reg_rdata[0]      SS      116.67    135.90    135.89               132.65
reg_rdata[0]      TT      67.08     85.31     85.29                83.03
reg_rdata[0]      FF      39.42     56.09     56.09                54.54
phy_rx_data[260]  SS      54.08     44.48     47.22                39.11
phy_rx_data[260]  TT      34.43     24.08     26.06                21.21
phy_rx_data[260]  FF      22.98     12.65     13.06                9.84
sw_tx_data[493]   SS      72.35     62.75     65.53                60.30
sw_tx_data[493]   TT      40.12     29.77     31.84                29.40
sw_tx_data[493]   FF      22.35     12.02     12.44                11.20
tod_time[44]      SS      49.71     50.04     50.03                49.30
tod_time[44]      TT      28.97     29.71     29.72                29.52
tod_time[44]      FF      15.26     16.25     16.21                16.33
================  ======  ========  ========  ===================  ========

Their setup slack is given below in ps, from the same sessions.

================  ======  ========  ========  ===================  ========
Path              Corner  1.0 flow  New       Sign-off script,     Sign-off
                                              flow's SPEF
================  ======  ========  ========  ===================  ========
reg_addr[11]      SS      5829.59   5832.76   5832.78              5833.38
reg_addr[11]      TT      5873.59   5879.87   5879.87              5880.10
reg_addr[11]      FF      5896.33   5904.10   5904.11              5904.08
reg_rdata[0]      SS      5785.70   5794.52   5794.54              5798.78
reg_rdata[0]      TT      5855.97   5858.62   5858.64              5861.04
reg_rdata[0]      FF      5894.57   5893.96   5893.99              5895.71
phy_rx_data[260]  SS      413.36    423.78    426.45               428.12
phy_rx_data[260]  TT      475.77    486.34    488.43               490.29
phy_rx_data[260]  FF      506.94    517.60    518.03               519.78
sw_tx_data[493]   SS      287.15    297.57    300.23               297.71
sw_tx_data[493]   TT      364.46    375.03    377.03               376.23
sw_tx_data[493]   FF      404.10    414.76    415.18               415.18
tod_time[44]      SS      3002.24   3001.34   3001.32              3002.26
tod_time[44]      TT      3061.47   3060.15   3060.15              3060.44
tod_time[44]      FF      3090.07   3088.57   3088.62              3088.46
================  ======  ========  ========  ===================  ========

The new set-up reads ``reg_addr[11]`` hold within 0.4 ps of the sign-off at
TT and FF and 1.25 ps above it at SS, and its setup within 0.6 ps. At SS the
flow's extraction leads the helper to ``u_reg_port.reg_rdata[3]`` instead of
``reg_rdata[7]``. The largest difference left is 5.4 ps of hold on
``phy_rx_data[260]`` at SS. Over all scenes the new set-up reads worst hold
30.4, 13.7 and 5.6 ps at SS, TT and FF, against the sign-off's 29.1, 13.3 and
5.6 ps.

8 Finding for a rebuild of 1.0
==============================

``flow/eco.tcl`` reads the constraints in ``open_scenes`` before it
extracts, in one mode for all corners, so its port budgets carry the error of
section 3 and its output budgets that of section 5. To agree with the
sign-off, it would open its session as ``flow/eco_timing.tcl`` does, in place
of ``open_scenes`` and its first extraction. Its code that names the
plain modes would then loop over the per-corner ones (``set_mode`` in
``repair_design_with_tests``), while the scene ``TT_func`` of the clock-pin
slew check keeps its name. The second round in a new session stays needed,
because the budgets are fixed when the constraints are read. With that
set-up the 1.0 ECO would have read ``reg_addr[11]`` at 5.6 ps at FF, under
its 15 ps margin, and repaired it, where it read 15.0 ps and passed the path
through. The stages from the clock tree to finish read their constraints in
the same order, and the final report's 15.1 ps shares the cause.

9 Not done or open
==================

- Run 009's 6 ps was not timed again, since its databases are gone. On 1.0
  the three-corner and two-corner sessions read the same.
- No ECO stage ran with the new set-up through edits and routing; the hold
  repair of section 6 was a trial on estimates and was not legalized.
- The difference of the two extractions stays (section 5). The worst setup
  at SS reads 38.3 ps in the flow against 45.5 ps in the sign-off, on a
  register path; the sign-off's script on the flow's SPEF reads 38.6 ps.
- Shift-mode port paths were compared by their scene's worst slack only,
  which equals the functional mode's in both sessions.
- The narrowed scene list relies on the helper listing the scenes through
  ``sta::scenes``. A new helper needs the set-up checked again.
- No fresh sign-off was run. The sign-off figures are those of run 015's
  reports, which the lean script reproduced.
