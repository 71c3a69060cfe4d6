.. ===========================================================================
.. r19_top_full_pass.rst : the top's first detailed route, GDS and sign-off
.. ===========================================================================

==========================================================
r19: The top to GDS and its first complete sign-off run
==========================================================

The top was taken from its placed database (r18, commit 3006b72) through
the tree, repair, global route, detailed route, ECO, fill, final database
and GDS, and the sign-off command ran on it in both modes. The partitions
are those of r18 (bank: sign-off open on clock-pin slew; drain: SIGNOFF
PASS). Stages ran one by one at 8 threads with the stage scripts of this
landing. Figures are SS setup and FF hold in ps from the flow's own
reports unless a sign-off run is named.

.. image:: pictures/r19_top_final.png

The picture shows the top's final database: the four banks on the west
with their route strips, the vertical channel east of them, the keep-out
in the north-east corner and the drain below it, the top's own logic in
the staging strip on the west edge, in the vertical channel, in the
4 um column east of the drain and below the drain.

1 Clock plan
============

1.1 Feeds on one side of the drain
----------------------------------

On r18's global route parasitics the top failed hold by up to 133.8 ps on
841 endpoints. A trial global route of the committed flow
(``TIMING=1 scripts/grt_trial.tcl``) and the tree stage's database gave
the cause: the ``east1`` feed held the sequencer and exponent registers
in the vertical channel (x = 190 to 200 um) and the result entries in the
column east of the drain (x = 244 to 248 um). The tree builder's buffers
for both stood at x = 246.7 um, east of the drain, so the channel's
registers were clocked through wires round the drain (last net 171 ps of
slew). The builder's obstruction handling moved them there: with
``-no_obstruction_aware`` the same feed's buffers stand beside their
registers (``clkbuf_1_0__f_core_clk_vertical1_leaf_out_regs`` at x = 190.4
um against 246.7 um before). The clock plan now gives the vertical channel
and the gap between the drain and the keep-out feeds of their own
(``vertical0`` to ``vertical3``), apart from the east feeds beside and
below the drain, and builds the register trees without the builder's
obstruction handling.

With that alone a trial global route gave hold at -56.2 ps on the drain's
outputs into the result entries: all feeds but the west ones hung on one
tap buffer, ``core_clk_local``, which drove a 69 fF star up and down the
channel and across the drain; its wire to the ``east1`` feed took 93 ps
at FF, where the cells of the other branches take 0.61 of their SS delay.
Each feed now has a buffer of its own at the tap. The next trial gave
-25.2 ps (five input paths from ``res_ready``), and the stage's global
route then found 703 endpoints under hold, worst -25.2 ps, TNS -2,125 ps.

1.2 Tree stage
--------------

At the tree stage the partitions' registers stand at 571.7 ps (banks) and
569.7 ps (drain) at SS, the target; the top's feeds at 563.8 to 575.8 ps
(means), with 0 to 20 delay buffers each (``build/accb_top/logs/4_1_cts.log``).
Repair on placement estimates left +2.0 ps setup and -12.2 ps hold at
``res_data[38]`` (RSZ-0064).

2 Global route
==============

Zero overflow after 32 of fifty rounds, 264,820 um, 5 minutes::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              342160         55228           16.14%             0 /  0 /  0
  M3              441948        136547           30.90%             0 /  0 /  0
  M4              337140         47441           14.07%             0 /  0 /  0
  M5              375982         95993           25.53%             0 /  0 /  0
  M6              281486         11138            3.96%             0 /  0 /  0
  M7              278965         50472           18.09%             0 /  0 /  0
  Total          2057681        396819           19.28%             0 /  0 /  0

Repair met setup on the global route's parasitics (-20.2 ps to +0.4 ps,
18 cells resized). In the first attempt its hold repair, which updates
the global route after each round, crashed in the router's pin access
(signal 11 in ``FlexGCWorker::initPA0``) after 15 minutes; in r18 it had
run for over 40 minutes without an end. At a level with partitions the
stage now repairs no hold, and leaves it to the ECO stage, which works on
the detailed route's extraction. A wire buffer of ``repair_design`` that
stood over a partition also stopped that attempt's legalizer
(DPL-0036), so at such a level the stage legalizes after
``repair_design``. After the incremental route the stage's report read
-67.7 ps setup and -26.7 ps hold (TNS -2,743.6 ps); setup read -8.6 ps on
the detailed route's extraction.

3 Detailed route
================

17.5 minutes at 8 threads, 226,859 um and 175,336 vias, violations after
each round: 5,196, 485, 290, 14, 8, 8, 5 (seven rounds), 9 (four), 0.

4 ECO stage
===========

The stage read the detailed route's extraction: -8.6 ps setup and
-80.4 ps hold (``res_data[38]``). Three attempts ran to the end on the
same routed database; the database of the third is the one signed off.
Two earlier tries of the first, which put the delay cell at the register
input, were stopped once their reports showed 15 to 17 endpoints under
hold with their setup slack spent.

==================================  ==========================================
Attempt                             Result
==================================  ==========================================
1: hold repair, then delay cells    +0.1 ps hold and +1.1 ps setup in the
   before the input on each left    stage's report; 107 routing violations
   hold path with the most setup    left after 35 rounds; final extraction
   slack                            -47.5 ps setup on 21 result registers,
                                    -0.9 ps hold; trial sign-off run: port
                                    skew 55.6 ps at SS (104 of 1,192 port
                                    registers over 44.4 ps)
2: as 1, hold repair keeping 60 ps  45 endpoints still under hold (-29.8 ps)
   of setup slack                   after four rounds of delay cells; stopped
                                    in its detailed route
3: the top's clock feeds            see below
   rebalanced first
==================================  ==========================================

In attempt 1 the setup miss came from an HB4xp67 that hold repair put on
a result register's setup path (``hold6343``, 123 ps at SS): the stage
times the nets it touches by placement estimates, which came out up to
56 ps optimistic against the final extraction. The port skew miss was the
clock plan: routed, the feeds east of the partitions stood 50 to 56 ps
after the mean of the port registers at SS, the west feeds' 1,024 input
registers 13 ps before it.

For attempt 3 the ECO stage sources a level's own ``flow/LEVEL/eco.tcl``
first. The top's takes, on the routed parasitics, the last delay buffer
out of each chain whose port registers stand more than 0.6 of a chain
buffer after the port registers' mean, one a round. It took 19 buffers
out in four rounds: ``east1`` 4 (62.5 ps late at first), ``east0`` 3
(51.9 ps), ``vertical1`` 3, ``vertical0`` 3, ``vertical2`` 2,
``vertical3`` 4. Hold then stood at -46.7 ps on 250 endpoints
(``u_drain/scan_in[15]``). Hold repair (keeping 60 ps of setup slack at
this level) resized 98 cells and inserted 2 buffers, and three rounds of
delay cells (24, 27, 18) took the rest: each goes in front of the cell
input on the endpoint's hold path with the most setup slack, at least
40 ps (the result registers' hold path from ``res_ready`` has 186 ps at
its last gate input and 88 ps at the register). The stage changed 425
cells and rerouted 708 nets. After the router's own rounds 78 violations
stood; a second route after removing the wires of the 60 nets that its
report names ended at 78 again (on attempt 1's database the same step,
tried outside the flow, had ended at 0). The stage's report: +13.0 ps
setup and +1.0 ps hold on its estimates.

The final stage's extraction gave -5.1 ps setup at ``res_data[119]``
(10 result registers, TNS -25.8 ps) and no hold miss.

5 Sign-off run
==============

``signoff run signoff/accb_top.toml -j 8 --record`` on the final
database gave SIGNOFF FAIL, 26 checks passed, with two misses and the
levels open::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst wire990/A 0.3499 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.005052 ns (at least 0), res_ready to res_data[119]$_DFF_P_/D;
             10 of 11062 endpoints miss, by 0.02575 ns in all
  OPEN  levels       1 of 2 items passed
        fail accb_bank: build/signoff/accb_bank/report.json says OPEN
  SIGNOFF FAIL accb_top (not signed off): 26 passed; failed: slack, electrical; open: levels

==========================  ===============================================
Check                       Result
==========================  ===============================================
slack                       -5.1 ps setup (10 result registers behind
                            ``res_ready``, functional mode, SS), hold
                            +1.5 ps
clocks                      passed: port registers within 44.4 ps of the
                            mean at every corner
electrical                  one pin at 0.3499 ns against 0.32 ns
crossings                   passed, with the entries in the netlist's names
ir                          0.64% on VDD, 0.60% on VSS (static, each fed at
                            its 24 pin shapes on M7)
drc                         passed on 200 of the die's 1,000 windows;
                            101,302 markers in 16 rules that stock blocks
                            break too, not judged
lvs, routing, macros,       pass
grid, equiv, gatesim,
bench, coverage, mutants,
power, sdc, constrained
levels                      open: the bank's own run is open
==========================  ===============================================

The setup miss is the path from the ``res_ready`` input (445 ps budget)
through its buffer tree (``place1455``, ``place1454``, ``place1453``, up
to 26 loads each) into the result registers' load enables. The slew miss
is the input of ``wire990`` (BUFx16f, in the column east of the drain),
driven by ``wire6103`` (BUFx12f, in the vertical channel), which the ECO
stage's ``repair_design`` added: its net crosses the drain. The router's
78 violations lie in the staging strip (x < 10 um) and below the drain;
the sign-off DRC drew none of them in its 200 windows.

A trial run on attempt 1's database (not recorded) had failed crossings
as well: its entries named the crossing registers as in the RTL
(``u_ring_ctrl.cross_req``), while synthesis names them after the top
nets that they drive (``cross_req``), and the partitions' scan inputs
crossed from the top's ports unlisted. The configuration now names them
as the netlist does.

5.1 Own checks
--------------

``make scan-shift-accb_top`` passed: all 146 chains of the top's final
netlist with the partitions' final netlists, 170 to 385 flops each,
shifted as traced (``SCAN SHIFT PASS accb_top: 146 chains``).

``make flat-timing`` (the final netlists and SPEF of all levels, one
session a mode and corner) failed, as it should on these levels:

===========  ================================================================
Session      Result
===========  ================================================================
func, SS     FAIL setup -16.8 ps at ``res_data[119]`` (the sign-off miss,
             11.7 ps worse flat); port registers -35.4 to +33.9 ps from the
             mean of 54,405 registers, within 44.4 ps
func, FF     FAIL hold -5.0 ps at ``u_bank1/u_input.skid_row[0]``, launched
             by the top's ``in_row[5]`` at 334.8 ps and captured at
             424.2 ps inside the bank
shift, SS    FAIL: 52,020 register clock pins without a clock arrival (the
and FF       first run stopped with a Tcl domain error instead; see below)
===========  ================================================================

In the shift mode ``scan_en`` holds every clock gate open, and OpenSTA
passes no rising edge through a gate whose enable is held at 1, so 52,020
register clock pins had no clock arrival and their infinite arrivals
stopped the port register skew with a domain error. The check now fails
with the count of such pins ("have no clock arrival in this mode, so their
paths and skew are not judged"); the flat timing of the shift mode is
therefore not judged for gated registers. With that change both shift
sessions fail on the 52,020 pins alone; the two functional sessions gave
the same results as before.

6 Partitions under this landing's stage scripts
===============================================

The global route and ECO stage scripts changed for every level; the
partitions were not rebuilt with them. Each new branch runs only at a
level with partitions (legalization after ``repair_design``, no hold
repair at global route, hold repair keeping 60 ps of setup slack, the
level's own ECO hook), or only where a stage leaves hold or routing
violations (the delay cells, the second route). For the drain, the global
route stage and the ECO stage were run again outside the build folder on
its r18 inputs with the scripts as they stood before the delay cells
moved to the hold path's input, the 60 ps setup margin, the level's own
ECO hook and the second route were added: the ECO database was identical
byte for byte to r18's, and the global route stage's log was identical
but for run times (its database differed in bytes). The bank's r18 ECO
log shows its hold repair ending at +6.0 ps and its router at zero
violations, so neither new step would have acted there; it was not run
again. In the build folder the partitions' stage files were touched in
stage order so that make takes them as current; a build from an empty
folder runs them under the new scripts.

7 Tried after the sign-off run: wider ECO margins (not kept)
============================================================

The ECO stage ran once more on the same routed database with, at a level
with partitions, setup repair to 25 ps instead of 5 ps and
``repair_design`` to a 25% slew and capacitance margin instead of 10%.
The rebalance and the delay cells came out as in attempt 3 (19 buffers;
24, 27 and 18 cells); ``repair_design`` buffered 11 of 13 nets and setup
repair resized 7 cells for 55 endpoints. The router left 112 violations,
and the second route ended at 112 again. The final stage's extraction
gave -2.9 ps setup on 2 result registers (TNS -5.5 ps, against -5.1 ps
and -25.8 ps), no hold miss, and ``wire990/A`` at 0.378 ns against the
0.32 ns limit (0.3499 ns in the signed-off run), from the flow's own
report; its sign-off run was stopped before it ended. Slew and routing
came out worse, so the change was not kept, and the signed-off database
is attempt 3's. The slew miss needs the net across the drain to be
buffered where it leaves the vertical channel, and the setup miss a
repair round on the ECO stage's own extraction.
