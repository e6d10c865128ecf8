.. ===========================================================================
.. 010_clock_gating.rst    Clock gating in the RTL and the second freeze
.. ===========================================================================

==============================================
Run 010: clock gating and the second RTL freeze
==============================================

1 Purpose
=========

Until run 009 no register of the block was clock-gated. About 20,000 of the
24,542 flops hold 512-bit data under a load enable, so synthesis put a hold
multiplexer in front of each, and every clock pin toggled every cycle. The
RTL now clocks every register group of 8 bits or more with a common load
enable through the ``clock_gate`` wrapper (specification, section 10.5). The
RTL freeze of run 007 was lifted for this change alone.

Two more RTL changes came with it, each from a failing test or check:

- The hold buffer's residue registers shared one input, so a capture from the
  input was lost when it met another queue's row residue on the same edge.
  The frame then read its first row again, and a later frame started one slot
  late. The new bench test ``back_to_back`` (in the run
  ``workload,back_to_back``) failed on it; each queue now selects its own
  residue input (commit 499df88).
- The register bank's per-word gated arrays were unpacked, so the sign-off's
  mutant proofs read them as a memory with several write clocks and could not
  model the design. They are packed now (commit 5a1dc87).

2 Results
=========

Synthesis ran with ``make synth THREADS=6`` on the RTL of commit 0bbc8ca.
The table below compares it with the synthesis of run 009.

===============================  ===========  ===========
Figure                           Run 009      Run 010
===============================  ===========  ===========
Synthesized cells                98,392       76,445
Flops                            24,542       24,552
Clock gates                      0            386
Flops behind a gate              0            21,198 (86.3%)
Standard-cell area               14,568 um2   12,320 um2
Power, workload (sign-off)       131 mW       run 011
===============================  ===========  ===========

The ten extra flops are two registered walker search flags, five job flags
of the queue control and three pre-decoded header queue bits, each taking a
deep enable off a gate without changing a latency. The residue fix added
about 2,000 cells. Power is measured by the sign-off on the routed layout,
and run 011 gives the gated figure.

The RTL checks of the sign-off passed on that RTL (``signoff run --only
lock,design,bench,coverage,mutants -j 4``, ``build/signoff/rtl_010b``):
bench 17 of 17, coverage 99.4% of lines and 98.6% of branches. The mutants
check failed its bar with 25 of 30 caught (85% needed) and 18 of 20 in
control logic::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
         equivalent, 1 set aside)
    survivor 3 (all): rtl/reg_port.sv:175: ... inverted, in the logic of
         u_reg_port.read_load
    survivor 24 (all): rtl/reg_port.sv:180: u_reg_port.read_load stuck at 1
         in 'read_load | !reg_rst_n'

Survivors 3 and 24 change ``reg_rdata`` while ``reg_ack`` is low, which the
bench did not judge. The bench now requires ``reg_rdata`` and ``reg_err`` to
be 0 whenever ``reg_ack`` is low (interface specification, section 2.4). On a
hand-made copy of mutant 24 the runs ``workload`` and ``reset_reg`` fail on
that check. The remaining survivors are described in run 011.

The bench runs, the four-state reset simulation of the RTL (15 of 15 outputs
known) and the model tests (42) pass on the frozen RTL.

3 Freeze and outline
====================

The RTL is frozen at commit 0bbc8ca, the last change to ``rtl/``. Later RTL
changes need a reason from a report, a review or a failing test.

The floorplan derived the outline from the gated synthesis at 52% starting
utilization, counting standard cells after scan insertion and the macros,
and ``flow/settings.tcl`` fixes it. The residue fix came after the
derivation and moved the starting utilization to 52.4%, within the flow's
window of 2 points.

===============  ==================
Figure           Value
===============  ==================
Die width        470.88 um
Die height       117.72 um
die_area_um2     55,432.0
Core             466.56 x 113.40 um
Start            52.4% (run 011)
===============  ==================

The floorplan stage reported::

    Cells 12319.8 um2, scan growth 1790.4 um2 over 24552 flops, macros 13623.5 um2
    Core 466.560 x 113.400 um, die 470.880 x 117.720 um, start utilization 52.4%

4 Not done here
===============

Power, equivalence of the gated netlist, the scan shift simulation and the
four-state simulation of the gated netlist run on the layout of run 011.
The frame that still starts one slot late after four row-starting frames in
a row (``back_to_back_four``) is a listed miss, described in the README.
