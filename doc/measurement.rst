.. ===========================================================================
.. measurement.rst    Area, hold cells and power of a layout, by class
.. ===========================================================================

=====================================
harmonium-tsb area and power by class
=====================================

Release 1.2 must cut the standard-cell area by 8% and the logic power by 10%
against a rebuilt release 1.1. The scripts below measure where both go, with
one set of scripts for the 1.1 baseline and the 1.2 build. Each only reads
the layout folder that ``MEASURE_LAYOUT`` names (``final.def``,
``final.odb``, ``final.spef``), and writes to ``MEASURE_DIR``
(``build/measure`` by default).

1 Targets
=========

==========================  =================================================
Target                      Measurement
==========================  =================================================
``measure-area``            cells and LEF area by class
                            (``scripts/measure_area.py``)
``measure-hold``            hold cells by the path class of the endpoints
                            they serve, with the mode and corner that sets
                            each (``scripts/measure_hold.tcl``, in the
                            place-and-route tool)
``measure-power-idle``      sign-off power run on the idle workload, then
                            power by group (``scripts/measure_power.py``)
``measure-power-partial``   the same on the partial-load workload
``measure-power-full``      power by group from the table of a sign-off run
                            (``SIGNOFF_POWER=.../power/instances.tsv``)
``measure-tests``           each script on small and broken inputs
                            (``tests/test_measure.py``)
==========================  =================================================

The baseline of release 1.1 is the 1.0 database with the oversize ECO. Its
cells keep the names of the 1.0 synthesis (``build/syn``), while the 1.1
synthesis (``build/eco/syn``) numbered its cells anew: 35,581 cells of the
layout have a namesake of another function there. The area script therefore
takes the netlist the layout was placed from first and the ECO's synthesis
second, and fails with that advice when the first is the wrong one::

    B=/var/cache/harmonium-tsb/base11_build
    make measure-area MEASURE_LAYOUT=$B/eco/pnr \
      MEASURE_NETLIST="$B/syn/harmonium_tsb.v $B/eco/syn/harmonium_tsb.v" \
      MEASURE_ECO_START=$B/pnr/detail_route.def MEASURE_ECO_END=$B/pnr/eco_check.def \
      MEASURE_DIR=build/measure/base11
    make measure-hold MEASURE_LAYOUT=$B/eco/pnr MEASURE_DIR=build/measure/base11
    make measure-power-idle measure-power-partial MEASURE_LAYOUT=$B/eco/pnr \
      MEASURE_NETLIST="$B/syn/harmonium_tsb.v $B/eco/syn/harmonium_tsb.v" MEASURE_DIR=build/measure/base11
    make measure-power-full SIGNOFF_POWER=.../harmonium_tsb-oversize/power/instances.tsv \
      MEASURE_LAYOUT=$B/eco/pnr MEASURE_NETLIST="..." MEASURE_DIR=build/measure/base11

A build of the flow from its own synthesis needs no settings but
``MEASURE_LAYOUT`` (``build/pnr`` by default, with ``build/syn`` as the
netlist and the folder's ``detail_route.def`` and ``eco_check.def`` around
the end-stage ECO).

2 Classes
=========

Every instance falls in one class, first match wins:

1. Spare cells: every ``spare_*`` instance, by its name (section 6).
2. Macros, fill (``FILLER*``), decap (``DECAP*``) and taps (``TAPCELL``) by
   their LEF class; these are listed, but not in the standard-cell total,
   which is then the sign-off's ``cell_area_um2``.
3. Flops: ``SDF*`` and every other flop (``DFF*``, ``ASYNC_DFF*``, latches).
4. Clock gates: ``ICG*``.
5. Hold cells: hold repair's ``hold<N>``, and every ``HB*`` delay cell
   wherever it stands (hold repair also turns port buffers ``input<N>`` into
   delay cells), as ``tests/targets/hold_buffers.tcl`` counts them.
6. Clock tree: ``clkbuf_*`` of the tree builder and the offset taps
   ``O<k>_tap_<N>`` of ``flow/cts.tcl``.
7. Ties: ``TIEHI``/``TIELO``, of the synthesis or copied in layout.
8. Cells of the synthesized netlist under the same name: with another
   master they are resized (``repair: resized, drive`` or ``threshold
   only``); with the same master they are inverters behind a flop's QN (the
   inverter's input net carries a flop's QN), other inverters, or logic. A
   namesake of another function is an error.
9. Names of the layout repairs: ``rebuffer<N>`` (setup: buffers and inverter
   pairs), ``load_slew<N>`` (and OpenROAD's ``split``, ``wire``, ``max_cap``,
   ``fanout``: slew and capacitance), ``input<N>``/``output<N>`` (port
   buffers of ``buffer_ports``), ``clone<N>``.
10. Functional cells the layout adds: ``*_scan_mux`` and
    ``scan_en_inverter`` of ``flow/scan_swap.tcl``, ``eco_*_cell_<N>`` of a
    functional ECO, classed by function as in 8.

Anything else fails the run with the names. The stage that adds each name
was read from the stage DEFs of release 1.0 (``build/pnr``): global
placement adds 6,847 ``rebuffer`` cells (its timing-driven repair) and
removes 412 synthesized ones, detailed placement 350 ``load_slew``, 14 tie
copies and 5 ``hold``, the tree 2,414 ``clkbuf``/offset taps, the
repair after the tree 2,669 ``hold``, 1,443 ``rebuffer``, 1,173 ``input``
and 1,104 ``output``, global routing 2,568 ``hold`` and 99 ``rebuffer``,
and the end-stage ECO (``flow/eco.tcl``) 2,220 ``hold``, resizing 271 more.

3 Hold cells
============

``measure_hold.tcl`` follows each hold cell's output through other hold and
delay cells, buffers and inverters (and through logic, which 141 endpoints
need) to the register, clock-gate, SRAM and port pins it serves. It then
runs itself once per mode and corner, each in a session of its own as the
sign-off times each corner: the corner's libraries, the database, the
extracted ``final.spef`` read before the constraints (so that the port
budgets count from arrivals with wires, run 016), the mode's SDC with the
tree built, and the flow's test cases (``set_test_cases``: in shift the scan
enable sits on the scan flops' SE pins). Each endpoint takes the class of its
pin and of the start of its worst hold path, in this order: scan link (SI),
output port, port input (path from an input port), clock-gate enable, SRAM
input, flop-to-flop (D from a flop), other. Its setting is the mode and
corner of its smallest hold slack, and modes within 0.01 ps of it share it.
A hold cell that serves several endpoints is split evenly over them.
``endpoints.tsv`` gives every endpoint with its slacks in each scene.

4 Power
=======

The sign-off's power check runs a bench entry on the final netlist with the
extracted parasitics at TT. ``signoff/harmonium_tsb_load.toml`` includes the
main configuration and adds only the workload, ``-D workload=RUN``, and the
run's name, ``-D load=NAME``; the layout folder comes by ``-D layout=DIR``
as in the main configuration. ``--only power`` runs the layout export, the
TT extraction, the workload's simulation on the exported netlist and the
power session; it reads no ``files.synth`` (a run in a work tree without
``build/syn`` passed). Every entry of the bench starts with the same prelude
of about 12,000 clk_core cycles (register reads and the 128 stream table
writes over clk_reg, no frame), which each load includes.

The loads are entries of the locked bench (``design.json``):

- idle, ``test=sync``: ``tb/tb_tests.svh`` runs ``sync`` as a scripted case
  whose transmit script is empty and whose receive script holds only the
  peer's sync flits, so the bridge moves no frame (the run prints "0 frames
  and 26 sync flits sent, 0 segments received") while the time servo runs.
- partial, ``test=schedule``: ``schedule`` is a scripted case whose transmit
  frames wait for the windows of the egress gate lists it writes, and its
  one full-rate burst is class 7 alone, so the transmit side is gated and
  partly loaded and the receive side idle (152 frames sent, 0 received).

The full load is the sign-off workload (``test=workload,back_to_back,...``,
59,475 ns), whose table the sign-off run already wrote.

``measure_power.py`` groups the table: macros, clock tree (tree buffers,
offset taps and clock gates), flops, hold cells, combinational logic (all
other standard cells), spare cells, and logic = total less macros. The sign-off's
``macro_power_mw`` is the table's Liberty power plus the 31.5 mW that
``power.macro_mw`` adds for the IR drop; ``power_mw`` less
``macro_power_mw`` equals the table's logic power.

5 Release 1.1 baseline
======================

Measured on the rebuild of release 1.1 (``c3b0b10``) in
``/var/cache/harmonium-tsb/base11_build``, whose ``eco/pnr`` final DEF,
database, SPEF and netlist, stage DEFs and both syntheses have the same
checksums as those of the run 019 layout (final DEF ``da283e63``). The
full-load table is run 019's own (``harmonium_tsb-oversize/power``), since
the layout is the same.

5.1 Area
--------

==================================  ======  ========  =====
Class                               Cells   um2       Share
==================================  ======  ========  =====
Flops (24,552 scan, 10 other)       24,562  8,954.0   56.2%
Inverters behind a flop's QN        10,362    453.4    2.8%
Other inverters                      2,717    119.1    0.7%
Logic                               30,316  3,775.1   23.7%
Clock gates                            386    101.3    0.6%
Clock tree (2,392 clkbuf, 22 taps)   2,414    599.9    3.8%
Hold cells (7,470 hold, 517 HB)      7,987    513.9    3.2%
Setup repair, rebuffer               7,205    548.8    3.4%
Slew and capacitance, load_slew        305     29.0    0.2%
Port buffers, input/output           1,760    128.9    0.8%
Resized, drive                       2,074    173.4    1.1%
Resized, threshold flavour only      5,855    527.9    3.3%
Ties                                    16      0.7    0.0%
Standard cells                      95,959  15,925.4  100%
Taps (not in the total)              9,014    262.8
Fill, decap (not in the total)     146,402 20,730.4
Macros (not in the total)               13 13,623.5
==================================  ======  ========  =====

The total is the sign-off's ``cell_area_um2`` (15,925.38 um2); the 1.0
layout gives 15,913.0 um2 over 95,858 cells, as in run 015. The logic and
inverter rows hold the 473 cells of the oversize ECO (``eco_oversize_cell_N``,
48.8 um2) and the 10 scan muxes. Counted by
function with the resized cells, there are 12,402 inverters behind a QN
(12,982 in the 1.0 synthesis), 4,303 other inverters and 34,619 logic
cells; the sizing added 32.0 um2 against their synthesized masters. The
end-stage ECO of the 1.0 layout (``detail_route`` to ``eco_check``) made
2,491 cells new or resized (2,220 new, 271 resized), 2,479 of them hold
cells; the oversize ECO's own repair rounds changed nothing.

5.2 Hold cells
--------------

====================  =========  =====  =====  ========  ========
Path class            Endpoints  Cells  um2    Min ps    Median ps
====================  =========  =====  =====  ========  ========
Scan link (SI)            1,407  1,724  103.8  17.7      32.2
Port input                1,166  2,519  188.9   5.6      23.3
Clock-gate enable             1      0    0.0  131.5     131.5
SRAM input                   83     83    4.9  31.2      43.0
Flop-to-flop (D)          2,710  3,523  208.2  21.9      33.4
Output port                 126    138    8.2  50.2      61.8
Total                     5,493  7,987  513.9
====================  =========  =====  =====  ========  ========

Every class is set at FF. Hold does not depend on the period, and the two
modes share the hold uncertainty and the zero minimum port budgets, so
func and scan_shift give the same hold slack at nearly every endpoint: of
the 7,987 cells, 7,982 serve endpoints whose smallest slack is the same in
both modes at FF, and 5 serve endpoints set by one mode (1 func, 4
scan_shift, among them the reset synchronizers' scan muxes). The largest
single sources are the input ports ``phy_rx_data`` (1,361 cells) and
``sw_tx_data`` (955), and the receive filter's delay line
(``s1`` to ``s6_payload``, 2,374 cells from flop to flop). The worst slacks
(min) and the medians are those of each endpoint's setting scene in these
sessions; they read the worst hold at FF 5.61 ps (sign-off 5.60 ps) and at
SS 30.4 ps (sign-off 29.1 ps).

5.3 Power at TT
---------------

Each load is the whole run of its bench entry, prelude included. Logic is
the total less the macros, and equals the sign-off's ``power_mw`` less its
``macro_power_mw``.

=======================  =========  =========  =========
Group, mW                Full       Partial    Idle
=======================  =========  =========  =========
Workload                 workload   schedule   sync
Run length               59,475 ns  27,028 ns  27,518 ns
Clock tree and gates     5.789      4.759      4.264
Flops                    8.252      5.369      4.185
Hold cells               0.285      0.056      0.006
Combinational logic      3.544      1.530      0.413
Logic                    17.870     11.714     8.868
Macros (Liberty)         39.583     39.504     39.439
Macros (sign-off)        71.083     71.004     70.939
Sign-off ``power_mw``    88.953     82.719     79.807
=======================  =========  =========  =========

Of the clock tree group the clock gates take 0.203, 0.157 and 0.134 mW.
Within combinational logic at full load, the setup repair's rebuffer cells
take 1.078 mW, the synthesized logic 1.020 mW, the resized cells 0.613 mW,
the inverters 0.456 mW and the port buffers 0.302 mW.

5.4 Run times
-------------

``measure-area`` takes about 10 s, ``measure-power-full`` about 10 s, and
``measure-hold`` about 30 s (four sessions of 7 to 9 s at four threads, 1.2
GB). A sign-off power run with ``-j 4`` took 13 to 16 minutes on a shared
machine: export 0.5, extraction 1.3, the workload's compile and simulation
about 6 (the simulation itself 61 to 86 s), and the power session 5. The
largest process took 2.1 GB and the whole run 5.6 to 6.6 GB at its peak.

6 Spare cells
=============

Release 1.3 places spare cells for metal-only changes, and every spare
instance is named ``spare_*``. The synthesized netlist does not contain them,
so they form the class ``spares``, which is decided before every other rule
once the master is found in the LEF. The kind of a spare is read from its
name and never from its master, because later stages may swap a master's
threshold flavour or drive. The kinds, their masters and their counts are
those of ``spare_mix``, ``spare_gate_master`` and ``spare_tie_low`` in
``flow/settings.tcl``, which the scripts read with ``tclsh``. Settings that
cannot be read fail the run (exit 2).

The source column of the area table gives the kind of each spare as
follows.

================================  ====================================
Instance name                     Source
================================  ====================================
``spare_gNNN_flop<i>``            flops
``spare_gNNN_tiehi``, ``_tielo``  tie cells
``spare_gNNN_<kind><i>``          gates (every other kind of the mix)
``spare_cg_<clock>_<n>``          clock gates
``spare_cg_<clock>_<n>_tielo``    tie cells
================================  ====================================

A spare whose name matches no kind, whose index is not below its kind's
count, or whose master has another function than the kind's master cannot
be classified and fails the run (exit 1).

The spares count in the standard-cell total of ``measure_area.py``. The
script also prints the standard-cell area with the spares aside, and the spare area with its share of the standard-cell
area (spares included). ``area.json`` gives them as ``spare_cells``,
``spare_area_um2``, ``spare_share``, ``standard_cells_without_spares`` and
``standard_cell_area_without_spares_um2``. The targets of release 1.9 are
listed in the following table. The baseline is the same netlist laid out
without spares (``make spare-baseline``, run 036). Release 1.8 took its own
netlist's 16,167.8 um2 (run 035), release 1.7 its own
netlist's 16,088.0 um2 (run 034), release 1.6 its own
netlist's 16,176.6 um2 (run 032), release 1.5 its own
netlist's 15,845.1 um2 (run 031), release 1.4 its own 15,659.4 um2 (run
030), and release 1.3 took release 1.2's 14,570.5 um2.

==========================================  ==========================
Figure                                      Target
==========================================  ==========================
Spare share                                 0.8% to 2.0%
Standard-cell area with the spares aside,   at most 16,350.9 um2
after routing                               (the baseline's 16,189.0 um2
                                            plus 1%)
==========================================  ==========================

``measure_power.py`` puts the spares in a group of their own (``spares`` in
``groups.json``), outside combinational logic. ``measure_hold.tcl`` gives
the class ``spares`` to every endpoint on a spare cell, ahead of the path
classes. A layout without spares shows the class with no cells, and the
figures of every other class are the same as before.
