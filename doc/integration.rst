.. ===========================================================================
.. integration.rst    Notes for chip integration
.. ===========================================================================

=================================
harmonium-tsb integration notes
=================================

1 Block
=======

harmonium-tsb is a time-synchronized die-to-die bridge between a switch
pipeline on its north edge and a die-to-die PHY on its south edge, with its
register, time-of-day and scan ports on the west edge. It is one flat hard
block in ASAP7 at 1.0 GHz, with a 4:1 outline and 13 SRAM macros inside. Its
ports and registers are given in the interface specification
(``interface.rst``) and its structure in the block specification
(``specification.rst``).

1.1 Pins
--------

The pins stand on the edges below, on the layers that the flow assigns by
edge. North and south pins alternate between the two vertical layers, and
west pins between the two horizontal ones. The supply pins ``VDD`` and
``VSS`` are straps on M8 and M9 over the whole block.

=====  ===================================================  =========  =====
Edge   Pins                                                 Layers     Count
=====  ===================================================  =========  =====
North  ``sw_`` (switch pipeline)                            M5, M7     1,048
South  ``phy_`` (PHY) and ``clk_core`` at the centre        M5, M7     1,045
West   ``reg_``, ``tod_``, ``scan_``, ``clk_reg``,          M4, M6     213
       ``clk_tod`` and the three resets
=====  ===================================================  =========  =====

2 Views
=======

``make handoff`` builds the views of the release on main (1.3) from the
routed block and writes them to ``build/handoff/``, and ``make
check-handoff`` checks them. The views of releases 1.0 and 1.1 are built at
their commits (README). Every release has the views listed below and the
same ports and pin order; releases 1.2 and 1.3 have outlines of their own
(sections 9 and 10), and release 1.3 adds the spare map (section 10.2).

=====================  =========================================  ===========================================
View                   Files                                      Contents
=====================  =========================================  ===========================================
Layout                 ``harmonium_tsb.gds``                      merged with the standard cells
Abstract               ``harmonium_tsb.lef``                      outline, pins, obstructions, supply pins
Timing models          ``harmonium_tsb_func_ss.lib``,             one Liberty model per mode and corner
                       ``harmonium_tsb_func_tt.lib``,
                       ``harmonium_tsb_func_ff.lib``,
                       ``harmonium_tsb_scan_shift_ss.lib``,
                       ``harmonium_tsb_scan_shift_tt.lib``,
                       ``harmonium_tsb_scan_shift_ff.lib``
Netlist                ``harmonium_tsb.v``                        routed netlist with the scan chains
Parasitics             ``harmonium_tsb.spef``                     extracted from the routed layout
Constraints            ``func.sdc``, ``scan_shift.sdc``           one file per mode, plain values only
Spare map              ``harmonium_tsb_spares.tsv``               every spare cell, its ties and chain place
=====================  =========================================  ===========================================

Each constraint file is written by the timer from the routed block with the
mode's constraints and the extracted parasitics loaded at SS, TT and FF. Every
value in it is resolved, so it loads with the netlist alone and names no file.
The port budgets keep their reference to the block's mean clock arrival as a
``-reference_pin`` on the register clock pin nearest that mean at all three
corners.

The Liberty models are written one mode at one corner in each session, so
that the fast models keep their own clock-to-output. They come from the
hand-off constraints without driving cells, and the chip level applies its
drivers to the block's inputs. The scan shift models hold ``scan_en`` at 1 with
every clock at 10 ns. The models are used as follows:

- The block's clocks must be propagated at the chip level. With an ideal
  clock OpenSTA places the edge at the block's internal registers and shifts
  every arc by the block's clock tree delay.
- The clock-to-output arcs carry no derate, while the setup and hold arcs
  already hold the block's. The chip's cell delay derate (0.95 early and 1.05
  late in the block's constraints) applies to the clock-to-output arcs as to
  any cell.
- Each output pin's capacitance stands for the wire inside the block (up to
  7.0 fF on the west edge), and the tables count it with the chip's load.

The hand-off check times a sample of ports of each interface through each
model in this way and compares the setup and hold arcs of the inputs and the
clock-to-output of the outputs with the routed block's own timing in the same
mode at the same corner. They must agree within 3 ps, and on run 009 they
agree within 0.93 ps.

The SRAMs are the platform's abstract models and have no layout. The GDS
holds empty cells in their place and cannot be manufactured as it stands.

3 Clocks and resets
===================

The block has three clocks, asynchronous to each other. They are listed below.

============  ========  ===========================================  ======
Clock         Period    Source                                       Edge
============  ========  ===========================================  ======
``clk_core``  1.0 ns    PHY transmit PLL (32 GT/s lanes, 32:1)       south
                                                                     centre
``clk_reg``   10 ns     management clock                             west
``clk_tod``   6.4 ns    time-of-day unit                             west
============  ========  ===========================================  ======

The switch pipeline and the PHY must both run on ``clk_core``, because both of
their interfaces are timed against it at the boundary. The register and
time-of-day ports are timed against their clocks, and the crossings into
``clk_core`` are inside the block.

Each clock has an active-low reset (``rst_core_n``, ``rst_reg_n``,
``rst_tod_n``), asserted asynchronously. Release passes through a two-flop
synchronizer inside the block, and a domain leaves reset only while its clock
runs. The resets may be applied and released in any order, and each domain can
be reset alone while the others keep working. While the core is in reset,
``sw_tx_ready`` is low and the PHY sees idle flits. Register accesses to the
core complete within four clk_reg cycles with ``reg_err``, unless the core
answered the access before its reset, and ``RESET_STATUS`` shows which
domains are in reset. The register port's state machine takes the core's
reset state through two-flop synchronizers only, from the pin and from a
flag that any pulse of ``rst_core_n`` clears, so a core reset of any width
that asserts at any time against clk_reg ends a waiting access cleanly and
the next access is handled. This relies on the clock periods of the block
specification (section 10.1), since the core starts no access for 31
clk_core cycles after its reset.

4 Chip-level constraints
========================

The port budgets are the input and output delays of ``func.sdc``, listed in
the block specification, section 8.3. They give the share of the cycle that
lies outside the block, counted from the mean clock arrival at the block's
port registers (the reference pin of each delay in the hand-off files). Paths at the chip level into and out of the block must stay
within that share. No path runs combinationally from an input port to an
output port.

The intentional clock offsets O1 and O2 are inside the block. No port register
carries one, and nothing of them needs to be carried to the chip constraints.
The chip's clock tree drives ``clk_core`` to the block's pin. The insertion
delay inside the block, at most 350 ps, is part of its timing models.

The credit loop adds one condition on the switch pipeline. From the return of
a credit on ``sw_tx_credit_valid`` to the arrival of the segment that uses it,
the loop may take up to about 31 cycles at eight queues, or a single class at
full rate loses throughput (block specification, section 13.2). The limit
grows with fewer queues. The switch restarts its credit counts when it sees
``sw_tx_ready`` fall.

5 Software bring-up
===================

Bring-up after power-on follows the steps below. Addresses and fields are
those of the interface specification, section 8.

#. Read ``RESET_STATUS`` until the core is out of reset, and read the queue
   count from ``STATUS`` bits 11:8.
#. Write the stream table entries. On release 1.1 every entry's low word is
   written with bit 31 at 1, which clears ``BLOCKED``, since bits 31:30 are
   undefined after power-up and after scan shift.
#. Write the egress and stream admin lists and their ``ADMIN_BASE``,
   ``ADMIN_CYCLE`` and ``ADMIN_LENGTH``.
#. With both schedules still disabled, write 1 to ``TX_SWAP`` and
   ``RX_SWAP``. Each swap takes effect within 16 cycles and makes
   ``ADMIN_BASE`` the operational base time.
#. Set ``SERVO_EN`` and ``ROLE_SLAVE`` (section 6), and wait until
   ``TIME_VALID`` reads 1. ``SYNC_EN`` is set from reset, and sync flits
   already run.
#. Set ``TX_SCHED_EN`` and ``RX_SCHED_EN``. Each schedule keeps its gates
   closed until its first cycle start at or after 256 ns from the enable.

A later change of schedule is written to the admin list with a ``SWAP_TIME``
in the future, followed by the swap request. Both dies must be given the same
``SWAP_TIME``.

A core reset returns every clk_core register to its reset value and leaves
both schedules disabled with zero operational parameters. The stream table
survives it. After a core reset, software rewrites both admin lists and
repeats steps 3 to 6.

6 Pairing two dies
==================

Each link joins the bridge of one die in the master role (``ROLE_SLAVE`` 0) to
the bridge of the other die in the slave role (``ROLE_SLAVE`` 1). The master
follows its die's time-of-day unit and the slave trims its time to the master
through sync exchanges over the link. With four bridges on each die, making
every bridge of one die a master keeps all four on that die's time of day.

Both dies offset their schedules by the fixed latencies and the link delay.
The transmit latency is 8 cycles and the receive latency 7, which is 8 ns and
7 ns at the nominal rate. A frame is followed across the link as below, with t
the time at which its egress gate state shows the gate open on the sending die
and L the link delay, which ``PATH_DELAY`` shows.

========================================  ===================
Event                                     Time
========================================  ===================
first flit driven on ``phy_tx``           t + 8 ns
first segment captured on ``phy_rx``      t + 8 ns + L
stream gate judged on the receiving die   t + 8 ns + L
first segment driven on ``sw_rx``         t + 15 ns + L
========================================  ===================

The stream schedule of the receiving die must have the frame's stream gate
open at t + 8 ns + L.

7 Modes, scan and clock gates
=============================

The block has two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are
held at 0 and the clocks run at their periods. In ``scan_shift`` both are held
at 1 and all clock ports run at 100 MHz. ``scan_en`` alone selects the mode
inside the block: it switches every scan flop to its scan input and opens
every clock gate. The hand-off constraints carry each mode's values.

The block has 20 scan chains from ``scan_in[k]`` to ``scan_out[k]``, each in
one clock domain. Their lengths in the release 1.0 layout are listed below.
Release 1.1 adds six flops of the filter to two clk_core chains, so that
chain 6 holds 1,355 flops and chain 8 holds 1,359.

=========  ==========  ==============================  ================
Chains     Clock       Contents                        Flops per chain
=========  ==========  ==============================  ================
0 to 17    clk_core    datapaths, scheduler, filter,   1,353 or 1,354
                       servo, register bank
18         clk_reg     register port front end         96
19         clk_tod     time-of-day capture             88
=========  ==========  ==============================  ================

A full load takes about 14 us. Within a chain the flops behind one clock gate
follow each other.

386 integrated clock gates (ICGx1) clock 21,198 of the 24,552 flops. Each
gate's test enable is ``scan_en``, so in shift every flop receives every
clock edge whatever its functional enable. A test controller needs no other
control of the gates. OpenSTA passes no clock edge through a gate whose test
enable is held at 1 by case analysis, and then leaves the flops behind it
untimed in shift. The flow therefore holds the shift enable at the scan
flops' SE pins in place of the port when it times shift, and a chip-level
timer that shows the same behaviour needs the same treatment.

The block's registers reset synchronously, so a scan flop ignores its reset
while it shifts, and the reset synchronizers need no bypass. ``scan_mode`` is
kept for test logic at the chip level and drives nothing inside the block.
The chains are stitched after placement, and the RTL drives ``scan_out`` to 0.

8 Power
=======

The supply pins ``VDD`` and ``VSS`` are straps on M8 and M9, and signals use
M1 to M7 only. The block's static IR drop is held within 3% of each rail from
its supply pins, assuming 3 mW for each 256x128 macro and 1.5 mW for each
other macro. On the layout of run 015, the release run, the sign-off
measured 1.48% on VDD and 1.37% on VSS at the workload's power of 102.6 mW at
TT, both worst at the stream table. On the release 1.1 layout of run 019, the
release 1.1 run, it measured 1.47% on VDD and 1.37% on VSS at 89.0 mW (95.0
mW on the shorter workload of run 018), at the same place. The
block is one flat level and uses the whole 3%. Drops of the
levels add. The chip must therefore either deliver the supply to the block's
pins with its grid's drop budgeted outside this 3%, or give the block a
smaller share and have it checked again.

9 Release 1.2
=============

Release 1.2 is a new layout of the same RTL on a smaller outline, and is
handed off as a complete new view set built by ``make handoff`` from its
own routed block (run 025). The clock pin, every port register and the
clock tree have moved, so no view of release 1.1 may be used with it, and
the die's balancing of its four bridges must take up the changes below.

9.1 Outline and pins
--------------------

The die is 464.40 x 116.10 um, against 470.88 x 117.72 um for release 1.1.
The pins keep their edges, layers and order (section 1.1) and are spread
over the new edges by the same rules: the data bits of each slice stand
over its slice, the north and south controls over the centre channel, and
``clk_core`` at the centre of the south edge, now at x = 232.20 um on M5.
The LEF (``harmonium_tsb.lef``) carries every pin's coordinates.

9.2 Changes against release 1.1
-------------------------------

The figures below are those of the hand-off views and the extracted layouts
of both releases: insertion from ``tests/targets/clock_tree.tcl``, port
timing from the functional Liberty models by ``scripts/port_timing.py``
(largest setup and hold of the inputs and the clock-to-output range of the
outputs, at the first table entry, in ps), power and IR drop from the
sign-off. Negative changes are earlier or smaller.

==================================  ==================  ==================
Figure                              Release 1.1         Release 1.2
==================================  ==================  ==================
clk_core insertion, SS / FF         345.6 / 209.2 ps    281.8 / 184.6 ps
clk_core mean arrival, SS / FF      299.7 / 178.2 ps    258.3 / 167.7 ps
``sw_`` inputs, setup / hold, SS    99.1 / 200.3        83.9 / 144.9
``sw_`` inputs, setup / hold, FF    42.9 / 132.6        29.6 / 118.5
``sw_`` outputs, SS                 387.6 to 569.4      342.4 to 513.4
``sw_`` outputs, FF                 224.6 to 321.8      210.1 to 300.0
``phy_`` inputs, setup / hold, SS   -0.2 / 195.5        63.0 / 145.4
``phy_`` inputs, setup / hold, FF   -46.9 / 134.0       -17.5 / 120.3
``phy_`` outputs, SS                380.1 to 676.1      352.0 to 587.7
``phy_`` outputs, FF                225.6 to 365.1      211.9 to 327.9
``reg_`` inputs, setup / hold, SS   335.7 / 75.0        329.5 / 49.5
``reg_`` outputs, SS                226.4 to 306.9      215.0 to 273.2
``tod_`` inputs, setup / hold, SS   240.1 / 54.5        153.4 / 28.4
Power, full workload at TT          89.0 mW             87.9 mW
Logic power (less the macros)       17.87 mW            16.83 mW
Static IR drop, VDD / VSS           1.47% / 1.37%       1.30% / 1.15%
==================================  ==================  ==================

The clock reaches the registers about 41 ps earlier at SS and 10 ps
earlier at FF, so a chip tree balanced to the 1.1 models clocks a 1.2
bridge late by that much against its neighbours. Every output of 1.2 comes
earlier than in 1.1 at both corners, and the hold that the inputs ask for
is smaller, since the port inputs carry hold cells against the mean arrival
that sign-off times (run 023). The block still meets its output budgets of
section 8.3 of the block specification. The IR drop is measured as in
section 8 and still uses part of the 3% alone.

10 Release 1.3
==============

Release 1.3 is a new layout of the 1.2 RTL with spare cells for metal-only
changes, handed off as a complete new view set from its own routed block.
The clock pin, the port registers and the clock tree have moved again, so
no view of release 1.2 may be used with it.

10.1 Outline and pins
---------------------

The die is 468.18 x 116.37 um, against 464.40 x 116.10 um for release 1.2.
The floorplan of release 1.2 is kept, with pair channels of 38.88 um
against 36.72 um and room for the spare groups. The pins keep their edges,
layers and order (section 1.1) and are spread by the same rules.
``clk_core`` stays at the centre of the south edge, at x = 234.09 um on M5,
and the north and south controls lie over the centre channel between x =
211.40 and 240.04 um, the south ones keeping 1 um clear of the clock pin.
The LEF (``harmonium_tsb.lef``) carries every pin's coordinates.

10.2 Spare cells
----------------

The block holds 114 spare groups, each with the cells below, spread so that
every standard cell lies within 30 um (Manhattan) of a complete group and
every flop within 30 um of a spare flop of its own clock. The grid is
denser beside the control units. ``make handoff`` writes the spare map
``harmonium_tsb_spares.tsv``, with one row per spare instance: cell, kind,
group, location, the net of each input, the output, and for a flop its
clock and its chain and position from ``scan_in``.

===========================  =====  ==========================================
Cells                        Count  Inputs
===========================  =====  ==========================================
``INVx2``, ``BUFx2``         2, 1   tied low
``NAND2xp5``, ``NOR2xp67``   2, 2   NAND2 tied low, NOR2 tied high
``AOI22xp5``, ``OAI22xp5``   1, 1   AOI22 tied low, OAI22 tied high
``XOR2xp5``, ``AO22x1``      1, 1   tied low
``SDFHx1``                   2      D low, SE on the scan enable, in a chain
``TIEHIx1``, ``TIELOx1``     1, 1   the group's constants
===========================  =====  ==========================================

A metal fix uses them as follows.

1. Pick the group nearest the logic to change from the map, and cut the
   tie of each input that the fix needs, on M1 or M2 at the cell.
2. Connect the inputs and the output to the design's nets. A gate output
   is open, so it drives nothing until it is connected.
3. A spare flop in the core sits below one of four spare clock gates
   (``spare_cg_clk_core_0`` to ``_3``), whose enable is the core reset
   stage's inverted output, so its flops clock only during reset and in
   shift. A fix that uses such a flop moves that gate's enable to a tie
   high cell of a nearby group; the other flops of the gate then clock
   too, with D low, so their outputs stay constant. The tree, its
   insertion and the skew schedule do not change, since every spare flop
   is already a sink of the tree.
4. A spare flop in the west strip is on clk_reg (the first flop of a
   strip group) or clk_tod (the second) and clocks all the time.
5. A used flop stays on its chain, so the chains keep their length and
   order, and the test patterns are generated again for the changed logic.
6. The block is timed, extracted and signed off again as a new release,
   with the frozen check holding every base layer.

10.3 Changes against release 1.2
--------------------------------

The figures below are those of the hand-off views and the extracted layouts
of both releases, measured as in section 9.2 (ps unless named). The 1.2
views were built again from its commit, and their layout has the figures
of run 025.

==================================  ==================  ==================
Figure                              Release 1.2         Release 1.3
==================================  ==================  ==================
clk_core insertion, SS / FF         281.8 / 184.6 ps    281.4 / 186.2 ps
``sw_`` inputs, setup / hold, SS    83.9 / 144.9        144.0 / 143.4
``sw_`` inputs, setup / hold, FF    29.6 / 118.5        48.7 / 118.0
``sw_`` outputs, SS                 342.4 to 513.4      338.6 to 541.0
``sw_`` outputs, FF                 210.1 to 300.0      205.6 to 308.3
``phy_`` inputs, setup / hold, SS   63.0 / 145.4        55.3 / 145.7
``phy_`` inputs, setup / hold, FF   -17.5 / 120.3       -26.3 / 117.2
``phy_`` outputs, SS                352.0 to 587.7      354.6 to 560.7
``phy_`` outputs, FF                211.9 to 327.9      214.1 to 303.8
``reg_`` inputs, setup / hold, SS   329.5 / 49.5        307.1 / 65.8
``reg_`` outputs, SS                215.0 to 273.2      234.3 to 289.0
``tod_`` inputs, setup / hold, SS   153.4 / 28.4        163.0 / 52.6
Power, full workload at TT          87.9 mW             88.1 mW
Logic power (less the macros)       16.83 mW            16.97 mW
Static IR drop, VDD / VSS           1.30% / 1.15%       1.34% / 1.25%
==================================  ==================  ==================

The clock reaches the latest register at about the same time as in 1.2 at
both corners. The ``sw_`` inputs ask for up to 60.1 ps more setup at SS and
the latest ``sw_`` output comes 27.5 ps later, while the latest ``phy_``
output comes 27.0 ps earlier; both still meet the output budgets of section
8.3 of the block specification in the sign-off of run 028. The chip's port
timing must take up these changes. The spare cells draw about 5 uW of the
logic power (run 028).

11 Release 1.4
==============

Release 1.4 is a new layout of repaired RTL, handed off as a complete new
view set from its own routed block. It adds no port, clock, mode or register
address, and keeps the floorplan topology, the pin edges, layers and order
and the spare groups of release 1.3. No view of release 1.3 may be used with
it.

11.1 Behaviour at the ports
---------------------------

The repairs change what is seen at the ports in the cases below (interface
specification, sections named).

==============================  ===============================================
Case                            Release 1.4
==============================  ===============================================
core reset asserted             ``sw_tx_ready`` low at once, and every
                                ``phy_tx`` field 0 from the first clk_core
                                edge (9)
core access meeting a core      ends by the fourth clk_reg edge after the
reset at any time               assertion, with ``reg_err`` unless the core
                                answered it before the reset, and the next
                                access is handled (8.1)
register access to the stream   waits at most one clk_core cycle at the table,
table under a header in every   also when every cycle carries a header (7.2,
cycle                           10)
``RATE_TRIM`` not 0             gate states for the time at each edge on both
                                schedules (5.1)
whole frames of several queues  strict priority, whatever the first read costs
                                (6.2)
uncontended frames              first flit 8 cycles after E, checked at four
                                and at eight queues (6.4)
==============================  ===============================================

11.2 Outline, pins and chains
-----------------------------

The die is 468.18 x 117.99 um, against 468.18 x 116.37 um for release 1.3,
because the repaired RTL has about 1,500 more flops (block specification,
section 17.1). The pins keep their edges, layers and order and are spread by
the same rules. ``clk_core`` stays at x = 234.10 um on M5 on the south edge.
The LEF carries every pin's coordinates. The clk_core chains hold 1,450 or
1,451 flops, chain 18 (clk_reg) 103 and chain 19 (clk_tod) 93, spare flops
included (run 030).

11.3 Changes against release 1.3
--------------------------------

The figures below are measured as in section 9.2 (ps unless named). The
release 1.3 column repeats section 10.3.

==================================  ==================  ==================
Figure                              Release 1.3         Release 1.4
==================================  ==================  ==================
``sw_`` inputs, setup / hold, SS    144.0 / 143.4       101.6 / 154.9
``sw_`` inputs, setup / hold, FF    48.7 / 118.0        24.5 / 121.6
``sw_`` outputs, SS                 338.6 to 541.0      345.9 to 578.9
``sw_`` outputs, FF                 205.6 to 308.3      212.6 to 342.4
``phy_`` inputs, setup / hold, SS   55.3 / 145.7        58.1 / 174.6
``phy_`` inputs, setup / hold, FF   -26.3 / 117.2       -23.4 / 135.5
``phy_`` outputs, SS                354.6 to 560.7      350.7 to 583.3
``phy_`` outputs, FF                214.1 to 303.8      211.9 to 323.9
``reg_`` inputs, setup / hold, SS   307.1 / 65.8        326.1 / 36.7
``reg_`` outputs, SS                234.3 to 289.0      200.8 to 295.2
``tod_`` inputs, setup / hold, SS   163.0 / 52.6        216.2 / 44.6
==================================  ==================  ==================

The latest ``sw_`` output comes 37.9 ps later at SS and 34.1 ps later at FF
than in release 1.3, the latest ``phy_`` output 22.6 and 20.1 ps later, and
the ``tod_`` inputs ask for 53.2 ps more setup at SS. The chip's port timing
must take up these changes. The views were built and checked in the clone
of run 030 (25 checks, 0 failed).

12 Release 1.5
==============

Release 1.5 is a new layout of repaired RTL on the outline, pins and
floorplan of release 1.4, handed off as a complete new view set. It adds no
port, clock, mode or register address. No view of release 1.4 may be used
with it. The clk_core chains hold 1,454 flops each, chain 18 (clk_reg) 106
and chain 19 (clk_tod) 94, spare flops included, in 106 spare groups
(run 031).

12.1 Behaviour at the ports
---------------------------

The repairs change what is seen at the ports in the cases below (interface
specification, sections named).

==============================  ===============================================
Case                            Release 1.5
==============================  ===============================================
core reset pulse between two    the waiting core access ends by the fourth
clk_reg edges                   clk_reg edge, and the next access is handled
                                (8.1)
two frame headers in            the first header gives up its table access to
consecutive cycles on           a pending register access; the second frame
``phy_rx``                      is filtered and counted as usual (7.2)
credit returns                  freed credits first, to their own queue;
                                initial credits one queue at a time from
                                queue 0, the first credit of queue q after
                                q x ``QUEUE_SEGMENTS`` + 1 cycles at the
                                earliest (6.1)
frame whose last row a removed  first flit 8 cycles after E when uncontended
frame's pad completes           (6.4)
==============================  ===============================================

A switch that sends only the higher classes waits up to 449 cycles after reset at
eight queues for their first credits, where release 1.4 returned a credit
of every queue within eight cycles.

12.2 Changes against release 1.4
--------------------------------

The figures below are measured as in section 9.2 (ps unless named). The
release 1.4 column repeats section 11.3.

==================================  ==================  ==================
Figure                              Release 1.4         Release 1.5
==================================  ==================  ==================
``sw_`` inputs, setup / hold, SS    101.6 / 154.9       140.3 / 150.8
``sw_`` inputs, setup / hold, FF    24.5 / 121.6        48.4 / 129.4
``sw_`` outputs, SS                 345.9 to 578.9      352.8 to 556.0
``sw_`` outputs, FF                 212.6 to 342.4      217.5 to 329.5
``phy_`` inputs, setup / hold, SS   58.1 / 174.6        132.4 / 178.3
``phy_`` inputs, setup / hold, FF   -23.4 / 135.5       16.2 / 141.9
``phy_`` outputs, SS                350.7 to 583.3      365.3 to 554.6
``phy_`` outputs, FF                211.9 to 323.9      225.2 to 314.1
``reg_`` inputs, setup / hold, SS   326.1 / 36.7        459.9 / 62.2
``reg_`` outputs, SS                200.8 to 295.2      238.3 to 396.8
``tod_`` inputs, setup / hold, SS   216.2 / 44.6        130.3 / 46.4
==================================  ==================  ==================

The ``phy_`` inputs ask for 74.3 ps more setup at SS, since the filter now
reads the next flit's start of frame ahead of its input register, the
``reg_`` inputs 133.8 ps more and the latest ``reg_`` output comes 101.6 ps
later, inside their 10 ns cycle. The chip's port timing must take up these
changes. The views were built and checked in the clone of run 031 (25
checks, 0 failed).

13 Release 1.6
==============

Release 1.6 is a new layout of RTL whose transmit path is repaired again, on
the outline, pins and floorplan of release 1.5, handed off as a complete new
view set. It adds no port, clock, mode or register address. No view of
release 1.5 may be used with it. The clk_core chains hold 1,484 or 1,485
flops each, chain 18 (clk_reg) 106 and chain 19 (clk_tod) 94, spare flops
included, in 114 spare groups (run 032).

13.1 Behaviour at the ports
---------------------------

The repair changes what is seen at the ports in the cases below (interface
specification, sections named).

==============================  ===============================================
Case                            Release 1.6
==============================  ===============================================
removed frame whose first       every credit of the frame returns at once,
segment shares a row with the   unless the frame before it was already
tail of the frame before it     selected or a first segment of another queue
                                starts a new row in the cycle of the removal;
                                then the shared slot's credit returns when the
                                row is read, as in release 1.5 (6.1)
uncontended frame after a       first flit 8 cycles after E (6.4), where
backlog with removed frames     release 1.5 could send it at E + 9
==============================  ===============================================

13.2 Changes against release 1.5
--------------------------------

The figures below are measured as in section 9.2 (ps unless named). The
release 1.5 column repeats section 12.2.

==================================  ==================  ==================
Figure                              Release 1.5         Release 1.6
==================================  ==================  ==================
``sw_`` inputs, setup / hold, SS    140.3 / 150.8       141.7 / 150.3
``sw_`` inputs, setup / hold, FF    48.4 / 129.4        49.5 / 125.6
``sw_`` outputs, SS                 352.8 to 556.0      340.2 to 482.8
``sw_`` outputs, FF                 217.5 to 329.5      203.9 to 277.5
``phy_`` inputs, setup / hold, SS   132.4 / 178.3       174.1 / 162.8
``phy_`` inputs, setup / hold, FF   16.2 / 141.9        35.0 / 126.4
``phy_`` outputs, SS                365.3 to 554.6      338.1 to 526.4
``phy_`` outputs, FF                225.2 to 314.1      202.4 to 290.1
``reg_`` inputs, setup / hold, SS   459.9 / 62.2        308.1 / 73.3
``reg_`` outputs, SS                238.3 to 396.8      237.3 to 283.1
``tod_`` inputs, setup / hold, SS   130.3 / 46.4        148.2 / 41.4
==================================  ==================  ==================

The ``phy_`` inputs ask for 41.7 ps more setup at SS and the ``tod_``
inputs 18.0 ps more; every output leaves earlier or as early. The chip's
port timing must take up these changes. The views were built and checked
in the clone of run 032 (25 checks, 0 failed).

14 Release 1.7
==============

Release 1.7 is a new layout of RTL whose transmit path is repaired again, on
the outline, pins and floorplan of release 1.6, handed off as a complete new
view set. It adds no port, clock, mode or register address. No view of
release 1.6 may be used with it (run 034).

14.1 Behaviour at the ports
---------------------------

The repair changes what is seen at the ports in the cases below (interface
specification, sections named).

==============================  ===============================================
Case                            Release 1.7
==============================  ===============================================
removed frame whose first       every credit of the frame returns at once, also
segment shares a row with the   when the frame before it was already selected
tail of the frame before it     or a first segment of another queue starts a
                                new row in the cycle of the removal (6.1)
uncontended frame after such    first flit 8 cycles after E at four queues
removals on a busy link         (6.4), where release 1.6 could send it at E + 9
``*_SWAP_PENDING`` of a         reads 0 from 43 (egress) or 3 (stream) cycles
running schedule                before T_b, as in release 1.6, now stated (5.2)
==============================  ===============================================

14.2 Changes against release 1.6
--------------------------------

The figures below are measured as in section 9.2 (ps unless named). The
release 1.6 column repeats section 13.2.

==================================  ==================  ==================
Figure                              Release 1.6         Release 1.7
==================================  ==================  ==================
``sw_`` inputs, setup / hold, SS    141.7 / 150.3       93.2 / 169.8
``sw_`` inputs, setup / hold, FF    49.5 / 125.6        27.6 / 128.1
``sw_`` outputs, SS                 340.2 to 482.8      346.0 to 484.9
``sw_`` outputs, FF                 203.9 to 277.5      206.3 to 271.6
``phy_`` inputs, setup / hold, SS   174.1 / 162.8       173.8 / 188.4
``phy_`` inputs, setup / hold, FF   35.0 / 126.4        20.5 / 131.9
``phy_`` outputs, SS                338.1 to 526.4      345.2 to 644.4
``phy_`` outputs, FF                202.4 to 290.1      208.9 to 366.5
``reg_`` inputs, setup / hold, SS   308.1 / 73.3        358.8 / 64.2
``reg_`` outputs, SS                237.3 to 283.1      228.8 to 287.9
``tod_`` inputs, setup / hold, SS   148.2 / 41.4        201.0 / 42.6
==================================  ==================  ==================

The latest ``phy_`` output leaves 117.9 ps later at SS and 76.4 ps later
at FF, the ``sw_`` and ``phy_`` inputs ask for up to 25.7 ps more hold at
SS, and the ``reg_`` and ``tod_`` inputs 50.7 and 52.8 ps more setup. The
chip's port timing must take up these changes. The views were built and
checked in the clone of run 034 (25 checks, 0 failed).

15 Release 1.8
==============

Release 1.8 is a new layout of RTL whose transmit path is repaired again, on
the outline, pins and floorplan of release 1.7, handed off as a complete new
view set. It adds no port, clock, mode or register address. No view of
release 1.7 may be used with it (run 035).

15.1 Behaviour at the ports
---------------------------

The repair changes what is seen at the ports in the case below (interface
specification, section named). At the built count of four queues the
change is one of timing only.

==============================  ===============================================
Case                            Release 1.8
==============================  ===============================================
uncontended frame after         first flit 8 cycles after E at every queue
removed frames on a busy link   count from 4 to 8 (6.4), where release 1.7 could
                                send it at E + 9 or E + 10 at seven and eight
==============================  ===============================================

15.2 Changes against release 1.7
--------------------------------

The figures below are measured as in section 9.2 (ps unless named). The
release 1.7 column repeats section 14.2.

==================================  ==================  ==================
Figure                              Release 1.7         Release 1.8
==================================  ==================  ==================
``sw_`` inputs, setup / hold, SS    93.2 / 169.8        126.0 / 156.2
``sw_`` inputs, setup / hold, FF    27.6 / 128.1        42.2 / 125.7
``sw_`` outputs, SS                 346.0 to 484.9      345.7 to 551.0
``sw_`` outputs, FF                 206.3 to 271.6      208.0 to 316.1
``phy_`` inputs, setup / hold, SS   173.8 / 188.4       166.7 / 176.8
``phy_`` inputs, setup / hold, FF   20.5 / 131.9        33.5 / 134.9
``phy_`` outputs, SS                345.2 to 644.4      347.1 to 571.1
``phy_`` outputs, FF                208.9 to 366.5      210.7 to 326.8
``reg_`` inputs, setup / hold, SS   358.8 / 64.2        311.7 / 40.9
``reg_`` outputs, SS                228.8 to 287.9      216.1 to 274.6
``tod_`` inputs, setup / hold, SS   201.0 / 42.6        239.4 / 47.6
==================================  ==================  ==================

The latest ``sw_`` output leaves 66.1 ps later at SS and 44.5 ps later at
FF, the ``sw_`` inputs ask for 32.8 ps more setup at SS and the ``tod_``
inputs 38.4 ps more. The chip's port timing must take up these changes.
The views were built and checked in the clone of run 035 (25 checks, 0
failed).

16 Release 1.9
==============

Release 1.9 is a new layout of RTL whose transmit path is repaired again, on
the outline, pins and floorplan of release 1.8, handed off as a complete new
view set. It adds no port, clock, mode or register address. No view of
release 1.8 may be used with it (run 036).

16.1 Behaviour at the ports
---------------------------

The repairs change what is seen at the ports in the cases below (interface
specification, sections named).

==============================  ===============================================
Case                            Release 1.9
==============================  ===============================================
frames cut by the next sop      every whole frame is sent with its own data and
right after a first segment     nothing of a removed frame is sent (6.1), where
stored in a second half, in     release 1.8 could lose rows and send a removed
turn over several queues        frame's header in place of a whole frame
a queue's frames selected with  each frame starts with its own first segment
a late pair capture, with       (6.1), where release 1.8 could start a frame
removed frames between them     with the first segment of the frame before it
==============================  ===============================================

16.2 Changes against release 1.8
--------------------------------

The figures below are measured as in section 9.2 (ps unless named). The
release 1.8 column repeats section 15.2.

==================================  ==================  ==================
Figure                              Release 1.8         Release 1.9
==================================  ==================  ==================
``sw_`` inputs, setup / hold, SS    126.0 / 156.2       90.3 / 141.5
``sw_`` inputs, setup / hold, FF    42.2 / 125.7        36.0 / 118.5
``sw_`` outputs, SS                 345.7 to 551.0      340.2 to 559.5
``sw_`` outputs, FF                 208.0 to 316.1      205.3 to 316.1
``phy_`` inputs, setup / hold, SS   166.7 / 176.8       137.0 / 190.5
``phy_`` inputs, setup / hold, FF   33.5 / 134.9        33.2 / 137.7
``phy_`` outputs, SS                347.1 to 571.1      337.6 to 583.2
``phy_`` outputs, FF                210.7 to 326.8      202.2 to 317.2
``reg_`` inputs, setup / hold, SS   311.7 / 40.9        353.2 / 55.5
``reg_`` outputs, SS                216.1 to 274.6      229.0 to 296.6
``tod_`` inputs, setup / hold, SS   239.4 / 47.6        134.7 / 41.7
==================================  ==================  ==================

At SS the ``reg_`` inputs ask for 41.5 ps more setup and 14.6 ps more hold,
the ``phy_`` inputs 13.7 ps more hold, and the latest ``phy_``, ``sw_`` and
``reg_`` outputs leave 12.1, 8.5 and 22.0 ps later. The chip's port timing
must take up these changes. The views were built and checked in the clone
of run 036 (25 checks, 0 failed).

17 Verification status
======================

The README gives the targets against the measured results with their runs,
and the open items stand in ``signoff/pending``. The run table and the record
of each run are in ``runs/``. The review findings and the tests that cover
them are tabled in ``design_review.rst``.

The SRAMs have typical timing views only, derated by 10% at each corner, and
their power is the figure assumed above. The figures that rest on them are
estimates: every timing path that starts or ends at an SRAM (O1's paths
among them), the hold at the SRAM inputs, the power and the IR drop. The
SRAMs have no layout, so DRC and LVS take them as their LEF pins and
obstructions.
