.. ===========================================================================
.. r04_drain_place.rst : drain partition through detailed placement
.. ===========================================================================

====================================
r04: Drain partition placed (59%)
====================================

The drain was placed with ``make accb_drain-place`` after the synthesis fix
of r02.

.. image:: pictures/r04_drain_place.png

Lines from the reports::

  worst slack max -44.6
  tns max -3913.0
  Design area 4332 um^2 59% utilization.

The outline is 46.44 x 154.71 um. Resizing raised the utilization to 60.1%
by ``scripts/check_targets.tcl``, against 58% within one point, so the
outline must grow by about 4% at the next pass. The remaining setup misses
are in the FP64 lanes' leading-zero and alignment stages. Both stand open.
