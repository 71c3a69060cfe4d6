.. ===========================================================================
.. r24_top_full_reroute.rst : top global route redone after repair, ECO
.. ===========================================================================

====================================================================
r24: the top's global route redone after repair, and the ECO revision
====================================================================

r24 continues r23's from-empty build folder (same clone, same keys) at
commits 2c69991 to 420c733. It finishes the top from its global route,
takes the ECO revision's bank through the bank's own repair rounds, and
signs off both revisions. Figures are SS setup and FF hold in ps from the
flow's own reports unless a sign-off run is named.

1 Cause of r23's setup miss at the top
======================================

r23's top reached global route with -442.3 ps of setup at the output
``res_data[39]``. The global route stage repairs setup on the route's
estimate, legalizes, and then routes the nets of the cells that repair
touched incrementally. The stage's log shows repair ending at -86.1 ps.
The report after the incremental route reads -442.3 ps, on this path:

.. code-block:: text

   res_data[39]$_DFF_P_/QN (SDFHx1)     4.0 fF    54.1 ps    84.7 ps
   _09634_/Y (INVx1)                   76.1 fF   994.9 ps   231.1 ps
   output3219/Y (BUFx2)                 4.2 fF    68.3 ps   529.3 ps
   res_data[39] (out)                                       -442.3 ps slack

The inverter stands at (247.86, 20.25) um, below the drain, and the port
buffer at (248.02, 77.49) um, beside its pin at the east edge. The two are
57 um apart, but the net's 130 route guides run west to x = 195 um, up the
vertical channel to y = 194 um, east over the drain's north end and down
the 2.9 um strip east of the drain, about 450 um in all. The incremental
route gives a rerouted net only what the other nets left, and the strip
east of the drain was full at that height.

A full global route of the same database (the r23 stage's output, one
scratch session at 8 threads, 3 min 53 s) gave the results below.

==============================  ===================  ===================
Figure                          Incremental route    Full route
==============================  ===================  ===================
Worst setup                     -442.3               -82.0
Total negative slack            -7,264.9             -1,345.7
``res_data[39]`` (output)       -442.3               +193.3
==============================  ===================  ===================

2 Fix
=====

At a level with partitions, the global route stage now routes every net
again after repair and legalization, with the same options as its first
route (2c69991). The partitions keep the incremental route, so their
results are unchanged.

3 Keys in the continued build
=============================

The edit of ``flow/lib/grt.tcl`` changed the global route stage's key at
every level. The stage keys then redid the following, with 8 threads at
the bank and the top and 4 at the drain.

* The bank's global route came out byte-identical, so its route and every
  stage after it were kept.
* The drain's global route database differed in its bytes from r23's,
  while its log, its DEF and its route guides (written from both
  databases) were identical. The drain's detailed route was therefore
  redone, and it came out byte-identical, so the ECO round and every stage
  after it were kept. A second global route of the drain in a scratch
  folder gave a third byte pattern with the same DEF and guides, so an
  OpenROAD database does not repeat in its bytes at 4 threads even where
  the design does. A key that hashes the database's bytes redoes the next
  stage once in such a case, and no more.
* The final stage of both partitions ran again although its key had not
  changed, as the drain's had in r23. A small makefile with the same rule
  shapes showed the cause: GNU make 4.4.1 remakes a pattern rule with
  several targets ("update target due to: unknown reasons") when its
  prerequisite's recipe has run, even though the prerequisite is
  unchanged. Each final stage now has its database as the only target
  and the other five files standing on it (420c733). The rerun final
  stages wrote identical databases and DEFs, so the GDS, both sign-off
  runs and the partitions' timing views stood. Their SPEF files carry the
  date of writing, so the views were written again and came out
  identical, and the top's keys saw no change in them.

4 Top with the full route
=========================

The top was redone from its global route (8 threads, 15:57 to 16:38 for
the global and detailed route).

==============================  ==================  ==================
Stage                           Setup               Hold
==============================  ==================  ==================
global route (estimate)         -77.7 (TNS -782.6)  -19.0
detailed route                  0 violations
ECO round 1, start              -42.2               -46.2
ECO round 1, after repair       -41.6               -30.1
ECO round 2, start              -52.8 (TNS          +3.2
                                -2,689.6)
ECO round 2, after repair       -49.6               
==============================  ==================  ==================

Every round's worst paths ran from the ``res_ready`` port into the result
registers, which setup repair could not mend:

.. code-block:: text

   res_ready (in)                 input external delay 445.0   1029.7
   place1462/Y (BUFx6f)           at (245.6, 24.6)             1096.0
   wire6208/Y (BUFx16f)           at (203.4, 22.4)             1131.8
   wire6207/Y (BUFx24)            at (190.1, 171.2)            1229.0
   rebuffer6236/Y (BUFx12f)       at (246.5, 181.4)            1274.3
   ...
   res_data[56]$_DFF_P_/D                                      1394.0
   required                                                    1336.0  (-42.0 ps after round 1)

The tree's trunk left the strip at the column's foot, ran 42 um west
below the drain, 149 um north in the vertical channel and 56 um east over
the drain's north end before it came back down the strip. The result
registers' clock stood within the port registers' window, about 18 ps
after their mean, so a later clock could not make up the 42 ps without
breaking the port register skew limit. The placement was the cause:
104 of the 128 result registers stood more than 10 um from their pins in
r23, pulled south towards the store's read pointer, because the strip's
453 um2 of rows cannot hold the result buffer's 768 registers, and the
column's displaced wires took the strip's vertical tracks. The build was
stopped in the second round, and r25 fixes the result registers beside
their pins.

5 ECO bank through the repair rounds
====================================

The ECO revision's layout stage now stops after its route, and the ECO
bank goes through the base bank's two repair rounds, fill and final stage
(1c6ded1, 4 threads, in the same build folder). New flops are named with
the base's escaped brackets, so the extraction's names are found.

==============================  ==================  ==================
Stage                           Setup               Hold
==============================  ==================  ==================
patch, routed, extracted        -77.1 (TNS          -1.8
                                -6,234.3)
round 1, after repair           +5.3                +6.0
final stage                     +6.1                +1.6
==============================  ==================  ==================

Round 1 resized 16 cells (5 up, 11 to a faster threshold flavour), split
6 scan enable nets with 12 buffers and added 8 hold buffers. ``make
eco-check`` passed: 59 cells added, 0 moved, 6 resized, 1 removed
(``_35400_``), pins and clock nets unchanged, new flops in the chain of
``scan_in[5]``, chains of at most 390 flops.

``signoff run signoff/accb_bank_eco.toml`` failed on two checks before it
was stopped for the fix:

.. code-block:: text

   FAIL  frozen   clock_tree: 1 changes: clkbuf_leaf_23_core_clk_regs (was BUFx8_ASAP7_75t_L ...,
                  is BUFx24_ASAP7_75t_L ...)
   FAIL  clocks   slew/func/TT: 66.054 ps (at most 60), u_arbiter.merge_losses[3]$_DFF_P_/CLK;
                  4 of 11144 pins over

All five new flops hung on the arbiter's leaf, whose buffer stands at
x = 69.0 um, while the flops were placed at x = 120 to 161 um beside the
logic that they read. The leaf's wire then spanned 110 um, and the repair
round sized its buffer up to hold the clock slew at SS. The other 22 checks
that had run passed (slack, electrical, equiv, rtl, lvs, routing, power
among them). r25 hangs each new flop on the nearest free-running leaf.

6 Not done or not checked
=========================

* The top was not finished in this run (section 4).
* The r24 ECO bank's sign-off run was stopped before drc, ir, mutants and
  antenna had run.
* The record has no layout picture. r24's databases were rebuilt in the
  same build folder by r25 before one was drawn, and r25's record carries
  the top's picture.
