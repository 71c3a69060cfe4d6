.. ===========================================================================
.. r13_top_port_registers.rst : top array ports registered at the pins
.. ===========================================================================

===========================================
r13: Top array ports registered at the pins
===========================================

The top was synthesized and placed again with the port register of commit
c104ba9 and the clock plan of r10, through the flow's stages from floorplan
to repair (4 threads, a copy of the repository). Both this run and the one
before it used a trial floorplan (die 275.4 x 440.64 um, sized for the
routed utilization and since withdrawn) with the partitions' early views of
that trial, written from their repaired trees. Figures are SS setup and FF
hold in ps with placement parasitics, so they are estimates that rest on
the partitions' abstract views, and they show the logic's depth rather than
the final layout.

1 Cause
=======

After the top's tree (r10) the worst paths ran from the array control
inputs, whose input delay is 360 ps, through about 25 cells and 790 ps of
the sequencer's drop logic into the clock gate enables of the input lanes
beside all four banks, and into ``arr_ready``::

  arr_class[1] (in) -> ... -> u_input.g_lane[0].u_lane.u_head_gate.u_icg_leaf5/ENA   -430.9
  arr_class[1] (in) -> ... -> _14471_ (OR4) -> arr_ready_reg$_DFF_P_/D                -428.0

The plan registers every top port next to its pin, and the RTL did not do
that for the array controls. The same held for ``fold_done``, which the banks
register but which ran through the sequencer's fold logic into ``fold_req``,
``fold_hold`` and ``arr_ready`` over 200 um of top wiring.

2 Fix
=====

Every ``arr_`` field is captured in a port register whose clock gate opens on
``arr_ready`` alone, and the sequencer judges the row one edge later. The
lanes' clock gates open on free space alone, as the bank's do, and
``fold_done`` is registered in the top. The specification's sections 2.3,
2.4 and 3.2 give the new timing and ready rule. The change adds 1,039 flops.

3 Result
========

The table below gives the slack of each path group before and after.

===============================  ==========  =========  ===========  ==========
Endpoint                         Before,     After,     Before,      After,
                                 placed      placed     repaired     repaired
===============================  ==========  =========  ===========  ==========
Worst path from ``arr_*``        -278.5      +233.7     -371.3       +8.9
``arr_ready_reg`` D              -262.9      +100.6     -368.4       +8.9
``fold_hold`` D                  -278.5      +167.0     -349.2       +82.2
``fold_req`` D                   -262.5      +239.5     -335.2       +160.5
Lane head gate enable            -189.8      +489.2     -371.3       +201.6
Whole top, worst setup           -278.5      -242.2     -371.3       -311.2
Whole top, worst hold            +10.8       +10.5      +6.0         +5.8
Hold buffers after repair        n/a         n/a        3            2,536
===============================  ==========  =========  ===========  ==========

The top still misses setup on its other ports: ``exp_index`` into
``exp_ready_reg`` by 311.2 ps and ``res_ready`` into the result count and
``drain_end`` by 180.0 ps, which ask for the same port registers. Hold
repair now takes 2,536 buffers, mostly on ``arr_sum`` into the port
register, whose gate copies are clocked about 56 ps (FF) after the mean
arrival that the port budgets count from. Neither was fixed in this run.

4 Exponent and result ports
===========================

The same registers were then given to ``exp_*`` and ``res_ready`` (commit
81bcb2a): exponents land in the port register and are written one edge
later, every result pair enters the result buffer's store before the head
register, and pops are counted from a registered copy. This run used the
same trial floorplan and views.

=========================================  ===========  ==========
Path (SS, after repair, placement RC)      Before       After
=========================================  ===========  ==========
Worst setup, whole top                     -311.2       +1.7
``exp_*`` to ``exp_ready_reg``             -311.2       +1.7
``res_ready`` to result count              -180.0       +370.0
``res_ready`` to ``res_data``              n/a          +2.0
Worst hold                                 +5.8         +6.0
=========================================  ===========  ==========

The margins of ``exp_ready_reg`` and ``res_data`` are under 3 ps on
placement parasitics, and the port registers' hold buffers are not yet
addressed. The top has not been run on the current floorplan with this RTL.
