.. ===========================================================================
.. r27_ring_abort.rst : ring controller mend, top rebuilt, levels signed off again
.. ===========================================================================

===========================================================
r27: the ring controller's ABORTED mend and the top rebuilt
===========================================================

r27 rebuilds the top with the ring controller's mend (0a550d4) and signs
off every level of both revisions again with the shift constraints that
time the gated registers (6cd43fb), with the own checks, the pin-side
check of every level among them (01f8b0c). The partitions were built again
in this run's folder from 89e252f, whose stage inputs are r26's, and their
sign-off figures are r26's. Threads are pinned as in r26: 8 for the bank
and the top, 4 for the drain and the ECO bank. Figures are SS setup and FF
hold in ps from the flow's own reports unless a sign-off run is named.

The top's first two layouts stopped in the first ECO round (sections 2
and 3). A third, from the resize stage at 12d6a39, reached its final
database but failed on slew at two pins (section 3). The fourth, from the
first ECO round with the slew relief mended (fc4dccf) and the VSS rail
under the keep-out joined to its straps at fill (89d0565), gives SIGNOFF
PASS at the top and the ECO top (sections 4 and 5).

1 Ring controller
=================

An accepted request whose access completed at the ring edge at which the
ring side's copy of the core reset fell was answered OK, one period
later, although the core reset had come between one and two ring periods
before the response. ``complete`` fixed the pending status with the
copy's old value, and the response register launched that status without
looking at the copy again. A response that waited behind BUSY responses
kept OK through a core reset in the same way. The response port now
launches ABORTED with zero read data while the copy is low, and a waiting
response turns into ABORTED at the first edge that sees it low.

The testbench's ``core_reset`` run gained a SCRATCH write on an idle ring
with a 30 ns core reset at each tenth of a ring period from 0 to 6 periods
after it, and three writes held behind ten refused requests with the
reset 5.5, 6.0 and 6.5 periods after them. Its response check now fails
any OK across a core reset more than one period after the request and more
than one before the response. ``signoff run signoff/accb_top.toml --only
bench`` gave the results below.

=========================================  ==========================================
RTL                                        ``core_reset`` run
=========================================  ==========================================
89e252f, with the new testbench            fails at the 4.0-period reset: "ring
                                           request tag 14 answered 0 across a core
                                           reset, expected ABORTED"
89e252f, without the sweep                 fails on all three held writes ("answered
                                           0, expected ABORTED")
0a550d4                                    passes; 12 of 12 runs pass, 912 rows per
                                           1,000 cycles, drain 544 cycles
=========================================  ==========================================

With the mend the sweep gives ABORTED for every reset from 0.0 to 4.9
periods after the request and OK from 5.0, which is within one period of
the response at edge 6.

2 Top global route
==================

The top was placed again from synthesis on the partitions' r26 views.
Placement, tree and repair came out as in r26 (setup -33.5 ps and hold
repaired after the tree), but global routing failed after fifty rounds
(GRT-0116): 14 gcells stayed over capacity at the drain's north-east
corner, where the result buffer's entries stand north of the drain and
their wires come down the 3.9 um result column, and one net was routed
over the drain. The run's congestion report names them::

  violation type: Vertical congestion
    srcs: net:_05501_ net:_05510_ ... net:out_data\[106\] net:out_data\[118\] ...
    comment: capacity:26 usage:27 overflow:1
    bbox = (244.5300, 186.3900) - (245.1000, 186.9600) on Layer -

Trials on the same repaired database, at 8 threads in a scratch folder,
gave the table below. The trial database of five rounds was byte-identical
to the one that the flow later built with the same setting.

===================================  ==================  ================================
Global route                         Overflow            Detailed route
===================================  ==================  ================================
fifty rounds, the flow as it was     14 gcells           not run (GRT-0116)
five rounds with                     3,527 (801 gcells)  7,262 violations, then 1,500,
``-allow_congestion``, as the bank                       517, 284, ... 86 after 24 rounds
(4140659)                                                of over 7 minutes; stopped
fifty rounds with                    14 gcells           5,462, 636, 279, 7, 5, 3, ... 0
``-allow_congestion`` (77210db)                          after 24 rounds
===================================  ==================  ================================

The top now sets ``grt_congestion_rounds`` to 50 beside
``grt_allow_congestion`` (floorplan document, section 4.2). The setting
is read by the global route script that every level shares, so that
script's key changed for the partitions too, while their global route is
the same. r27 kept the partitions' databases with ``make -o`` on their
global route stage.

3 The top's first ECO round
===========================

On the routed database the top read +15.1 ps of setup and -36.5 ps of
hold. The first ECO round rebalanced the clock feeds (7 delay buffers
out), sized 47 drivers for slew, and found 47 nets over its 300 ps slew
target at a partition pin, 44 of them scan inputs of banks 2 and 3. These
run over 200 um from their buffers near the scan ports on the south edge,
round the drain's west side and up the vertical channel; in r26 the worst
of them read 293.8 ps in flat timing. The slew relief set a BUFx12f on
each, and for the scan inputs all at one point, beside the drain::

  slew relief on net578: 204.0 151.9 takes no cells, buffer at 197.2 145.0
  slew relief on net557: 204.5 152.5 takes no cells, buffer at 197.2 145.2

The incremental route then stopped at 247 violations, 147 of them V5 and
V6 cut spacing on the relief nets, and a second route of the 96 nets that
the report named ended at 247 again. A hook of the top's ECO stage
(5c55aad) then buffered all 58 scan inputs of banks 2 and 3 on the
channel's column, 1.08 um apart, before the relief, which left the relief
3 nets. The incremental route stopped at 302 violations, 202 of them V5
and V6 cut spacing on those nets in the banks' route strips and the
channel, and a second route ended at 302 again. Both attempts were
stopped there.

The main detailed route had routed the same nets without a violation, so
the buffers now go in before any route: the top's edge buffering after
global placement buffers every net from a top cell to a single partition
pin longer than 200 um, halfway along on the column (12d6a39). On the
chained placement that is the same 58 nets, at heights of 74 to 154 um.
The hook's section is taken out again.

The third layout ran from the resize stage at 12d6a39. Global routing
again left a few gcells over capacity at the drain's north-east corner,
and the detailed route ended with no violation (5,358 in its first pass).
In the first ECO round the slew relief had 3 nets to buffer, the
incremental route went from 2,997 violations to 0, and the round ended
at +18.8 ps setup and +5.8 ps hold on its estimates. The second and
third rounds routed to no violation as well, and the final stage's own
report on its extraction reads +23.9 ps of setup at SS
(``u_result.read_pointer[0]``) and +5.8 ps of hold at FF::

  u_result.read_pointer[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1369.1 1345.2   23.9 (MET)
  u_input.g_lane[3].u_lane.enq_sum[25]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  370.2  376.0    5.8 (MET)

The final database and GDS stood at 22:14. The top's layout check passed
on it, and each of its six fault copies failed with its lines::

  check_layout accb_top: SLVT 0.3% of 17621 cells, aspect 1.600, 1568 pins checked,
    17 scan pins west, keep-out 49.356 x 200.025 um (10.0%), 5 channels, widest 10.152 um
  FAIL res_data[64] is on the west edge instead of the east
  FAIL scan_in[145] is on the west edge instead of the south
  FAIL scan_in[1] is on the south edge instead of the west

Flat timing at SS (func) on that final database read +17.4 ps of setup
(``u_drain/element[68]``) and failed on slew: 362.4 ps at
``slew_relief6797/A`` on net6191, against the kit's 320 ps, 2 pins over.
The ECO top's sign-off run failed ``electrical`` on the same two pins in
both modes at every corner (``slew/func/SS: 2 pins over; worst
slew_relief6797/A 0.3624 ns (at most 0.32)``, 0.3721 ns at FF), so
neither top could be signed off on this layout (section 4).

4 Fourth layout: slew relief for loads at the far end
=====================================================

net6191 runs from a BUFx24 of repair at the west strip (9.5, 98.1) along
the channel between banks 0 and 1 and up the vertical channel to its two
loads at (190.2, 168.6) and (191.3, 169.4), about 250 um. In the third
layout it was not one of the first round's relief nets: the second round
buffered it, and the third again, each time with the buffer beside the
two loads::

  slew relief on net6191: 190.2 168.9 takes no cells, buffer at 191.2 168.9

The relief of a net with several loads set its buffer at the centre of
the farther half of the loads. With all the loads together at the far
end, that centre is the loads themselves, so the whole wire stayed on
the driver, and the third round's own estimate after the relief read
566.6 ps at the new buffer's input. The ECO stage now counts loads whose
nearest one is more than half as far from the driver as the farther
half's centre as one load, and sets their buffer halfway, as for a
two-pin net, by the way round a partition where the halfway point takes
no cells (fc4dccf).

The change is in the ECO script that every level shares, so the ECO
stages' keys changed at every level. The change cannot move the
partitions' and the ECO bank's ECO databases:

* The drain's first round, run again with the new script in a scratch
  folder at 4 threads, gave a byte-identical database.
* The bank's rounds set one relief buffer, ``slew_relief6059``, in the
  second round, on a net of 36 loads whose nearest load stands 8.3 um
  from the driver and whose farther half centres 47.8 um from it, so the
  new rule does not apply. The ECO bank's rounds set none. These figures
  are read from the final databases; the bank's rounds were not run
  again.
* The bank's first-round log and the ECO bank's first- and second-round
  logs were overwritten by runs of those stages that ``make`` started on
  the changed keys: ``make -o`` on the command line does not reach the
  inner ``make`` of ``eco-own-checks``. Each run was stopped before it
  wrote a database, and the databases are r27's.

These databases, and the partitions' global route and fill databases
whose keys changed in the same way (77210db, 89d0565), were then dated
after their new keys, so that ``make`` keeps them; a build from an empty
folder makes them with the new scripts.

The top ran again from its first ECO round (``make`` on the new key, 8
threads). The first round came out as before: the same three relief
nets, 503 cells new, resized or moved, detailed route from 2,997
violations to 0, +18.8 ps setup on its estimates. The second round
treated two nets as one load each::

  slew relief on net6176: 8 loads at 171 um and more from the driver, as one
  slew relief on net6176: 92.8 192.2 takes no cells, buffer at 178.3 195.9
  slew relief on net6191: 2 loads at 251 um and more from the driver, as one
  slew relief on net6191: 99.8 133.4 takes no cells, buffer at 190.2 97.4

Its buffers stand at the east ends of the channels between banks 0 and
1 and between banks 1 and 2, where the ways round bank 1 meet the
vertical channel; the channels themselves take no cells. The route
went from 359 violations to 0. The third round found no net over the
300 ps target on the extraction (``slew relief: 0 nets over the
target``), sized nothing for slew, and routed from 96 violations to 0.
The final stage's own report reads +14.5 ps of setup at SS
(``u_result.read_pointer[0]``, on ``res_ready``'s path through a hold
delay cell of the first round) and +5.8 ps of hold at FF, with no pin
over the slew, capacitance or fanout limits::

  u_result.read_pointer[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1369.2 1354.7   14.5 (MET)
  u_input.g_lane[3].u_lane.enq_sum[25]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  370.2  376.0    5.8 (MET)

The third layout's final stage had read +23.9 ps. In both layouts the
second round's sizing reached +10.2 ps on the first round's extraction,
and the third round read +24.0 ps on the second's extraction in the
third layout against +14.6 ps in this one, so the 9.4 ps arise in the
second round after its sizing: its relief buffers, their legalization
and its route. The two layouts' paths were not compared.

The ECO top's sign-off run on this layout passed ``electrical`` and
failed ``ir``; the base top's run on the same layout was stopped before
its ``ir`` check::

  FAIL  ir           1 of 2 items passed, 1636 s
          fail drop/VSS: 5.3179 % (at most 2), 37.2 mV at clkbuf_1_1__f_core_clk_vertical2_leaf_out (232.74, 197.37)

Its voltage file reads the same 37.2 mV along the whole VSS rail at
197.37 um east of the vertical channel, the north rail of the last row
under the keep-out, and no more than 6.0 mV anywhere else. East of the
channel pdngen ends the top's M5 VSS straps at 196.853 um, 0.56 um below
the keep-out, where a via stack on that rail would come within 0.022 um
of the keep-out's M5 obstruction; the VDD straps reach their rail at
197.10 um. That rail therefore reached the grid only along its own
18 nm M1 and M2 from the full-height straps in the vertical channel,
35 um west of the clock leaf buffer that this layout's tree put on that
row. The grid is the same as r26's, whose top passed ``ir`` at 0.70%;
which cells r26 had on that row was not looked at.

The fill stage now sources ``flow/accb_top/rail_feeds.tcl`` on the last
ECO round's database (89d0565). It extends each M5 strap that ends less
than two rows below the keep-out over the rail of its net there, and
copies the via stack of the strap's highest rail crossing (VIA23, VIA34,
VIA45) onto it, leaving out a stack whose metal comes within 1.5 minimum
spacings of another net's wire on M2 to M5. A first version that kept
0.1 um from every layer's wires left all nine out, six of them on
net3572's M4 wire 0.049 um south of the new M4 enclosures and three on
M2 and M3 wires. The script as committed joined
all nine::

  rail feeds: 9 of 9 strap ends under the keep-out joined to the rail above them

The shapes end at 197.393 um, under the keep-out's south edge at
197.415 um. The right place for this is the grid itself, so that
pdngen's straps reach the rail; that changes the top's grid stage and
every stage after it, and waits for the top's next rebuild. The fill
script's change moved the partitions' fill keys: their fill stages, run
again in scratch folders at their thread counts, gave byte-identical
databases (bank and drain). The final stage's report is unchanged
(+14.5 ps setup, +5.8 ps hold, no slew violator). A later edit of the
script took out a branch for vias other than pdngen's, which its own
check made dead (77754c5); the top's fill stage, run again with it, gave
a byte-identical database, so the final database and its sign-off
stand.

.. image:: pictures/r27_top_final.png

The picture is the final DEF of the fourth layout drawn by
``scripts/layout_picture.py``; the README's picture of the block, from
the same DEF, is ``pictures/r27_top_floorplan.svg``.

5 Verdicts
==========

The partitions' sign-off runs read the new shift SDCs, whose case on the
clock gates' SE pins counts as a third SDC exception. The drain's first
run, at 01f8b0c, failed ``record`` on it (3 against 2), and the count was recorded
with ``--only exceptions --record`` at each partition and the ECO bank
before the runs below (e0ca319, a5ddfb6). The runs compared the lock,
since a copy of the locked limits stood beside the run's clone.

====================================  ====================================================
Check                                 Result
====================================  ====================================================
``signoff run``, drain                SIGNOFF PASS, 28 passed; setup +6.7 ps, hold +3.9 ps
                                      (e0ca319)
``signoff run``, bank                 SIGNOFF PASS, 29 passed; setup +6.0 ps, hold +0.7 ps
                                      (e0ca319)
``signoff run``, ECO bank             SIGNOFF PASS, 30 passed; setup +5.1 ps, hold +0.7
                                      ps, ``eco_cells_changed`` 51 (a5ddfb6)
``check-layout``, bank and drain      pass: bank 533 pins checked, drain 952
``check-layout-accb_drain-fault``     each of the three generators fails the check with
                                      its lines, ``out_data[64] is on the west edge
                                      instead of the east`` among them
``scan-shift``, bank and drain        pass: 29 and 18 chains
``fourstate``, base and ECO           pass
``eco-check``                         pass: 29 chains, longest 390 flops
``signoff run --record``, top         SIGNOFF PASS, 29 passed; setup +13.5 ps at SS
                                      (``res_ready`` into ``u_result.read_pointer[0]``),
                                      hold +5.8 ps at FF, port register skew 20.8 ps,
                                      clock-pin slew 31.5 ps at TT, drop 0.85% (VSS),
                                      mutants 90% and 95% (89d0565, recorded at 1ee36b0)
``signoff run --record``, ECO top     SIGNOFF PASS, 29 passed; setup +13.5 ps, hold +5.8
                                      ps, ``levels`` on the ECO bank's run, mutants 96.7%
                                      and 90% (89d0565, recorded at 1ee36b0)
``check-layout``, top                 pass: 1,568 pins checked, 17 scan pins west,
                                      keep-out 10.0%, widest channel 10.152 um
``check-layout-accb_top-fault``       each of the six copies fails with its lines
``flat-timing``, func SS              pass: setup +17.4 ps at ``u_drain/element[68]``,
                                      worst slew 292.9 ps, 0 pins over
``flat-timing``, func FF              pass: hold +2.3 ps at
                                      ``u_drain/g_lane[0].u_lane.value_1[49]``
``flat-timing``, shift SS and FF      pass, with the shift SDCs as delivered
``flat-timing-fault``                 each fault fails, the shift copy without the
                                      clock gates' case with "52020 register clock pins
                                      have no clock arrival"
``scan-shift``, top                   pass: 146 chains
``eco-own-checks``                    pass with the ECO bank: four-state, scan shift (ECO
                                      bank 29 chains, top 146), flat timing in both modes
                                      (setup +17.4 ps, hold +2.4 ps), layout check
``make handoff``                      both revisions collected, 936 MB (base) and 937 MB
                                      (ECO); ``sha256sum -c`` passes on both manifests
CI, clean clone, empty HOME           15 passed on 1d0704b (2,365 s) and 5c55aad (2,876 s)
                                      at 3 jobs, on a964386 (1,633 s) at 4 jobs, and on
                                      1ee36b0 (1,735 s) at 4 jobs
====================================  ====================================================

The figures of the top come from the fourth layout (section 4) with the
rail feeds; the own checks of the top ran on the same final database.

6 Not done or not checked
=========================

* The keys of the partitions' global route, of the partitions' and the
  ECO bank's ECO rounds, and of their fill changed with shared scripts
  (77210db, fc4dccf, 89d0565). Their databases are r27's, dated after
  the new keys so that ``make`` keeps them. The drain's first ECO round
  and the bank's and drain's fill, run again in scratch folders, gave
  byte-identical databases; the bank's and the ECO bank's rounds and the
  ECO bank's fill were not run again (section 4). No build from an empty
  folder has run with these scripts.
* The bank's and the ECO bank's first-round logs in the build folder are
  those of the stopped runs of section 4, not of the rounds that made
  the databases.
* The rail feeds are added on the routed database; the grid stage does
  not yet reach that rail (section 4).
* The 9.4 ps of setup that the fourth layout's second round lost against
  the third's were not traced to paths.
* The trial detailed route of five rounds was stopped after 24 rounds.
