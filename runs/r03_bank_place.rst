.. ===========================================================================
.. r03_bank_place.rst : bank partition through detailed placement
.. ===========================================================================

===================================
r03: Bank partition placed (52%)
===================================

The bank was taken through floorplan, scan flop swap, macro and pin
placement, taps, power grid, global placement, resizing and detailed
placement with ``make accb_bank-place`` (flow of ``1bd60b7``, 8 threads).

.. image:: pictures/r03_bank_place.png

The outline is 178.956 x 95.31 um (``doc/floorplan.rst`` derives it). The
eight SRAMs stand as facing pairs, flush with the north and south edges, and
``scripts/check_targets.tcl`` reads a utilization of 51.7% to 51.8%.

Lines from the reports::

  worst slack max -2.0
  tns max -2.0
  Design area 8776 um^2 52% utilization.

Global placement alone gave +24.1 ps; resizing and legalization cost about
26 ps on the ``live_s2`` select registers of lanes 4 and 5, which fan out to
the north SRAM row. The miss is within the milestone's 44 ps.

The target check also found that 11,139 scan flops exceed 28 chains of 395,
so the bank now has 29 chains. Not run: clock tree, routing and every
sign-off check.
