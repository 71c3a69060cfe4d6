.. ===========================================================================
.. r02_drain_ripple.rst : drain accumulate mapped as a ripple chain
.. ===========================================================================

===============================================
r02: Drain placement misses by 1.4 ns (ripple)
===============================================

The first global placement of the drain partition missed setup by
1,414.6 ps. The report's worst path runs from the stream's slot register
through the 82-bit class accumulate to the element register::

  u_intake.combine_slot[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   60.4
  _27748_/Y (MAJx2_ASAP7_75t_L) ... 40 more MAJ, AO and OA stages
  element[641]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)              2248.2
  slack (VIOLATED)                                         -1414.6

The adder came out as a ripple chain. ABC's default script recovers area
after mapping and undid the carry-lookahead structure. The synthesis script
now maps with ABC's classic mapper and a delay target (``map -B 0.9``, then
buffering and sizing), for about 4% more area. The drain then placed at
-137.6 ps after global placement and -44.6 ps after resizing and detailed
placement (r04).

==============  ===============  =============
Run             WNS (ps)         TNS (ps)
==============  ===============  =============
r02 (before)    -1,414.6         -448,475.8
r04 (after)     -44.6            -3,913.0
==============  ===============  =============
