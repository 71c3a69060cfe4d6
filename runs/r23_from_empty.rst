.. ===========================================================================
.. r23_from_empty.rst : base revision built from an empty build folder
.. ===========================================================================

=====================================================
r23: the base revision from an empty build folder
=====================================================

The base revision was built by ``make`` on a clean clone with an empty
build folder, with every stage keyed on the content of its inputs
(``scripts/stage_key.sh``). Threads are pinned per level: 8 for the bank
and the top, 4 for the drain, so that the bank and the drain run side by
side. Figures are SS setup and FF hold in ps from the flow's own reports
unless a sign-off run is named.

1 Course of the run
===================

The run was started at commit 3024180 and continued in the same build
folder at later commits, each time with ``make`` and the stage keys
deciding what to redo. The table below gives each invocation.

=========  ========  ===========================================  ==========================================
Start      Commit    Targets                                      Outcome
=========  ========  ===========================================  ==========================================
09:09      3024180   both partitions to the route's extraction,   drain routed; the bank's detailed route
                     the top's synthesis                          was killed by the kernel's out-of-memory
                                                                  killer at 11:12 (18.5 GB), while other
                                                                  jobs of the machine held the rest
11:19      06aa5c8   the bank's route, the drain to its views     bank routed (0 violations), drain to GDS
                     and GDS                                      and views
12:16      ebabbc0   ``make -k -j4 signoff``                      see section 3
=========  ========  ===========================================  ==========================================

Between the invocations the ECO stage's rules (5d6f447), the top's
buffering of nets between partitions in the resize stage (e60b02d) and
the own checks changed. The keys redid exactly the stages whose inputs
had changed:

* The resize stage of both partitions was redone, since the script
  gained the top's hook. Its output was identical, so the detailed
  placement and every stage after it were kept.
* The drain's extraction of its route was redone, since the extraction
  script now takes its input from make. SPEF files carry the date of
  their writing, so the drain's first ECO round, which had not yet run,
  ran on the new file.
* The top's stages, which had not run beyond synthesis, take the final
  partitions' views as inputs.

In the last invocation the drain's final stage ran again although its key
had not changed. Its DEF came out identical (the GDS stage's key did not
change), and its timing views were written again from the new SPEF
files. The cause was not found: the same targets on a copy of the drain's
folder, made later, rebuilt nothing.

2 Stage keys
============

Both directions were shown on a copy of the drain's folder up to
detailed placement, with a fresh clone of commit 5d6f447 (every source
file newer than every database).

* The untouched tree rebuilt nothing: ``make build/accb_drain/3_place.odb``
  ran only the key scripts, in 1.0 s.
* With ``repair_timing -repair_tns 100`` changed to 50 in
  ``flow/lib/resize.tcl``, the resize stage and the detailed placement were
  redone (2 min 47 s), and no stage before them.
* With the line reverted, both were redone again and gave databases
  identical to the first ones (same SHA-256), and a further ``make`` rebuilt
  nothing.

.. image:: pictures/r23_bank_final.png

The picture shows the bank's final database of this run: the eight SRAMs
in one row along the north edge and the route strip along the east edge.

3 Verdicts
===========

The verdicts of the last invocation are given below, as far as it had
come when this record was written. Own checks that read every level wait
for the top's final database.

============================  ===========================================================
Check                         Result
============================  ===========================================================
``signoff run``, drain        SIGNOFF PASS, 27 checks passed (lock, frozen, macros,
                              antenna, rebuilt, levels and faults not applicable)
``signoff run``, bank         SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt,
                              levels and faults not applicable)
``signoff run``, top          not reached: the top was in its first ECO round at
                              14:20 (section 4)
``fourstate``                 FOURSTATE PASS
``scan-shift``, drain         SCAN SHIFT PASS, 18 chains
``scan-shift``, bank          SCAN SHIFT PASS, 29 chains
``scan-shift``, top           waits for the top
``check-layout``              waits for the top; the script alone passes on the bank's
                              and the drain's final databases
``flat-timing``               waits for the top
============================  ===========================================================

The four-state simulation had not compiled since the top's chains went
from ten to twelve (146 chain ports against the bench's 144); the bench
was mended in 55bf435 before this invocation.

4 Figures
=========

The stage times below are wall times from the stages' logs. The machine
ran other jobs beside the flow for most of the run, and the bank's global
placement took 50 minutes against 6 in r22.

=========================  ==============  ==============  ==============
Stages                     Bank            Drain           Top
=========================  ==============  ==============  ==============
Synthesis to floorplan     2 min           2 min           1 min
Placement                  52 min          11 min          5 min
Tree, repair, global       20 min          37 min
route
Detailed route             56 min (again)  73 min
ECO rounds                 67 min (2)      36 min (1)
Fill, final, GDS, views    3 min           3 min
=========================  ==============  ==============  ==============

The partitions' ECO rounds gave the figures below (flow's own reports,
worst over the round's corners, in ps).

===================  ===============  ===============  ==========================
Round                Before           After            Notes
===================  ===============  ===============  ==========================
Drain, 1             -6.4 / +3.6      +6.5 / +3.6      1 net over the slew limit
                                                       on the extraction, left to
                                                       ``repair_design``
Bank, 1              -24.8 / -9.4     +5.0 / +6.0      32 nets over the limit, left
                                                       to ``repair_design``; 95
                                                       buffers in 76 nets, 35 hold
                                                       buffers
Bank, 2              -8.8 / -3.2      +5.4 / +0.5      2 nets kept off
                                                       ``repair_design``; sizing
                                                       passes -10.7, +3.1, +5.4;
                                                       route ends with 0
                                                       violations
===================  ===============  ===============  ==========================

The bank's sign-off run gives setup +6.0 ps (r22: +6.2 ps), hold +0.7 ps,
port register skew 24.5 ps, clock-pin slew 46.6 ps at typical, static IR
drop 0.93%, 0 DRC and 0 routing violations, mutants 90.0% and 85.0%, and
coverage 100% of lines and branches. The drain's figures are those of r16
to r22: setup +6.7 ps (func,
SS), hold +3.9 ps (FF), port register skew 14.5 ps, clock-pin slew
48.7 ps at typical, static IR drop 0.31%, 0 DRC violations, mutants 93.3%
and 95.0%, coverage 100% of lines and branches.

The layout check's utilization and density of the partitions, placed
against final, and the cells added after placement are given below in
points of utilization.

=====================  ===============  ===============
Figure                 Bank             Drain
=====================  ===============  ===============
Utilization            52.3 -> 58.2%    58.6 -> 64.3%
Density (free core)    45.0 -> 51.8%    58.6 -> 64.3%
Clock gate copies      1,702, 2.93      640, 2.46
Hold buffers           2,221, 1.34      1,514, 2.04
Repair buffers         999, 1.10        309, 0.70
Clock buffers          415, 0.51        149, 0.41
Resized cells          298, 0.05        790, 0.11
=====================  ===============  ===============

The clock gate copies, not the hold buffers, are most of the difference.
Of the bank's hold buffers (counted on r22's final bank, which has the
same count), 77% serve scan links, 12% register-to-SRAM inputs, 10% inputs
launched from the bank's ports and under 1% functional register-to-register
paths. Skew between gated groups is small (median 3.5 ps, 90th percentile
8 ps): a scan link's bare clock-to-output of about 28 ps at FF falls short
of the 8 ps hold uncertainty, the scan input's hold time and the derate on
the unshared part of the clock path. The 20 ps minimum input budget
accounts for only a tenth of them.

The top reached its detailed route with 0 violations at 14:10, with 209
edge buffers on 195 nets. At global route its setup was -442.3 ps (r22:
-53.8 ps), at the output ``res_data[39]``: the register stands at
y = 19.2 um, 58 um south of its pin (r22: 31.1 um), and the INVx1 behind
it drives 76.1 fF with a slew of 995 ps on the global route's estimate.
The result registers ``res_data[107]`` to ``res_data[118]`` missed by up
to 145.2 ps at their inputs. The first ECO round started from -458.0 ps
setup and -55.4 ps hold on the route's extraction. The cause had not been
examined when this record was written.

5 ECO revision's layout on the r23 bank
=======================================

``make eco-bank eco-check`` (commit 09c9465, 4 threads) took r23's signed-off
bank to the ECO revision's bank in a separate clone, in 53 minutes. The
patch found by function against the patched synthesis changes 8 pins and
adds the counter and the new ``in_ready`` input. The own check's lines
are below.

.. code-block:: text

   cells: 34 added, 0 moved, 0 resized, 1 removed
   removed: _35400_
   pins: 535, 0 changed
   clock tree: 2286 nets, 5 new flops as sinks
   scan: 29 chains, longest 390 flops, 11144 flops chained
   PASS

The incremental route ended with 0 violations. The final stage reads
-77.1 ps of setup (TNS -5,154.9 ps) and -2.1 ps of hold, against +6.1 ps
and +0.7 ps on the base bank's final stage, and warns that its SPEF names
nets of the new flops (``u_arbiter.merge_losses[3]$_DFF_P_``) that the
timer does not find. The paths behind the miss were not read. The stage
has no repair round after its route.

6 Not done or not checked
=========================

* The top's build after its first ECO round, its sign-off run, flat
  timing, the top's scan shift and the layout checks of the whole block.
* The cause of the top's setup miss at global route (section 4).
* The drain's final stage ran again in the last invocation with an
  unchanged key (section 1).
* The lock comparison of the drain's sign-off run had nothing to compare
  in the clone, and was not applicable there. The bank's run compared it
  and passed.
* The ECO bank's setup and hold misses, and its sign-off.
* The stage times are inflated by other jobs on the machine, and the
  bank's first detailed route was lost to the out-of-memory killer.
