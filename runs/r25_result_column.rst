.. ===========================================================================
.. r25_result_column.rst : top with fixed result registers, both revisions
.. ===========================================================================

=================================================================
r25: the top with its result registers fixed, and the ECO revision
=================================================================

r25 continues the build folder of r23 and r24 at commits 1f21d2e to
4319c78. It rebuilds the top from its pins with the result registers fixed
beside their pins, and the ECO revision's bank with each new flop on its
nearest clock leaf. The partitions of the base revision are r23's, whose
databases and GDS the keys kept (r24, section 3). Figures are SS setup and
FF hold in ps from the flow's own reports unless a sign-off run is named.

1 Result registers
==================

The power grid stage fixes each of the 128 result registers in the strip
row of its pin, against the row's end cap (``flow/accb_top/floorplan.tcl``).
Two first tries failed and were mended before this run:

* Fixed in the pins stage, ahead of tapcell, the register in the row at
  the drain's north end kept that row whole under the drain, and its end
  cap overlapped the drain (``DPL-0033`` at detailed placement). The
  registers are now placed after tapcell, by the power grid stage, whose
  partition databases came out byte-identical with the new hook.
* Three repair buffers over bank 1 (``wire3526``, ``place1556``,
  ``place1567``) stood more than 60 um from any row and stopped detailed
  placement (``DPL-0036``). At a level with partitions the legalizer now
  searches up to 150 um; the partitions' placements came out
  byte-identical.

2 Top
=====

The top was rebuilt by ``make`` from its macro stage to GDS in 68 minutes
(8 threads, 17:11 to 18:19). The table below gives each stage.

==============================  ===================  ===================
Stage                           Setup                Hold
==============================  ===================  ===================
global placement                +15.4                
resize, detailed placement      +4.5, +3.2           
tree, repair                    -28.1                -32.8
                                (``u_bank0/fold_class[0]``)
global route (estimate)         -28.9 (TNS -91.4)    -44.4
detailed route                  0 violations
ECO round 1, start and end      -49.9, +5.0          -44.5, +2.0
ECO round 2, start and end      -22.8, +5.2          -1.5, +1.0
ECO round 3, start and end      +5.4, +5.4           +0.9, +0.9
==============================  ===================  ===================

Global routing ended with no overflow, and no result path is among its
misses (r24: -77.7 ps with the registers free). The ``res_ready`` paths
into the result registers no longer bind. Round 1 started from the
input paths of the array lanes (``arr_sum`` into ``enq_sum``, -50.2 ps on
the route's extraction), which ran through three HB4xp67 delay cells put
there by hold repair after the tree, where hold repair stopped at -32.8 ps
(RSZ-0064) and its legalization moved cells up to 94 um. Round 1 resized
428 cells and added 44 delay cells for hold; rounds 2 and 3 touched 22
and 5 cells.

.. image:: pictures/r25_top_floorplan.svg

The picture is drawn from the top's final DEF of this run
(``make build/accb_top/block.svg``). The result column is the dense strip
east of the drain.

The top's sign-off run (``signoff run signoff/accb_top.toml --record``,
8 jobs, 22.5 minutes) passed 28 checks and failed ``slack`` on one hold
endpoint:

.. code-block:: text

   FAIL  slack   hold/func/FF: -0.001627 ns (at least 0), res_ready to res_data[63]$_DFF_P_/D;
                 1 of 11213 endpoints miss, by 0.001627 ns in all
   SIGNOFF FAIL accb_top (not signed off): 28 passed; failed: slack;
                 not applicable: frozen, antenna, rebuilt, faults, record

The flow's last ECO round had read +0.9 ps at that endpoint on its own
extraction. Its delay-cell pass acts only on endpoints under 0 ps, or
under 12 ps when a partition launches them, so it left the port-launched
``res_ready`` paths alone. The sign-off's other figures are setup +3.2 ps
(SS), port register skew 27.1 ps, clock-pin slew 52.1 ps at typical,
static IR drop 0.70%, 0 DRC and 0 routing violations, mutants 90.0% and
95.0%, and coverage 100% of lines and branches.

3 ECO revision
==============

The ECO bank was rebuilt from the base bank's signed-off database with
each new flop on the free-running clock leaf whose buffer stands nearest
(13.7 to 32.6 um away, leaves 17, 19 and 21 instead of the arbiter's
leaf 23), 4 threads.

==============================  ==================  ==================
Stage                           Setup               Hold
==============================  ==================  ==================
patch, routed, extracted        -77.7 (TNS          +0.7
                                -4,292.4)
round 1, after repair           +5.2                +0.7
round 2                         +5.1                +0.7
final stage                     +5.1                +0.7
==============================  ==================  ==================

Round 1 resized 15 cells (5 up, 10 to a faster threshold flavour) and
split 6 scan enable nets with 12 buffers; round 2 split 4 more with 3
buffers. No clock buffer was resized. ``make eco-check`` passed:

.. code-block:: text

   cells: 51 added, 0 moved, 4 resized, 1 removed
   removed: _35400_
   pins: 535, 0 changed
   clock tree: 2286 nets, 5 new flops as sinks
   scan: 29 chains, longest 390 flops, 11144 flops chained
   PASS

``make eco-check-fault`` failed the check on each of its six broken
copies with the expected message, the unchained flop included, which had
not been seen to fail before.

The ECO top is the base top's database and DEF, streamed again with the
ECO bank's GDS (``make eco-top``), after a check that the ECO bank's
abstract equals the base bank's.

The ECO bank's sign-off run (``make signoff-accb_bank_eco``, 4 jobs, 30
minutes) passed 29 checks, the [frozen] table and the cell goal among
them, and failed ``record`` alone, because ``runs/signoff.csv`` held no
figures of the new configuration yet. It was run again with
``--record`` (section 4). Its figures are setup +5.1 ps (SS), hold +0.7 ps
(FF), port register skew 24.5 ps, clock-pin slew 46.6 ps at typical,
static IR drop 0.93%, 0 DRC and 0 routing violations, mutants 93.3% and
85.0%, coverage 100% of lines and branches, ``bench_fold_wait_max`` 17,
``bench_rows_per_kcycle`` 911, and 51 cells added, 0 moved, 4 resized
and 1 removed (``eco_cells_changed`` 51 against 200).

4 Verdicts
==========

The verdicts of r25, with the partitions' runs of r23 whose databases and
GDS the keys kept, are given below.

============================  ===========================================================
Check                         Result
============================  ===========================================================
``signoff run``, drain        SIGNOFF PASS, 27 checks (r23)
``signoff run``, bank         SIGNOFF PASS, 29 checks (r23)
``signoff run``, top          SIGNOFF FAIL, 28 passed, ``slack`` failed on one hold
                              endpoint (-1.6 ps at FF), listed in ``signoff/pending`` after
                              the run
``signoff run``, ECO bank     SIGNOFF PASS, 29 checks, with ``--record``, which wrote its
                              17 figures to ``runs/signoff.csv``
``signoff run``, ECO top      SIGNOFF OPEN, 28 passed, ``slack`` open on the base top's
                              hold miss (its pending row), ``levels`` passed on the ECO
                              bank's run; with ``--record``
``scan-shift``                pass: top 146 chains (r25), bank 29 and drain 18 (r23)
``fourstate``                 pass (r23)
``check-layout``              pass at every level
``flat-timing``               fail at func SS: setup -7.7 ps at
                              ``u_input.g_lane[3].u_lane.enq_sum[198]``; pass at func FF
                              (hold +3.9 ps) and in shift mode
``eco-check``                 pass; all six fault copies fail it
``eco-own-checks``            scan shift of the ECO bank (29 chains) and the top (146)
                              pass, four-state of the patched RTL passes, the ECO bank's
                              layout targets pass, flat timing fails at func SS by
                              -7.8 ps on the same path
``make handoff``              both revisions collected, 942 MB each, manifests check
CI on a clean clone           11 passed, 0 failed, 1,900 s at 4319c78 (three jobs, beside
                              the sign-off runs)
============================  ===========================================================

The flat timing judges slew and capacitance at every cell pin of the three
levels. The worst slew at a partition pin is 293.5 ps at
``u_bank3/drain_start`` (SS), and no pin is over the 320 ps limit, with
r23's edge buffers in the vertical channel. On r22's databases without
them, 145 pins were over.

5 Misses and their causes
=========================

The sign-off's hold miss ends at a result register, from the
``res_ready`` port. The ECO rounds read +0.9 ps there on their own
extraction, and their delay-cell pass acts only below 0 ps, or below
12 ps on paths that a partition launches, so it left the port-launched
path alone. The flat setup miss runs from ``arr_sum[...]`` through three
HB4xp67 delay cells (123 to 142 ps each at SS) into a lane's port
register. Hold repair after the tree put them there and stopped at
-32.8 ps (RSZ-0064), and its legalization moved cells up to 94 um. The
top's final stage, on the partitions' views, read that path at +4.6 ps.
The top's ECO hook is an input of every top ECO round, so a fix in it
redoes all three rounds and the top's sign-off. Neither miss was
attempted again in this run.

6 Not done or not checked
=========================

* One ``make signoff`` from an empty build folder in a single invocation:
  r23 to r25 continued one build folder at several commits, as the keys
  decided.
* The top's sign-off and flat timing misses of section 5.
* The ECO top's timing rests on the base top's layout and the ECO bank's
  views: setup +3.2 ps and hold -1.6 ps, as the base top's. Its flat
  timing used the ECO bank's netlist and parasitics. The first ECO top
  run, with a [frozen] table whose start was the top's own database, was
  refused by the sign-off command (``frozen.start is the final layout
  itself``), and the table was taken out.
