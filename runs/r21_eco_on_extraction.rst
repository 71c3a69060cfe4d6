.. ===========================================================================
.. r21_eco_on_extraction.rst : ECO sizing on the extraction, fill stage fault
.. ===========================================================================

=====================================================
r21: ECO sizing on the extraction, and the fill fault
=====================================================

The bank and the drain were rebuilt by ``make`` from their ECO stage with
the stage scripts of commits 225883e to 84429e0; the top ran its two ECO
rounds, fill, final stage and GDS on the r20 detailed route with the new
partition views. Stages ran at 8 threads (the drain at 4, as in r18).
Figures are SS setup and FF hold in ps from the flow's own reports unless
a sign-off run is named.

.. image:: pictures/r21_bank_final.png

The picture shows the bank's final database of this run, laid out as in
r20.

1 What the ECO stage got wrong
==============================

r20 left the bank 6.5 ps under setup on the input path ``in_sum[222]`` to
``g_lane[6].u_lane.grant_operand[30]``, which the second ECO round had
timed at +5.3 ps. Three causes were found in this run:

* Every net of a resized cell is timed on its placement estimate until the
  next extraction. On the bank's r20 first round, the extraction held 1.19
  times the estimated wire capacitance in sum on 1,433 sampled nets of 2 to
  12 pins (median 1.10, 1.23 to 1.31 for nets over 5 fF). On the failing
  path, ``input2217``'s net read 12.3 fF estimated and 22.0 fF extracted,
  which moved its slack from -7.2 ps to +22.9 ps in a probe.
* A cell that repair only moved to another threshold voltage counted as
  changed, so its nets were rerouted and timed on estimates too, although
  the kit's three flavours of a cell differ only in their implant layer.
* The fill stage took the first ECO round's database at the bank. Its make
  rule set ``ECO_LAST`` in front of ``run_openroad``, whose first command
  is ``mkdir``, so the variable never reached the stage, which fell back to
  ``5_3_eco``. The first build of this run showed it: the final stage read
  -8.8 ps setup and -3.2 ps hold, where the second round's database, on
  the same parasitics, reads +12.8 ps on the same path. r20's bank figures
  came from a fill run by hand with the variable set, so they are not
  affected.

2 Changes
=========

ECO stage (``flow/lib/eco.tcl``):

* The second round sizes in up to three passes and reads the extraction
  again after each, so each pass starts from routed wires. Sizing keeps
  every net's pins, so the extraction still fits.
* A cell's state is its footprint (master without the Vt suffix),
  location and orientation: a Vt swap keeps its nets' wires.
* Touched nets are estimated with 1.2 times the kit's wire capacitance.
* Slew is held to 300 ps on the extraction (the limit is 320 ps). Sizing
  finds the fast variants (BUFx12, BUFx12f, BUFx16f, BUFx24), reads the
  extraction again after each round, and judges only nets whose pins
  repair has not changed. A net still over the target afterwards gets its
  delay-cell driver moved to its loads, or a buffer halfway to its one
  load or at the centre of its farther loads.
* The top's hook calls the stage's ``time_on_extraction`` after a
  rebalance instead of repeating its lines.

Fill (``mk/final.mk``, ``flow/lib/fill.tcl``): ``ECO_LAST`` is exported
for the whole recipe, and the stage stops when it is missing.

3 Bank
======

The bank's tree stage, run again at 8 threads under the landed script
outside the build folder, came out identical byte for byte with r20's
``4_1_cts.odb``; r20 had run its later stages (repair, global route,
detailed route, extraction) under the scripts that are landed. Those
files, and the drain's (identical under these scripts in r20), were
touched in stage order, so that ``make`` started both levels at their
ECO stage.

3.1 First attempt (225883e)
---------------------------

With slew judged on every net, round 1 found 51 drivers over 300 ps,
most of them on nets that ``repair_design`` had just split and which
were timed on their estimates, and sized up 47. The changed cells alone
could not be legalized (two hold buffers, DPL-0036), so every cell was
legalized. The router then stood at 362 violations from its 20th round to
its 64th, and a second route with the wires of the 293 nets named removed
ended at 362 again (99 shorts, 93 end-of-line keep-outs, 79 spacing, 49
cut spacing; on M2 149, M3 115, V5 40). A trial that gave those nets new
global routes first rose to 5,352 violations in its second round and was
stopped. The cause was not isolated; the second attempt, with slew judged
only on extracted nets, routed clean. The first attempt's round 2 was
stopped.

3.2 Second attempt (fccae9f)
----------------------------

=================================  ==============================  ==============================
Step                               Round 1 (on the route)          Round 2 (on round 1)
=================================  ==============================  ==============================
start, extraction                  -24.8 setup, -9.4 hold          -8.8 setup, -3.2 hold
scan enable buffers                433 on 82 nets                  29 on 8 nets
``repair_design`` buffers          95 on 76 nets                   11 on 9 nets
slew sizing (rounds)               2, 1, 1 of 3, 2, 2 drivers      1, 0 of 1, 1
setup repair                       16 resized (14 Vt)              passes: -10.7, +3.1, +5.4 ps
                                                                   on the extraction
slew relief                        1 delay cell moved              1 buffer
hold                               35 hold buffers                 1 delay cell
legalization                       all cells (DPL-0036)            changed cells alone
cells changed, nets rerouted       756, 1,151 (417 wires)          47, 74 (32 wires)
detailed route                     7,915 to 0 in 20.4 min          0 in 17.8 min
stage's own report                 +5.0 setup, +6.0 hold           +5.4 setup, +0.5 hold
=================================  ==============================  ==============================

The second round's first pass read -10.7 ps on the extraction where its
own estimates had read it mended; the next two passes, on the extraction,
ended at +5.4 ps. The final stage's extraction, after the fill fault was
mended: **+6.1 ps setup, +0.7 hold**, no slew over 0.32 ns (r20: -6.8 ps
and 0.325 ns).

3.3 Sign-off run
----------------

``signoff run signoff/accb_bank.toml -j 4 --record`` on the final
database, with the rows ``accb_bank:slack`` and ``accb_bank:electrical``
taken off the pending list first (an earlier start of the same run, with
the rows still listed, failed both checks on "nothing fails under the
pending row" and was stopped)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  ...
  SIGNOFF PASS accb_bank: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

==========================  ============================  ===================
Figure (bank, sign-off)     r21                           r20
==========================  ============================  ===================
setup, func, SS             +6.2 ps                       -6.5 ps
hold, FF                    +0.7 ps                       +1.2 ps
slew                        met                           0.325 ns on 3 pins
clock-pin slew, typical     46.6 ps                       met
port register skew          24.5 ps                       not in its record
static IR drop              0.93% (at most 1%)            0.82% (r18)
lines, branches             100%, 100%                    100%, 100%
mutants, control mutants    90%, 85%                      passed
==========================  ============================  ===================

Hold at FF is met by 0.7 ps, the thinnest margin of any level; the
figures are in ``runs/signoff.csv``.

4 Drain
=======

The drain's ECO stage ran again under the new script (212 cells changed,
268 nets touched, 56 wires removed, routed to 0 violations); its final
stage reads +6.7 ps setup and +3.9 ps hold, as in r16. Its sign-off run
on the fccae9f build gave SIGNOFF PASS with 26 checks passed (setup
+6.8 ps, hold +3.9 ps). After the fill fix the drain's fill, final stage,
views and GDS ran again: the final database, netlist, GDS and the four
views came out identical byte for byte, and the SPEF files differ only
in their date line.

5 Top
=====

.. image:: pictures/r21_top_final.png

The top's floorplan, placement, tree, global and detailed route are
r20's (stage scripts of 8739cae, on the bank views of r20). Its two ECO
rounds, fill, final stage and GDS ran by hand at 8 threads on that route
with this run's partition views and the scripts of 84429e0, outside
``make``, since ``make`` would have rebuilt the top from its floorplan on
the new views, which did not fit in this landing.

=================================  ==============================  ==============================
Step                               Round 1 (on the route)          Round 2 (on round 1)
=================================  ==============================  ==============================
start, extraction                  +10.9 setup, -19.2 hold         +6.2 setup, -0.9 hold
clock feed rebalance               3 delay buffers out             none
scan enable buffers                115 on 25 nets                  20 on 8 nets
``repair_design`` buffers          17 on 18 nets                   2 on 7 nets
slew sizing (rounds)               56, 54, 54 of 59, 57, 57        5, 5, 0 of 7, 7, 7
setup repair                       none needed                     one pass, +6.2 ps
slew relief                        55 buffers (195 nets over       5 buffers (149 nets over)
                                   300 ps)
hold                               158 hold buffers, 6 delay       1 delay cell
                                   cells
cells changed, nets rerouted       448, 754 (362 wires)            33, 49 (21 wires)
detailed route                     1, then 2 after the second      1, then 2 after the second
                                   route                           route (13.9 min)
stage's own report                 +6.2 setup, +6.0 hold           +6.2 setup, +4.0 hold
=================================  ==============================  ==============================

Final stage: +6.0 ps setup, +4.6 ps hold (r20: +6.0 and +5.2), one pin
over 0.32 ns: ``wire998/A`` at 0.3735 ns. Of the nets over 300 ps that
round 2 found, most are driven by a partition's output pin
(``drain_resume``, ``bank_data``, ``bank_rem`` into the partitions, up
to 528 ps at the pin), which the relief step leaves alone; sign-off's
slew check does not list partition pins. ``wire998``'s input net crosses
the drain: round 2 put a relief buffer at the midpoint of its driver and
its load, which lay inside the drain, and the legalizer moved it to the
drain's west edge, so the wire across the drain stayed (0.410 ns before
round 2, 0.3735 ns after).

6 Flat timing and scan shift
============================

``make flat-timing`` on the r21 final netlists and SPEF files of all
levels, one session per mode and corner:

==============  ====================================================
Session         Result
==============  ====================================================
func, SS        PASS, setup +4.6 ps at ``u_result.store_count[2]``
                (r19: -16.8 ps)
func, FF        FAIL, hold -5.0 ps from ``u_drain/out_data[113]`` to
                ``u_result.g_entry[4].entry_data[113]``
shift, SS       PASS
shift, FF       FAIL, the same hold path, -5.0 ps
==============  ====================================================

The failing path is three cells long inside the drain (its output
register, an inverter and its port buffer, 54.6 ps) and the top's
result register is clocked 58.3 ps later than the drain's register. The
top's ECO stage timed the same endpoints on the drain's FF view at +4.6
ps or better; the view carries no OCV derate on the drain's own clock
and data paths. The ECO stage keeps 12 ps of hold at partition inputs
(r20) but not at top registers launched from a partition; other
endpoints of the same bus read -3.0 to -3.2 ps.

``make scan-shift`` on the same netlists: SCAN SHIFT PASS on the bank
(29 chains, 359 to 385 flops), the drain (18 chains, 311 to 316) and the
top with four banks and the drain (146 chains, 170 to 385 flops).

``make check-layout`` on the final databases passes at every level: bank
utilization 52.3% placed (58.2% final), SLVT 0.1% of 43,029 cells; drain
58.6% placed (64.3% final), SLVT 2.3% of 33,791 cells; top SLVT 0.2% of
17,344 cells, aspect 1.600, keep-out 49.356 x 200.025 um, five channels,
the widest 10.152 um.

7 Top sign-off run
==================

``signoff run signoff/accb_top.toml -j 6 --record`` on the final
database of section 5, with the rows ``accb_top:levels`` taken off and
``accb_top:electrical`` narrowed to ``wire998/A`` first::

  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst wire998/A 0.3735 ns (at most 0.32) [open: ...]
  PASS  slack        36 of 36 items passed
  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M2: 1 ...: net1610 and obstruction ... at 199.038 233.235 um
  PASS  drc          3 of 3 items passed
  PASS  levels       2 of 2 items passed

  SIGNOFF FAIL accb_top (not signed off): 27 passed; failed: routing;
  open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ============================  ===================
Figure (top, sign-off)      r21                           r20 (timing checks)
==========================  ============================  ===================
setup, func, SS             +8.7 ps                       +5.8 ps
hold, FF                    +4.6 ps                       +5.2 ps
port register skew          29.1 ps (at most 44.4)        29.7 ps
clock-pin slew, typical     36.7 ps                       36.6 ps
slew                        0.3735 ns on 1 pin            0.4094 ns on 4 pins
routing violations          1 (M2 spacing)                2 (flow)
static IR drop              1.10% (at most 2%)            0.64% (r19)
mutants, control mutants    90%, 95%                      passed (r19)
==========================  ============================  ===================

The routing miss is the one violation that the ECO stage's router left
after its second route, on ``net1610`` beside a partition's edge; it is
listed in ``signoff/pending`` after this run as ``accb_top:routing``. The
other checks passed: lock, size, structure, design, equiv, parasitics,
placement, corners, crossings, grid, clocks, exceptions, constrained,
sdc, lvs, rtl, bench, macros, power, coverage, ir, gatesim, mutants,
drc, levels and goals.

8 Not done
==========

* The top was not rebuilt from its floorplan on the r21 views (section 5).
* The flat-timing hold miss (section 6), the top's slew pin and the nets
  from partition to partition over 300 ps (section 5), and the top's
  routing violation remain.
* The cause of the first bank attempt's 362 routing violations was not
  isolated (section 3.1).
* Review leftovers of r20 still stand: ``split_apart`` repeats
  ``split_pins``'s halving and the two leaf splits repeat their walk in
  ``flow/lib/cts.tcl``, and ``flow/lib/extract.tcl`` and
  ``flow/lib/eco.tcl`` keep their own stage tables. The repetition in the
  top's ECO hook is gone (``time_on_extraction``).
* Read back after landing (``flow/lib/eco.tcl``, ``flow/lib/fill.tcl``,
  ``mk/final.mk``), left as they are because any edit of the ECO script
  reruns every level's ECO stage under ``make``:

  * ``changed_net`` repeats the pin comparison of the touched-net loop
    (``![dict exists $pins_before $name] || ... ne [net_pins $net]``);
    one proc could serve both.
  * Its comment says a split net keeps its placement estimate. That holds
    only until the first sizing round: ``read_extraction`` then gives a
    net that ``repair_design`` split the whole of its old routed wire
    (STA-1651 warnings name the pins no longer on it), so the later setup
    repair in round 1 times such nets pessimistically. The slew finder
    skips them either way.
