.. ===========================================================================
.. 007_rtl_freeze.rst    RTL freeze and the die outline
.. ===========================================================================

==============================
Run 007: RTL freeze
==============================

The RTL is frozen at commit 0dcaa44, the last change to ``rtl/``, which
dropped the scan bypass of the reset synchronizers after run 005 showed a
false timing path through it. Later RTL changes need a reason from a report,
a review or a failing test.

At the freeze the bench passes all twelve runs, coverage reaches 99.4% of
lines and 98.5% of branches, and the mutants check catches 27 of 30 and
17 of 20 in control logic (``signoff run --only
lock,design,bench,coverage,mutants``, 9 minutes on four threads).

The outline that 52% starting utilization gave at the first synthesis is
fixed in ``flow/settings.tcl`` and is given below, so that it can join the
limits.

===============  ==============
Figure           Value
===============  ==============
Die width        487.08 um
Die height       121.77 um
die_area_um2     59,311.7
Core             482.76 x 117.45 um
===============  ==============

The frozen netlist (98,405 cells) starts at 52.9% of that core, within the
flow's window of 2 points around 52%.
