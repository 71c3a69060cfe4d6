.. ===========================================================================
.. r26_release.rst : both revisions from an empty build folder, release 1.0
.. ===========================================================================

=======================================================================
r26: both revisions from an empty build folder, with the top signed off
=======================================================================

r26 builds both revisions from a clean clone and an empty build folder,
with the ECO stage's delay-cell trim and hold floor at the top
(specification, section 5, the ECO stage), and signs off every level.
Threads are pinned per level as in r23: 8 for the bank and the top, 4 for
the drain and the ECO bank. Figures are SS setup and FF hold in ps from
the flow's own reports unless a sign-off run is named.

1 Course of the run
===================

``make -k -j4 signoff`` was started at 21:11 on a clean clone of commit
f203e46 with an empty build folder. The base revision ran to the end in
that one invocation: both partitions and the top to GDS, the views, the
three sign-off runs and the own checks. The ECO revision did not: the
first step of its chain, the patch finder, stopped at 21:13 because the
rule's list of the kit's Liberty files had been read when make started,
while the build folder was still empty, and ``make -k`` left the rest of
the ECO chain out. The rule now expands the list when its recipe runs
(0cb1f16). The ECO revision was then built in the same folder by two more
invocations at that commit and after, as the table gives.

The checkout moved three times while the first invocation ran. No move
touched a file that a flow stage reads, so no stage key changed
(section 6):

=========  ========  ==============================================================
Time       Commit    What changed and what ran
=========  ========  ==============================================================
21:11      f203e46   clean clone, empty build folder, ``make -k -j4 signoff``
                     (base revision to the end; ECO patch step failed at 21:13)
22:39      a3aaa15   ``signoff/pending``: the top's and the ECO top's hold rows
                     removed, while the drain's sign-off run ran (the drain has
                     no row)
23:10      0cb1f16   ``mk/eco.mk``: the ECO patch rule's Liberty list; second
                     invocation ``make -k -j2 signoff-accb_bank_eco eco-check``
                     with ``-o`` on the base bank's final files, once the
                     first invocation had finished them
23:17      ad4ce2f   ``runs/signoff.csv``: the top's and the ECO top's figures
                     recorded from the trial of section 2, before the top's
                     sign-off run started
01:36      ad4ce2f   third invocation ``make -k -j3 eco-top eco-own-checks
                     signoff-accb_top_eco``, with ``-o`` on the drain's and the
                     ECO bank's sign-off targets, which had passed
=========  ========  ==============================================================

2 Trial of the ECO stage's change on the r25 build folder
=========================================================

The r25 top missed sign-off by 1.6 ps of hold at FF (``res_ready`` into
``res_data[63]``), and flat timing missed setup by 7.7 ps at SS on an
array input path through three HB4xp67 delay cells. Flat timing at FF
found +83.2 ps of hold on that path, so the cells were no longer needed:
the tree stage's hold repair had put them there on a clock that placement
estimates gave. On the r25 top's route, 2,920 delay cells stood on paths
with less than 30 ps of setup slack, on which setup was -49.9 ps (TNS
-5,680.4 ps).

Two changes were made to the ECO stage at a level with partitions
(e6881ff, f203e46). The first round takes out each delay cell on a path
with less than 40 ps of setup slack where the worst hold slack through it,
less its own delay at FF, still leaves 20 ps, and joins its loads to its
input net. ``remove_buffers`` stopped there on the incremental global
route (GRT-0703), so the cells are taken out in the database, as the
top's clock rebalance does. Every round keeps 4 ps of hold at each
endpoint of the top. The partitions' rounds are unchanged.

The top's three ECO rounds, fill and final stage were run on the r25
build folder in a scratch folder at 4 threads, from the r25 route:

=============================  ======================  ===========
Step                           Setup                   Hold
=============================  ======================  ===========
round 1, start                 -49.9 (TNS -5,680.4)    -44.5
after the clock rebalance      -14.4                   -29.7
(7 delay buffers) and the
trim (944 of 2,992 cells)
round 1, end                   +5.1                    +4.1
round 2, end                   +13.6                   +5.3
round 3, end                   +13.5                   +5.3
=============================  ======================  ===========

``signoff run --only slack,clocks,electrical`` on the result passed every
slack item, setup +9.9 ps at SS (``exp_valid`` into ``exp_ready_reg``)
and hold +5.3 ps at FF, and failed only on the pending row under which
nothing failed any more, which was then removed. Flat timing passed in
both modes at both corners. ``--only placement,routing,power,record``
failed ``record`` on the cell area, 2,996.7 um2 against the recorded
3,091.7 um2 (2% allowed), since the trim took 944 cells out; the top's
and the ECO top's placement, routing, power and slack figures were
recorded from this trial with ``--record``.

The from-empty top of section 3 came out the same: its final DEF and
netlist are byte-identical to the trial's, though the trial ran at 4
threads and the build at 8.

3 Stage times
=============

Wall times from the stage keys' and outputs' file times, on 15 cores,
with up to three flow jobs and sign-off runs of this build side by side,
and beside them the trial of section 2 until 23:16, a CI run until 21:34
and another from about 01:00 to 01:27.

=========================  ==============  ==============  ==============  ==============
Stages                     Bank            Drain           Top             ECO bank
=========================  ==============  ==============  ==============  ==============
Synthesis to floorplan     4 min           4 min           1 min
Placement                  13 min          6 min           3 min
Tree, repair, global       9 min           13 min          14 min
route
Detailed route             38 min          37 min          17 min          33 min, with
                                                                           the patch
ECO rounds                 50 min (2)      21 min (1)      41 min (3)      68 min (2)
Fill, final, GDS, views    3 min           2 min           2 min           3 min
Span                       21:12 to 23:10  21:12 to 22:36  23:10 to 00:28  23:10 to 00:56
=========================  ==============  ==============  ==============  ==============

The partitions' databases, GDS and views are byte-identical to r23's
from the synthesis to the final stage, except the drain's global route
database, whose bytes
differ as in r24 while its detailed route and everything after it are
identical. The top's route is byte-identical to r25's.

4 Verdicts
==========

============================  ===========================================================
Check                         Result
============================  ===========================================================
``signoff run``, drain        SIGNOFF PASS, 27 passed
``signoff run``, bank         SIGNOFF PASS, 28 passed
``signoff run``, top          SIGNOFF PASS, 29 passed, ``record`` on the trial's figures
                              among them
``signoff run``, ECO bank     SIGNOFF PASS, 29 passed (second invocation), the [frozen]
                              table and ``eco_cells_changed`` 51 <= 200 among them
``signoff run``, ECO top      SIGNOFF PASS, 29 passed (third invocation), ``levels`` on
                              the ECO bank's and the drain's runs; setup +9.9 ps, hold
                              +5.3 ps, mutants 96.7% and 95.0%
``scan-shift``                pass: bank 29 chains, drain 18, top 146 with the
                              partitions'
``fourstate``                 pass
``check-layout``              pass at every level: bank 52.3% placed (58.2% final),
                              drain 58.6% (64.3%), top SLVT 0.3%, keep-out 10.0%,
                              widest channel 10.152 um, aspect 1.600
``flat-timing``               pass in both modes at SS and FF: setup +0.2 ps at SS
                              (``exp_valid`` into ``exp_ready_reg``), hold +3.9 ps at
                              FF; worst slew at a partition pin 293.8 ps, 0 pins over
                              320 ps
``eco-check``                 pass: 51 added, 0 moved, 4 resized, 1 removed (``_35400_``),
                              535 pins unchanged, 5 new flops as clock sinks, 29 chains
                              of at most 390 flops (second invocation)
``eco-own-checks``            pass (third invocation): scan shift of the ECO bank (29
                              chains) and the top (146), four-state simulation of the
                              patched RTL, the ECO bank's layout targets, flat timing in
                              both modes at SS and FF (setup +0.7 ps at SS, hold
                              +3.9 ps at FF)
============================  ===========================================================

The sign-off figures of the base levels are given below (worst over
modes; setup at SS, hold at FF).

==========================  ============  ============  ============
Figure                      Bank          Drain         Top
==========================  ============  ============  ============
Setup, SS (ps)              +6.0          +6.7          +9.9
Hold, FF (ps)               +0.7          +3.9          +5.3
Port register skew (ps)     24.5          14.5          27.8
Clock-pin slew, TT (ps)     46.6          48.7          52.1
Static IR drop              0.93%         0.31%         0.70%
Power (mW)                  88.6          3.56          370.9
DRC, routing violations     0, 0          0, 0          0, 0
Mutants, all and control    90.0%, 85.0%  93.3%, 95.0%  90.0%, 95.0%
Lines, branches covered     100%, 100%    100%, 100%    100%, 100%
==========================  ============  ============  ============

The top's power includes four banks and the drain at the power of their
own runs (357.8 mW). The ECO bank's sign-off gives setup +5.1 ps, hold
+0.7 ps, port register skew 24.5 ps, clock-pin slew 46.6 ps, IR drop
0.93%, mutants 93.3% and 85.0%, lines and branches 100%,
``bench_fold_wait_max`` 17 and ``bench_rows_per_kcycle`` 911. Its
database is byte-identical to r25's ECO bank.

.. image:: pictures/r26_top_floorplan.svg

The top's final DEF of r26, drawn by ``scripts/block_picture.py``.


Report lines, as the runs printed them (sign-off verdicts, then the flat
timing's worst lines at func SS and FF of the base revision):

.. code-block:: text

   SIGNOFF PASS accb_drain: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS accb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS accb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS accb_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS accb_top_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   worst setup slack 0.2 ps at exp_ready_reg$_DFF_P_/D
   worst hold slack 3.9 ps at u_drain/u_queue.entry[383]$_DFF_P_/SI
   worst partition pin slew 293.8 ps at u_bank2/scan_in[25]

``lock`` was not applicable in these runs, because the clone that ran
them had no copy of the locked limits beside it; CI's sign-off runs on a
clean clone compare the lock.

5 The thin flat setup margin
============================

Flat timing passes setup at SS by 0.2 ps, at ``exp_ready_reg`` from the
``exp_valid`` port, where the top's sign-off run reads +9.9 ps. The port
budgets count from the register whose clock arrival is nearest the mean
(``at_mean_arrival``). Across the three levels that mean takes in the
partitions' registers, which are clocked later, and the reference moved
10.8 ps later at SS on the r25 databases (589.6 ps against 578.8 ps), so
every input path of the top reads about that much worse flat. The ECO
stage keeps 5 ps of setup margin on the top's own reference, not on the
flat one.

6 Stage keys at the end of the run
==================================

At the end of the run, at commit ad4ce2f, ``make -j4 views eco-views
eco-top`` with the GDS of the bank, the drain, the top and the ECO bank
as targets ran the key scripts alone, in 5 s, and no key changed. Every
stage in the folder therefore stands on the content of that commit, and
the commits after it change no stage's input.

7 Not done or not checked
=========================

* The ECO revision was not built in the same invocation as the base, for
  the rule fault of section 1; its chain ran in two more invocations in
  the same folder.
* The checkout moved three times during the first invocation (section 1);
  none of the moves touched a stage's input.
* ``make handoff`` ran after the run, at ad4ce2f, in 5 s: 939 MB for
  the base revision and 940 MB for the ECO revision, and both manifests
  check (``sha256sum -c``). Its contents were not read beyond that.
* The refactors listed in the README's open items were left, since each
  would change the keys of signed-off stages.
