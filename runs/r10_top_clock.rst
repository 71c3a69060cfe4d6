.. ===========================================================================
.. r10_top_clock.rst : clock trunk and register trees of the top
.. ===========================================================================

=========================================
r10: Clock trunk and trees of the top
=========================================

The top's tree is now built by ``flow/accb_top/clock.tcl``, which
``flow/lib/cts.tcl`` runs in place of its own ``clock_tree_synthesis``. The
runs below took the top's placed database of the previous floorplan (die
248.4 x 397.44 um, bank pitch 99.36 um) through ``cts`` and ``repair`` one
stage at a time. The last run read the partition views written for the trial
floorplan, in which the banks' insertion is 252.2 ps and the drain's
235.9 ps at SS. The earlier runs read the first views (300.4 and 219.3 ps).
Figures are from placement parasitics with clock wires on M5, as
``repair.tcl`` sets them, one corner a session. They rest on the
partitions' abstract views, so they are estimates.

1 Design of the tree
====================

A BUFx24 beside the ``core_clk`` port starts a trunk up the vertical
channel to the height midway between the bank clock pins, with repeaters
at most 80 um apart. At its end four buffers share the trunk's last net:
one for the banks, one for the drain, one for the input staging strip and
one for the top's other registers, so that the bank branches see a
symmetric load.

* Banks: two nodes in the channel, midway between the pins of banks 0 and 1
  and of banks 2 and 3, and a BUFx12f 1.5 um outside each bank's clock pin.
  Every bank path has the same length and the same buffers.
* Drain: one branch to a BUFx12f below its clock pin, delayed until the pin
  is clocked later than the banks' pins by the difference of the two
  insertions.
* Top registers: fed by area. The strip beside each bank gets an equal
  branch through the channels between banks 0 and 1 and between banks 2
  and 3. The eastern half of each channel between banks, and the east side
  at the height of each bank, get a branch each to the centre of their
  sinks. The builder then builds one tree behind each feed, with the
  flow's options, in the same run as ``ring_clk``.
* Each feed is delayed with BUFx12f at its buffer until the mean arrival of
  its gated registers equals bank pin plus bank insertion. The builder
  clocks the plain registers of a feed about one gate delay ahead of the
  gated ones, so their own tree (net ``NET_regs``) is delayed separately.

The insertions are the rising ``max_clock_tree_path`` arcs of the SS views
that the session has read. Every position is taken from the database and
from the floorplan's procs. The trunk added 37 buffers and 63 delay buffers
(30.4 um2), and the builder 194 cells.

2 Attempts
==========

With one register tree behind a delayed root at the trunk's end, the bank
pins came within 0.2 ps of each other, but the builder's tree over the
whole top spread the registers from 494 to 690 ps at SS, with the strip
beside banks 1 and 2 at about 520 ps and the east side at about 670 ps. The builder also cloned
the tree's root towards far registers (``clone_1_core_clk_top``), and its
long-wire repair buffered the trunk again. The trunk is therefore fixed
once it is legal, and its repeaters stand close enough for every trunk net
to stay under the repair's 172 um limit.

Feeding the top by area brought the spread down to 514 to 593 ps, and two
faults were left. The plain registers ran 40 ps ahead of the gated ones in
each feed, and the feeds with the most delay buffers (BUFx4f) were up to
35 ps early at FF, because a BUFx4f's delay at FF is 0.58 of its delay at
SS, against 0.67 for the banks' insertion. BUFx12f (0.61) replaced it.

Trees with gate copies alone got no leaf buffers, since the builder
clusters registers only, and left 69 ps of slew at TT on gate clock pins.
A feed for the whole channel between banks 1 and 2 left one 135 um leaf
wire (68 ps at TT). A second ``clock_tree_synthesis`` in the same session
stops in characterization::

  [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

3 Arrivals
==========

The clock arrivals of the last run after repair are given below, in ps
after the edge. Partition registers are the pin's mean of early and late
arrival plus the partition's insertion at that corner. Top registers are
the mean of early and late arrival at every ``core_clk`` register clock pin
of the top.

============================  ===============  ===============
Sink                          SS               FF
============================  ===============  ===============
Bank clock pins, early/late   264.7 / 305.4    178.5 / 205.5
Drain clock pin, early/late   283.0 / 326.1    192.8 / 221.8
Bank registers                537.2            356.7
Drain registers               540.5            363.2
Top registers, mean           538.9            355.2
Top registers, 5% to 95%      529.8 to 545.5   344.1 to 365.8
Top registers, all            522.3 to 546.9   336.7 to 367.5
============================  ===============  ===============

The four bank pins lie within 0.2 ps of each other at both corners. The
feeds' means lie within 8 ps of the banks' registers at SS. At FF the
strip's feeds lie within 9 ps, and the feeds east of the banks and in the
channel, which carry the most delay buffers (up to 18), are 3 to 13 ps
early. Clock pin slew is at most 37 ps at TT and 50 ps at SS, and the
trunk's at most 56 ps at SS.

4 Timing after repair
=====================

Hold repair placed 23 buffers and left no hold miss::

  [INFO RSZ-0046] Found 2288 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 23 hold buffers.

The worst slack across the partition edges after ``repair`` is given below
(ps).

================================  ====================  =======
Paths                             SS                    FF
================================  ====================  =======
Setup, partition to top           -64.5                 +289.4
Setup, top to partition           +136.4                +393.2
Hold, partition to top            +12.2                 +8.1
Hold, top to partition            +40.1                 +19.3
Whole top, setup (TNS)            -103.4 (-18,962.6)    +110.1
Whole top, hold                   +12.2                 +6.0
================================  ====================  =======

Three setup paths still fail across the edge, all from a bank's
``fold_done`` into the top's fold and ready logic::

  305.4 ^ u_bank0/core_clk (accb_bank)
  525.5  830.9 v u_bank0/fold_done (accb_bank)
  1412.1 ^ arr_ready_reg$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1385.4 ^ arr_ready_reg$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -64.5   slack (VIOLATED)

The bank delivers ``fold_done`` 273 ps after its registers, inside its
share, and the top's logic behind it takes 581 ps, more than the outside
share. In all, 322 endpoints miss setup at SS, each on a path from the array
inputs, and 312 of them are the gate copies' enables in ``u_head_gate`` and
``u_skid_gate``.

5 Before and after
==================

The table below compares the first tree (run r08) with this one.

==================================  ====================  =====================
Figure                              r08                   r10
==================================  ====================  =====================
Bank clock pins (SS)                up to 612 ps          305.4 late, 0.2 apart
Top registers (SS)                  about 380 ps          538.9 mean
Setup across the edge (SS)          -351.9                -64.5
Setup, whole top (SS)               -351.9 (-40,031.4)    -103.4 (-18,962.6)
Hold after repair                   -16.0, 89 buffers,    +6.0 at FF,
                                    repair gave up        23 buffers
==================================  ====================  =====================

6 Not checked
=============

The tree was not routed, extracted or run through sign-off, and the shift
mode was not timed. It has not yet run on the current floorplan, since the
top was not placed again. The views of the last run belong to the new
partitions while the top's database still holds the old outlines. The
stage report of ``cts.tcl`` reads the constraints again after the tree,
which puts clock wires back on the platform's average resistance, so its
figures differ from those above.
