.. ===========================================================================
.. r11_bank_one_row.rst : bank SRAMs in one row, SRAM clock spine
.. ===========================================================================

=============================================
r11: Bank SRAMs in one row, SRAM clock spine
=============================================

The bank was taken again from synthesis with the floorplan that r07 asked
for: the eight SRAMs in one row along the north edge, and the power straps
kept 1.62 um or more from the edges (``make accb_bank-cts``, then
``GRT_ALLOW_CONGESTION=1 make accb_bank-grt``, 8 threads). The trials in
sections 1 to 3 ran on an outline grown to 178.956 x 106.11 um, sized for
52% after the tree and hold repair. Utilization is a floorplan target that
the CI check holds on the placed design, so the outline went back to
178.956 x 95.31 um for the result in section 4, at 52.4% placed.

.. image:: pictures/r11_bank_repair.png

The picture shows the bank after the tree and repair, with the SRAM row at
the north edge and the M5 and M6 straps over everything.

1 SRAM row and channels
=======================

With the row of SRAMs at the north edge and channels of 10.044 um, a
global route of the repaired bank with no overflow rounds gave 11,925 in
its first round, against 30,196 for two rows (r07). The overflow had moved
to the two ends of the SRAM row, where wires from pins beside the row went
round it (3,392 at the west end and 2,380 at the east), and to the channel
mouths, where each pair's 284 SRAM signals leave southwards (up to 1,567 in
a 10 um square)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              388996        171811           44.17%             6 /  1 / 1001
  M3              576210        255497           44.34%             1 / 11 / 2651
  M4              443495        193336           43.59%             9 /  1 / 4586
  M5              450253         59618           13.24%             1 / 21 / 3150
  M6              307944         69898           22.70%             4 /  1 / 537
  Total          2166898        750160           34.62%            21 / 35 / 11925

Every pin now stands below the row, and the channels are 14.04 um wide.
The same route then gave 6,024, of which 1,104 horizontal, with the rest
vertical on M3 and M5 along the SRAMs' pin edges and just below the row::

  M2              388901        128326           33.00%             2 /  3 / 194
  M3              576259        216405           37.55%             0 / 14 / 2020
  M4              443490        156313           35.25%             4 /  0 / 850
  M5              450127         50261           11.17%             1 / 23 / 2890
  M6              307944         59409           19.29%             2 /  1 / 70
  Total          2166721        610714           28.19%             9 / 41 / 6024

2 Legalization over the SRAM row
================================

The first placement stopped in detailed placement (``DPL-0036``) on two
repair buffers that ``repair_design`` had put over the middle of the SRAM
row, 30 um from the nearest free row, beyond the legalizer's default reach
of 100 rows. Every ``detailed_placement`` now has a reach of 60 um.

3 SRAM clock pins
=================

After the tree and repair the bank missed setup by 121 ps on SRAM address
inputs, through five HB4 delay cells on each. The SRAMs' clock pins, 25 fF
each, were on the tree builder's macro tree with the clock gate copies and
were clocked last::

  295.7         network latency remainder_data[2]$_DFF_P_/CLK
          518.7 network latency g_lane[4].u_sram.u_macro/rclk

Hold repair at FF then had to delay every SRAM input past the SRAM's 50 ps
hold, which costs about four times as much at SS. A tree of their own from
a buffer at the clock port, built by the tree builder, hung off the end of
the macro tree (758 ps), and one BUFx12f at each channel's mouth, 34 um from
the clock pins, added 110 ps of wire. The flow now builds a spine by hand
after the trees (``flow/lib/cts.tcl``): a BUFx24 by the clock port drives
one BUFx12f per SRAM placed in its channel beside its clock pins.

==============================  ===========  ===========  ===========
Figure (SS, placement RC)       Macro tree   Spine
==============================  ===========  ===========  ===========
SRAM clock arrival              411 to 519   280 to 310
Worst setup after repair        -121.0       +0.1
Hold buffers on SRAM inputs     five each    50 in all
Hold buffers in all             n/a          2,407
==============================  ===========  ===========  ===========

Of the 2,407 hold buffers, 1,595 drive scan inputs (SI), where a chain
passes between registers of different clock gate copies. The chains are
stitched before the tree exists, so that skew is not seen when they are
ordered. This costs about 130 um2 and no timing, and is left as found.

4 Result
========

The bank was then synthesized again with the guarded RTL assertions, which
drop cells of their conditions from synthesis (38,111 cells against
38,133), and taken through the same flow on the 95.31 um outline, with the
SRAM origins on the routing grid (section 5, commit 6870c73's floorplan and
f477211's flow). Global route with its 50 overflow rounds had not finished
after 30 minutes on the taller outline, so the route below allows the
overflow left after five rounds, and detailed routing is bounded to ten
rounds (``DRT_END_ITER=10``).

==================  ========  =======  ==============  ============
Stage               Setup     Hold     Utilization     Overflow
==================  ========  =======  ==============  ============
Placed (3_place)    +12.9     n/a      52.2%           n/a
Tree and repair     +3.0      +6.0     57%             n/a
Global route        -25.3     -3.8     58%             385
==================  ========  =======  ==============  ============

The global route's overflow by layer after its five rounds is given
below. Before the SRAM origins were snapped it was 1,052::

  M2              335918        133608           39.77%             1 /  1 /  6
  M3              509255        230567           45.28%             0 /  4 / 150
  M4              392572        170444           43.42%             2 /  1 / 54
  M5              400594         75729           18.90%             0 /  4 / 142
  M6              276744         92421           33.40%             3 /  1 / 33
  Total          1915083        702769           36.70%             6 / 11 / 385

One endpoint misses setup after the global route's repair
(``g_lane[2].u_lane.write_data[62]`` at -25.3 ps) and one misses hold by
3.8 ps. Repair put 2,302 hold buffers in: 1,466 on scan inputs, 62 on SRAM
inputs and the rest on logic.

The detailed route from that global route converged in seven rounds::

  [INFO DRT-0199]   Number of violations = 17241.
  [INFO DRT-0199]   Number of violations = 2818.
  [INFO DRT-0199]   Number of violations = 2169.
  [INFO DRT-0199]   Number of violations = 198.
  [INFO DRT-0199]   Number of violations = 61.
  [INFO DRT-0199]   Number of violations = 61.
  [INFO DRT-0199]   Number of violations = 0.

5 SRAM pins off the routing grid
================================

Detailed routing of that database stopped in its first round with
``DRT-0255`` (no path) on SRAM pins, after ``DRT-0418`` warnings that
every SRAM pin has no pin on the routing grid::

  [WARNING DRT-0418] Term g_lane\[4\].u_sram.u_macro/wdata_in[63] has no pins on routing grid
  [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[3\].read_data\[16\] in worker
    of routeBox ( 79800 63840 ) ( 83790 67830 ).

The SRAM's pins are 24 nm squares at its west edge. With the row flush
with the north edge its origin stood at y = 61.71 um, which puts no pin on
an M4 track (0.048 um pitch from 0.012 um), and its x origins were on the
site grid, which puts no pin under an M5 track. The global route's pin
access had found no planar access point on any SRAM pin. The origins are
now snapped to 0.048 um in y, which leaves the row 0.03 um below the north
edge, and in x to 0.048 um for R0 and 0.016 um past it for MY, so that
every pin lies on an M4 track and under an M5 track. The two-row
floorplan of r07 had its north row at the same height, so the same fault
was in its first detailed route.

6 Sign-off run
==============

The bank's final database (extracted: setup -29.4 ps at SS on the drain read
mux registers, hold +3.2 ps) was taken to GDS and through
``signoff run signoff/accb_bank.toml -j 6 --record`` (43 minutes). It ended
in SIGNOFF FAIL with 15 checks passed, among them placement, grid, routing,
DRC and LVS, macros, coverage and bench::

  PASS  routing      6 of 6 items passed, 1075 s
  PASS  drc          3 of 3 items passed, 1566 s
  PASS  lvs          7 of 7 items passed, 244 s
  FAIL  slack        35 of 36 items passed, 527 s
        fail setup/func/SS: -0.029375 ns (at least 0), g_lane[0].u_lane.s4_address[2]$_DFF_P_/QN
        to drain_rem[4]$_DFF_P_/D; 29 of 24776 endpoints miss, by 0.4036 ns in all
  FAIL  clocks       8 of 10 items passed, 1105 s
        fail slew/func/TT: 104.26 ps (at most 60), g_lane[0].u_lane.write_data[48]$_DFF_P_/CLK;
        21 of 11139 pins over
  FAIL  electrical   7 of 13 items passed, 526 s
        fail slew/func/SS: 175 pins over; worst _36058_/A 0.4372 ns (at most 0.32)
  FAIL  mutants      1 of 2 items passed, 1697 s
        fail all: 83.333 % (at least 85), 25 of 30 caught
  ERROR equiv        0 of 1 items passed, 62 s
        error run: yosys exited with 1: final.v:134787: ERROR: Cannot add cell
        `\g_lane[0].u_sram.u_macro_clock' because a signal with the same name was already created

The findings and their causes are given below.

* The eight SRAM spine nets had the names of their driving buffers. Yosys
  cannot read such a netlist, so rtl, structure, crossings, equiv, power,
  IR and the final netlist's gate-level simulation stopped with an error,
  and the timer read no parasitics for those nets. The tree stage now
  names the nets NAME_net (commit d5eb732).
* 21 channel registers had 104 ps of clock slew, because their clock gate
  copy had been legalized outside the exclusive channel and its leaf wire
  ran round the SRAM. A gate whose registers all stand in one region now
  joins it (commit d5eb732). On the placed bank every channel then holds
  16 gate copies.
* Setup misses by 29.4 ps on 29 drain read mux registers, and 175 pins
  miss the slew limit, after routing. Both are for the scripted ECO stage
  on the routed database.
* The mutant draw changed with the bank's netlist. Five of 30 survive in
  the whole draw, one more than the bar allows (two SRAM read enables stuck
  at 1, a remainder file clock gate input inverted, a merge request term
  inverted and ``grant_marker`` inverted), and five of 20 in the control
  draw (numbers 91, 92, 93, 105 and 108), which passes. They need tests
  that observe them.

The bank has not been run again from its tree with these fixes.

7 Second run with the spine nets renamed
========================================

To see what the unreadable netlist had hidden, the eight spine nets were
renamed NAME_net in the filled database by a one-off script (the rename
that the tree stage now makes, not a flow stage), and the final stage, the
GDS and ``signoff run signoff/accb_bank.toml -j 8`` were run again (34
minutes). It ended in SIGNOFF FAIL with 22 checks passed: equivalence,
rtl, structure, crossings, parasitics, power and the final netlist's
gate-level simulation (24 of 24) now pass. Besides the misses of section 6
(slack, clocks, electrical, mutants), the static IR drop is over the
partition's 1% at the SRAM clock drivers in the channels::

  FAIL  ir           0 of 2 items passed, 2023 s
        fail drop/VDD: 1.2734 % (at most 1), 8.91 mV at g_lane[1].u_sram.u_macro_clock (45.522, 92.88)
        fail drop/VSS: 1.3359 % (at most 1), 9.35 mV at g_lane[1].u_sram.u_macro_clock (45.522, 93.15)

The channels' rails reach the M5 straps only where two or three straps
cross a 14 um channel, near the north edge, and the spine's BUFx12f there
switches the SRAMs' 50 fF of clock pins every cycle. The grid over the
channels needs more straps; not changed in this run.
