.. ===========================================================================
.. r14_top_current_floorplan.rst : top with every port registered, placed
.. ===========================================================================

=============================================================
r14: Top with every port registered, on the current floorplan
=============================================================

The top was synthesized from commit 81bcb2a, with every port registered at
its pin, and taken through the flow's stages from floorplan to repair on the
current floorplan (die 248.4 x 397.44 um, bank pitch 99.36 um), with the
partitions' early views written from their repaired trees (r11, r12) and the
clock plan of r10 (4 threads, stages run one by one outside make, since the
views were early). Figures are SS setup and FF hold in ps with placement
parasitics, so they are estimates that rest on the partitions' abstract
views.

The table below gives the top through the stages, against r08 on the
first RTL and the stock tree.

=============================  ===========  ===========
Figure                         r08          r14
=============================  ===========  ===========
Placed, setup (ideal clock)    +0.7         +5.2
After tree and repair, setup   -351.9       -0.2
After tree and repair, hold    -16.0        +6.0
Hold buffers                   3,882        5
Cells after repair             n/a          16,864
=============================  ===========  ===========

The worst endpoints after repair are the result port's head register, fed
by ``res_ready`` through the head's hold select, which r13 found to have
about 2 ps of margin::

  res_data[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1331.3 1331.6   -0.2 (VIOLATED)
  res_data[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1331.3 1331.4    0.0 (VIOLATED)
  exp_ready (output)                    443.8  438.8    5.0 (MET)

``make check-layout-accb_top`` on the repaired top passes (SLVT 0.2% of
16,864 cells, aspect 1.600, keep-out 49.356 x 200.025 um or 10.0%, five
channels, the widest 10.152 um). The 2,536 hold buffers of r13 came from
the trial floorplan's views and do not appear here. The top has not yet
been routed, and its views must be written again from the partitions'
final databases before it is.
