.. ===========================================================================
.. index.rst    Contents of the block documents
.. ===========================================================================

===========================
harmonium-tsb documentation
===========================

The documents of the block are listed below.

======================  ======================================================
Document                Contents
======================  ======================================================
``specification.rst``   design, floorplan, clocking and derivations
``interface.rst``       ports, formats, registers and reset behaviour
``design_review.rst``   review findings, fixes and the tests that cover them
``integration.rst``     views, constraints and bring-up for chip integration
``measurement.rst``     area, hold cells and power of a layout by class
======================  ======================================================
