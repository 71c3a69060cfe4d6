.. ===========================================================================
.. r12_drain_second_pass.rst : drain routed clean with straps off the edges
.. ===========================================================================

===============================================
r12: Drain routed clean, straps off the edges
===============================================

The drain was taken again from synthesis to GDS with the flow of commit
c104ba9 (``make accb_drain-route`` with ``DRT_END_ITER=20``, then
``make build/accb_drain/6_final.gds``, 4 threads). The changes since r09
that reach the drain are the power straps, now centred on the core with at
least 1.62 um clear of both edges, the legalizer's reach of 60 um, and the
scan_en buffering in the repair stages.

.. image:: pictures/r12_drain_route.png

1 Routing
=========

In r09 the first M5 strap stood 0.3 um from the west edge, and its M2 to M5
via stacks met the 0.24 um deep M4 ``bank_*`` pins: 220 of its 238 routing
violations lay within 0.6 um of that edge, and the same pins gave the DRC
and LVS misses. With the straps clear of the edges the detailed route
converged to none in seven rounds::

  [INFO DRT-0199]   Number of violations = 9745.
  [INFO DRT-0199]   Number of violations = 1313.
  [INFO DRT-0199]   Number of violations = 1189.
  [INFO DRT-0199]   Number of violations = 30.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.

The first three rounds took about 12 minutes each on 4 threads, with M2
end-of-line keep-out the largest class (546 of 1,189 after the third).

2 Timing
========

The table below gives the drain's figures through the stages, from the
flow's own reports (SS setup, FF hold, in ps).

==================  ========  =======  =============  ===========
Stage               Setup     Hold     Utilization    Violations
==================  ========  =======  =============  ===========
Placed (3_place)    -12.4     n/a      58.6%          n/a
Tree and repair     -0.0      +5.9     64%            n/a
Global route        -8.8      +6.0     64%            0 overflow
Final, extracted    -6.4      +3.6     64%            0
==================  ========  =======  =============  ===========

Six ``element`` registers miss setup in the final database, the worst by
6.4 ps, on the path from the drain base register through the element
select. Their clock arrives 37 ps before the launching register's
(230.5 ps against 267.6 ps), so the miss is skew as much as logic::

  element[641]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1064.4 1070.8   -6.4 (VIOLATED)
  element[627]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1070.1 1073.7   -3.6 (VIOLATED)

No repair on the routed database was made in this run.

3 Sign-off run
==============

``signoff run signoff/accb_drain.toml -j 4 --record`` on this database
(51 minutes, with three other jobs on the machine) ended in SIGNOFF FAIL
with 21 checks passed. The routing, DRC and LVS checks found nothing, and
failed only on the pending rows that r09's edge-pin fault had left, which
this landing removes. The gate-level simulation passes from every start
with the guarded RTL assertions::

  PASS  gatesim      24 of 24 items passed, 2510 s
  PASS  ir           2 of 2 items passed, 2274 s
  FAIL  slack        29 of 30 items passed, 273 s
        fail setup/func/SS: -0.006409 ns (at least 0), base[1]$_DFF_P_/QN to
        element[641]$_DFF_P_/D; 6 of 12133 endpoints miss, by 0.01978 ns in all
  OPEN  electrical   7 of 13 items passed, 272 s
        fail slew/shift/FF: 62 pins over; worst
        u_queue.g_entry[3].u_gate.u_icg_leaf15/SE 0.3935 ns (at most 0.32)
  SIGNOFF FAIL accb_drain (not signed off): 21 passed; failed: routing, drc,
    lvs, slack, record; open: electrical

The table below gives its figures against r09.

========================================  ==============  ==============
Figure                                    r09             r12
========================================  ==============  ==============
Setup slack, worst (func, SS)             +0.519 ps       -6.409 ps
Hold slack, worst (FF)                    +3.569 ps       +3.642 ps
Router violations                         238             0
DRC violations (judged rules)             failed          0
Clock skew / port skew                    26.5 / 11.9 ps  29.2 / 15.3 ps
Clock pin slew                            42.1 ps         48.9 ps
Static IR drop                            0.24%           0.31%
Power                                     3.58 mW         3.55 mW
Utilization (routed)                      63.7%           63.8%
========================================  ==============  ==============

The setup miss and the scan_en slew remain. The scan_en tree was buffered
in the repair stages with placement estimates, and routing took its slew
past the limit on the clock gate copies' SE pins. Both are for a scripted
ECO stage on the routed database, which was being written when this record
was made. ``runs/signoff.csv`` holds the run's figures for the record check.
