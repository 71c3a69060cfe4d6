.. ===========================================================================
.. r20_clock_leaves_eco_rounds.rst : leaves by side, ECO budgets, two rounds
.. ===========================================================================

===========================================================
r20: Clock leaves by side, ECO budgets and a second round
===========================================================

The bank was rebuilt from its tree stage and the top from its tree stage
(its floorplan and placement from this landing's scripts, on the bank's
views of an earlier attempt of this run), with the stage scripts of
commits 1a578cc to 8739cae. The drain is r18's. Stages ran at 8 threads
unless noted. Figures are SS setup and FF hold in ps from the flow's own
reports unless a sign-off run is named.

.. image:: pictures/r20_top_final.png

The picture shows the top's final database, laid out as in r19, with
``res_ready`` now entering the east edge at the result column's middle.

1 Bank clock leaves
===================

The r18 bank missed the 60 ps clock-pin slew limit at typical on 21 pins.
The tree builder clusters sinks by distance alone: on the r18 tree, five
leaf buffers of the register tree took registers from two SRAM channel
regions, or from a channel and the strip beside the SRAM row, and their
wires ran round an SRAM. The tree stage now groups each leaf's sinks by
region and gives every group past the largest a copy of the buffer at
its sinks' centre, inside its region (18 leaves, 18 copies).

The first attempt's route showed a second cause: two leaves
(``clkbuf_leaf_5`` and ``clkbuf_leaf_11`` of ``core_clk_regs``) had all
their sinks in one channel but the buffer beside the SRAM row, and their
clock pins read 93 and 116 ps at SS on the routed extraction. A leaf
buffer outside the one region that holds its sinks now moves to their
centre (8 leaves). On the rebuilt route the ECO stage found no register
clock pin over 60 ps at SS, against 25 pins and two leaf buffers sized
to their strongest cell in r18.

2 Stage script faults found
===========================

* The global route and ECO stages counted every block master as a
  partition, so the bank, whose SRAMs are blocks, took the top's branches
  (no hold repair at global route, hold repair keeping 60 ps of setup
  slack). Found before the bank's first attempt reached its ECO stage;
  the level's ``hard_blocks`` now decide. r19's section 6 said that the
  new branches would not act in the bank, which was wrong.
* The ECO stage read the SDC at load time, before the extraction, so its
  port budgets counted from clock arrivals without routed wires. On the
  bank's first-round result the stage read -3.7 ps where the final stage
  read -7.5 ps; with the constraints read again over the extraction it
  read -7.5 ps too. The same offset explains part of r19's top setup miss.
* At the top, setup repair at global route crashed twice with gate
  cloning (signal 11, in the router's pin access during the route update
  and in its dirty net list after legalization, trials at 4 and 6
  threads); without cloning it ran through.

3 Top
=====

3.1 Trials on the r18 bank views
--------------------------------

Before the bank's views were ready the top ran outside the build folder
on the r18 bank views (6 threads). These trials decided the clock feed
bar and the second ECO round's rules:

=====================================  ==========================================
Trial                                  Final extraction, setup at SS
=====================================  ==========================================
second round with buffering            -10.4 ps at ``res_data[108]``, TNS -91.5
second round sizing only               -9.9 ps
feed means within 22.2 ps              -4.4 ps, TNS -12.4 (4 endpoints)
=====================================  ==========================================

Each second round made the worst path worse on the extraction while its
own report read +5.8 ps, through the nets that it touched. ``res_ready``
at the column's middle did not shorten its buffer tree (nine stages
after the pin), so the result registers' clock decided: the ECO hook now
takes a delay buffer out of a feed only while the feed's latest port
register is more than 35 ps after the mean of the port registers.

3.2 Tree and global route
-------------------------

The first tree of this run clustered one clock gate below the drain with
three in the column east of it; that leaf's global route took 291 ps at
FF to the gate below, and hold read -232.2 ps at global route. A leaf
whose sinks' box overlaps a partition is now halved until no group's box
does (4 leaves, 4 copies); global route then reached zero overflow after
35 of fifty rounds and read -40.0 ps setup and -14.7 ps hold (TNS
-1,064.6 ps) before the ECO stage. Detailed route ended at 1 violation
after 19 minutes.

3.3 ECO rounds
--------------

Round 1 read the detailed route's extraction with the constraints read
again over it: +10.9 ps setup and -19.2 ps hold. The hook took three
delay buffers out (``east1`` one, its latest port register 48.8 ps after
the mean; ``east0`` two, 54.1 and 39.2 ps). Hold repair and nine delay
cells followed; 337 cells changed and 586 nets were rerouted. Its router
left one violation, and the second route, with that net's wires removed,
ended at two. Round 2 read round
1's extraction at +6.4 ps setup and +3.1 ps hold, took no buffer out and
added one slew buffer and one delay cell (22 cells changed, 32 nets
rerouted); its router left one violation and the second route ended at
two (against 78 in r19). The
final stage's extraction gave +6.0 ps setup and +5.2 ps hold (TNS 0),
against -5.1 ps setup in r19's::

  Group                                 Slack
  -------------------------------------------
  path delay                             35.3
  core_clk                                6.0
  ring_clk                             4766.2



4 Bank
======

Round 1 of the ECO stage ran before the constraints were read again over
the extraction: it changed 761 cells (433 scan enable buffers, 79 slew
buffers, 217 hold buffers) and left -7.5 ps at
``g_lane[6].u_lane.grant_operand[30]`` on the final extraction. A second
round with the constraints read again saw the same -7.5 ps, but its hold
repair put an HB4xp67 (122.6 ps at SS) on the ``in_row[3]`` input for a
1.6 ps hold miss and left that path at -22.2 ps; that result was not
kept. The second round now mends hold only by HB1xp67 delay cells where
setup has room. Run so, it resized 9 cells (8 Vt swaps), added 7 slew
buffers and one delay cell, and the final extraction read -6.8 ps on the
same input path (``in_sum[222]``, through the hold buffer ``hold4422``,
111.6 ps, and a BUFx2 driving 23 fF), hold +1.2 ps. One run of the second
round stopped at once with a Tcl error ("expected integer but got
count") that the same script did not repeat on the same inputs; the
script file had been rewritten, in its comments only, as that session
started. It was run again unchanged.

5 Sign-off runs
===============

The bank's run, ``signoff run signoff/accb_bank.toml -j 4 --record``,
on the final database of section 4::

  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 3 pins over; worst _44145_/A 0.325 ns (at most 0.32), hold3592/Y 0.3238 ns
        fail slew/func/FF: 10 pins over; worst _39857_/A1 0.3219 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.00648 ns (at least 0), in_sum[222] to g_lane[6].u_lane.grant_operand[30]$_DFF_P_/D;
             1 of 24831 endpoints miss
  FAIL  clocks       10 of 11 items passed
        fail pending/*: nothing fails under the pending row accb_bank:clocks: remove the row

  SIGNOFF FAIL accb_bank (not signed off): 24 passed; failed: slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Hold is met (+1.2 ps). Its figures are in ``runs/signoff.csv``.

The clock-pin slew check now passes at typical (r18: 71.3 ps on 21
pins); its only failed item is the pending row, which is removed. Setup
misses by 6.5 ps on the one path that the ECO stage's second round
believed mended, and slew by 5 ps at SS on 3 pins and 1.9 ps at FF on 10,
where r18 passed. The other checks passed: lock, placement, size,
structure, grid, design, lvs, rtl, equiv, crossings, parasitics, corners, macros, routing, sdc, power, coverage,
bench, ir, gatesim, drc, exceptions, constrained and mutants.

The top's run covered only the timing checks, ``signoff run
signoff/accb_top.toml --only slack,clocks,electrical,parasitics -j 10``
(own ``--out``), since a whole run would not have ended inside this
landing. It is therefore no sign-off::

  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 4 pins over; worst wire990/A 0.4094 ns (at most 0.32), place1525/A 0.3951 ns
  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row accb_top:slack: remove the row
  PASS  clocks       16 of 16 items passed

==========================  ============================  ===================
Figure (top, sign-off)      r20                           r19
==========================  ============================  ===================
setup, func, SS             +5.8 ps (``res_ready`` to     -5.1 ps
                            ``u_result.store_count[2]``)
hold, FF                    +5.2 ps                       +1.5 ps
port register skew, SS      29.7 ps (at most 44.4)        18.6 ps
clock-pin slew, typical     36.6 ps                       38.0 ps
slew                        0.4094 ns on 4 pins           0.3499 ns on 1 pin
routing violations (flow)   2                             78
==========================  ============================  ===================

The setup and hold misses of r19 are gone; ``accb_top:slack`` is removed
from the pending list. Slew is worse: ``wire990/A`` is the r19 pin on the
net across the drain, and ``place1525/A`` lies on the ``res_ready``
buffer tree.

6 Not done
==========

* The drain was not rebuilt: its tree, global route, ECO and fill stages
  were run again outside the build folder under this landing's scripts
  (4 threads, as its r18 build): the tree and ECO databases and the fill
  database were identical byte for byte, the global route log identical
  but for run times. Its build files were touched in stage order.
* The top's floorplan and placement ran on the bank views of this run's
  first attempt; the tree stage onwards on the rebuilt bank's views of
  its first second round, and the second ECO round on the final views.
  The final views' LEF is identical to the earlier ones.
* The bank's second ECO round and the views were run stage by stage
  outside make after the ECO script changed, so the bank's first round
  comes from the ECO script before the constraints were read again; a
  build from an empty folder runs both rounds under the landed script.
* Scan shift and flat timing were not run on the r20 databases, nor the
  top's checks other than the four above (drc, lvs, ir, crossings,
  gatesim, bench, coverage, mutants, levels and the rest).
* The slew misses at both levels and the bank's setup miss remain. The
  ECO stage still times every net that it touches by placement
  estimates; the next step is to keep the routed wires of nets whose
  cells only swap Vt, and to buffer the nets across the drain where they
  leave the vertical channel.
