.. ===========================================================================
.. integration.rst : placing and connecting the block on the chip
.. ===========================================================================

=========================
ACCB Integration Notes
=========================

1 Design
========

ACCB is the accumulation buffer of one INT8 tensor array, and the chip
places 144 copies of it, one per array. Each copy is the hardened top
``accb_top``, which holds four instances of the bank partition
``accb_bank`` (``u_bank0`` to ``u_bank3``) and one of the drain partition
``accb_drain`` (``u_drain``). The chip sees ``accb_top`` as one hard
block with its own clocks, resets, register ring port and scan chains. It
is built in ASAP7 for 1.125 GHz at SS, 0.63 V, 100 C.

Figures below name the run that measured them, as in the run records.
Limits and design values are those of the specification and the
floorplan derivation. Both revisions were last built from an empty
build folder in r26; r26's partitions are byte-identical to r23's. Run
r27 rebuilt the top with the ring controller's ABORTED mend on r26's
partitions, and every level of both revisions passed sign-off again
(section 12).

2 Outline and keep-out
======================

2.1 Outline
-----------

The outline is a rectangle with the array input on the long west edge, as
given in the table below. All figures hold for the block placed as built
(R0, north up). No run has checked a mirrored or rotated placement, which
would move the pin edges and the keep-out with it.

====================  ================================  ===============================
Item                  Value                             Source
====================  ================================  ===============================
Width                 248.4 um                          specification, section 10
Height                397.44 um                         specification, section 10
Area                  98,724.1 um2 (limit 98,725)       r25
Height over width     1.600                             r25
Routing layers        M1 to M7                          specification, section 6
Supply pins           VDD and VSS, M7 straps            floorplan derivation, section 6
====================  ================================  ===============================

The block routes signals on M2 to M7 and clocks on M4 to M7, and the
partitions inside it route on M1 to M6 (specification, section 6).
Chip wiring over the block must therefore stay above M7.

2.2 Keep-out
------------

The north-east corner of every copy is reserved for the die's thermal and
process monitor. It spans the whole east column from the north edge down,
49.356 x 200.025 um (10.0% of the outline, r25), from x = 199.044 um to
the east edge and from y = 197.415 um to the north edge. It is a hard
placement blockage and a routing obstruction on each layer from M1 to M7,
and the block's M7 supply straps stop at its edge (floorplan derivation,
section 4.1). A minimum-width M3 obstruction also closes the last M3
track along its west edge. The layout check found no cell, wire, via,
supply shape or pin of the block inside it (r25).

The keep-out touches the north and east edges of the outline, so the
monitor can be reached from outside the block without crossing any of the
block's own wiring. The block provides no signal or supply for the
monitor.

3 Pins
======

Every top port is registered next to its pin inside the block
(specification, section 3.2). Horizontal pins are on M4 and vertical pins
on M5, each 0.240 um deep. The ports by edge are given below. The port
functions are listed in the specification, section 3.1.

=====  ==========================================  =====  ==========================================
Edge   Ports                                       Pins   Position
=====  ==========================================  =====  ==========================================
West   ``arr_sum[1023:0]``                         1,024  ``arr_sum[256b+i]`` level with
                                                          ``in_sum[i]`` of ``u_bank<b>``
West   ``arr_valid``, ``arr_row``, ``arr_class``,  12     channel between banks 1 and 2
       ``arr_last``, ``arr_ready``
North  ``exp_valid``, ``exp_index``,               19     above the vertical channel, west of the
       ``exp_value``, ``exp_ready``                       keep-out
East   ``res_data[127:0]``                         128    each level with ``out_data[i]`` of
                                                          ``u_drain``
East   ``res_valid``, ``res_ready``                2      foot of the result column, ``res_ready``
                                                          in the nearest gap between result pins
South  ``core_clk``, ``ring_clk``,                 6      east of the banks
       ``core_rst_n``, ``ring_rst_n``,
       ``scan_en``, ``test_mode``
South  ``ring_in_*``, ``ring_out_*``               85     east of the banks
South  ``scan_in[145:0]``, ``scan_out[145:0]``     292    east of the banks, except the ports of the
                                                          top's own chains that end within 12 um of
                                                          the west edge, which stand on the west edge
                                                          (17 of 24 in r18)
=====  ==========================================  =====  ==========================================

The block has 1,568 signal pins. Every input is timed from a
``BUFx2_ASAP7_75t_R`` driver and every output into a 4 fF load
(specification, section 3.1). A 4 fF load is about one small gate input,
so the chip must load each output with one buffer next to its pin, and
drive each input from a buffer of at least that strength next to its pin.

4 Power
=======

The block's supply pins are its M7 straps of VDD and VSS, 0.544 um wide at
a pitch of 10.8 um, over the whole outline except the keep-out. They join
the partitions' M6 supply pins. Below them are M5 and M6 straps and M1 and
M2 rails on every row (floorplan derivation, section 6). The chip's grid
must connect to the M7 straps from M8.

The specification allows 3% of static drop per rail, shared as 1.0% in
each partition and 2.0% at the top, because the drops of the levels add.
The sign-off command measures each level at the workload's power, and the
results are given below. They do not include any drop in the chip's grid
above the block.

==========  ========  ==========  ==========
Level       Limit     Measured    Run
==========  ========  ==========  ==========
Bank        1.0%      0.93%       r23
Drain       1.0%      0.31%       r23
Top         2.0%      0.85%       r27
==========  ========  ==========  ==========

The sign-off command's power figures on the bench workload are 88.6 mW
for a bank (r21), 3.56 mW for the drain (r16) and 370.4 mW for the top
(r27), of which 357.8 mW is the partitions' (the sign-off's macro power
figure). Each SRAM is taken at 1.5 mW, so the bank's power and drop
are estimates (section 9).

5 Clocks
========

The block has two clock inputs on its south edge, as given below. Every
flop and clock gate of the block is behind one of them.

=============  =========  ==============================================
Clock          Period     Use
=============  =========  ==============================================
``core_clk``   888.8 ps   datapath, ``arr``, ``exp`` and ``res`` ports
``ring_clk``   10 ns      ring side of the register controller, ``ring_``
                          ports, asynchronous to ``core_clk``
=============  =========  ==============================================

In the shift mode both clocks run at 10 ns. The register access crosses
between the clocks by a four-phase handshake inside the block, so the two
clocks may come from unrelated sources.

The port budgets count from the mean clock arrival at the block's
registers (sign-off helper ``at_mean_arrival``, floorplan derivation,
section 5). The chip's side of each port path is therefore counted from
that arrival, which is the arrival at ``core_clk``'s pin plus the block's
insertion delay. The final SDC writes that reference as a
``-reference_pin`` on one register's clock pin. The insertion delay of
the r25 top is 537.9 ps at SS, 426.6 ps at TT and 362.6 ps at FF (the
sign-off's mean clock arrival of ``core_clk``), and it must be read again
from any later database before the chip's clock tree is balanced.

The chip's share of each port path is given below (floorplan derivation,
section 5). Every minimum is 0 ps.

=========================  ===========  ==================================
Ports                      Max (ps)     Meaning for the chip
=========================  ===========  ==================================
``arr_*`` inputs           360          launch to the block's pin
``exp_*`` inputs           400          launch to the block's pin
``res_ready``              445          launch to the block's pin
``arr_ready``,             445          block's pin to the chip's
``exp_ready``, ``res_*``                capturing register
outputs
``ring_*``                 5,000        of the 10 ns ring period
``scan_*``, shift mode     5,983.8      of the 10 ns shift period
=========================  ===========  ==================================

The block's own figures at its clock pins are given below.

===========================================  ============  ==========  =====
Figure                                       Limit         Measured    Run
===========================================  ============  ==========  =====
Port register skew, ``core_clk``             44.4 ps       20.8 ps     r27
Register clock-pin slew, typical corner      60 ps         31.5 ps     r27
===========================================  ============  ==========  =====

6 Resets and modes
==================

Each reset is asserted asynchronously and released through a two-flop
synchronizer in each domain that uses it (specification, section 5.2). The
two resets are independent, and each may start in any cycle. Both clocks
must run while a reset is asserted, because every register other than the
synchronizer stages has a synchronous reset. Either clock may stop while no
register access crosses. The block keeps its state and carries on when the
clock runs again.

=================  ==========  ===================================================
Reset              Minimum     Effect
=================  ==========  ===================================================
``core_rst_n``     30 ns       clears the core domain. ``arr_ready``,
                               ``exp_ready`` and ``res_valid`` fall at once,
                               through a gate from the pin. Ring requests get
                               BUSY, and an accepted request gets ABORTED.
``ring_rst_n``     30 ns       clears the ring side and the core side of the
                               crossing. ``ring_out_valid`` falls at once, and a
                               request in flight gets no response.
=================  ==========  ===================================================

The minimum of 30 ns is three ``ring_clk`` periods. Both resets together
at that length from an unknown start pass the four-state simulation
(``make fourstate``, r23), and each reset alone in mid-traffic passes the
testbench's ``core_reset`` and ``ring_reset`` runs (r23). Ring requests in
the first two ring periods after ``core_rst_n`` is released still get
BUSY.

The block has two modes. In ``func``, ``scan_en`` and ``test_mode`` must
be 0. In ``shift``, both are 1, both clocks run at 10 ns, the resets bypass
their synchronizers and must be held released, and the functional inputs
are don't-care.

7 Register ring
===============

A request and a response are each valid for one ``ring_clk`` cycle, and
the ring port has no ready. Addresses are word addresses
on ``ring_in_addr`` and are local to the copy. ``ID`` reads the same value
in every copy, so the chip's ring must select the copy. The register map
is given below, as in the interface reference, section 2.

=======  ================  ======  ============================================
Address  Name              Access  Fields
=======  ================  ======  ============================================
0x00     ``ID``            RO      31:0 block identifier, 0xACCB0001
0x01     ``STATUS``        RO      3:0 ``tile_class``, 7:4 ``fold_base``,
                                   8 fold pending, 9 drain active,
                                   10 all 64 exponents held,
                                   11 tile ended and drain not finished,
                                   31:12 zero
0x02     ``PROTO_ERRORS``  RW      15:0 rows dropped as protocol errors since
                                   reset, saturating at 0xFFFF, and any write
                                   sets the count to 0. 31:16 zero
0x03     ``TILES``         RO      15:0 tiles drained since reset, wrapping.
                                   31:16 zero
0x04     ``SCRATCH``       RW      31:0 free for software, 0 after reset
=======  ================  ======  ============================================

Every request gets exactly one response with the request's tag, except a
request that a ring reset forgets. The status codes are given below.

======  ===========  ===========================================================
Code    Name         Meaning
======  ===========  ===========================================================
0       OK           access done. ``ring_out_rdata`` holds read data.
1       BUSY         refused because the core domain is in reset or a request
                     is still crossing. The access was not made.
2       ABORTED      a core reset came after the request was accepted and
                     before its response left. An aborted write may or may
                     not have taken effect.
3       BAD_ADDR     no register at the address. Nothing was changed.
======  ===========  ===========================================================

The ring master must follow the rules below, which the interface
reference, section 4, gives edge by edge.

* A request sent while an accepted one is still crossing, until its
  acknowledge is seen low again and whether or not its response has left,
  gets BUSY on the next ring edge, and the access is not made. A request
  within 8 edges after a response may also get BUSY.
* Responses can overtake each other, so they are matched by tag.
* A write to a read-only register is ignored and gets OK.
* A request in flight at a ring reset, a request sampled while
  ``ring_rst_n`` is low and one in the 2 edges after its release may get
  no response, so the master must not wait for one.
* While no response is out, the ring output fields are zero, except that a
  ring reset drops ``ring_out_valid`` at once and clears the other fields at
  the first ring edge after ``ring_rst_n`` asserts.

8 Scan
======

Scan is full, and every chain is clocked by one clock. The chip drives
``scan_en``, ``test_mode``, ``scan_in`` and both clocks and reads
``scan_out``. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The
chains are given below.

============  ==================  ========================================  =================
Chains        Clock               Contents                                  Flops (run)
============  ==================  ========================================  =================
0             ``ring_clk``        the top's ring side                       170 (r18)
1 to 11       ``core_clk``        the top's own flops                       up to 379 (r18)
12 to 145     ``core_clk``        straight through to the 29 chains of      bank 359 to 385,
                                  each bank and the 18 of the drain         drain 311 to 316
                                                                            (r21)
============  ==================  ========================================  =================

A chain holds at most 400 flops, and at most 395 in a bank, which leaves
room for the ECO revision's flops (specification, section 5.4). The ECO
bank's longest chain is 390 flops (r25). The scan shift simulation passes
through every chain of the bank and the drain (r23), of the ECO bank
(r25) and through all 146 chains of the top with its partitions, in both
revisions (r25).

Every scan flop shifts through its inverting ``QN`` output, so a chain of
odd length returns its pattern inverted. In the shift mode the scan ports
are timed with 5,983.8 ps on the chip's side of the 10 ns period. In the
functional mode only their hold is checked.

The shift SDCs hold ``scan_en`` at 1 and then take the ``SE`` pin of every
clock gate (masters ``ICG*``) as 0. The kit's Liberty of the gate passes no
rising clock edge while ``SE`` is 1, so without that case OpenSTA leaves
every register behind a gate without a clock and drops its paths without
an error. On the r19 levels that was 52,020 of the 54,405 ``core_clk``
register clock pins. With ``SE`` at 0 and its enable unknown, a gate passes
the clock as an enabled gate does. An unknown ``SE`` (``set_logic_dc``)
clocks the registers too, but leaves every ``SE`` pin an unconstrained
endpoint. A chip that times the shift mode with the kit's Liberty must
keep this case, and must select the gates again if it renames their masters.

9 Timing views and estimates
============================

The hand-off gives each partition a Liberty model at SS, TT and FF and a
LEF abstract, and each level its netlist and parasitics. The chip can time
a copy through the top's netlist and parasitics with the partitions'
models, or flat through all three netlists and their parasitics, as the
flat timing check does (own checks, section 2.2).

The partitions' models were written one corner a session from their
functional SDCs, without driving cells on their ports. The kit has one
extraction rule set, so the SS and FF parasitics are one extraction, and
the TT models were written on it as well. The models carry no derate on a
partition's own paths. Timed flat, hold at a bank input was 11.5 ps worse
than on the bank's model (r19), so the top keeps 12 ps of hold at
partition inputs and at its own registers launched from a partition
(specification, section 8). The models also carry no slew or capacitance
limit on their pins, so only flat timing judges the nets between
partitions (section 12).

The kit's SRAM has a typical-corner Liberty only, so its arcs carry a 10%
derate, and every figure that rests on them is an estimate. Its clock to
read data is 218 ps and its setup and hold 50 ps (specification,
section 4). The figures that rest on the SRAM's model or its assumed power
are given below.

=======================================  =====================  =====
Figure                                   Value                  Run
=======================================  =====================  =====
Bank setup, worst (func, SS)             +6.0 ps                r23
Bank hold, worst (FF)                    +0.7 ps                r23
Flat setup across the levels (SS)        +17.4 ps               r27
Flat hold across the levels (FF)         +2.3 ps                r27
Bank static drop                         0.93%                  r23
Bank power                               88.6 mW                r21
=======================================  =====================  =====

The drain has no SRAM, so its setup of +6.7 ps and hold of +3.9 ps (r23)
are not estimates. The top's own sign-off figures, setup +13.5 ps and
hold +5.8 ps (r27), rest on the partitions' models. Every partition port
is registered at the partition edge, so no arc of those models passes
through an SRAM.

10 Revisions
============

Two revisions ship. In the ECO revision a bank's merge request that has
lost the read port for sixteen consecutive cycles is granted in the next
cycle, and that bank's ``in_ready`` is low in that cycle (specification,
section 9). The revision changes only the inside of ``accb_bank``. The
outline, pins, abstract and every port of ``accb_top`` are the same, so a
chip can take either revision without a floorplan change. The ECO check
found 535 bank pins and none changed, 51 cells added, 4 resized and 1
removed (r25).

At the block's ports the ECO revision differs only in ``arr_ready``, which
is low for at most one cycle per forced grant (interface reference,
section 6). The figures of the sustained workload are given below.

==========================  ==============  ==================
Figure                      Base revision   ECO revision
==========================  ==============  ==================
Rows per 1,000 cycles       912 (r25)       911 (ECO bench, r25)

Drain cycles                544 (r23)       544 (cycle model)
Longest merge wait          33 (cycle       17 (ECO bench, r25)
                            model)
Forced grants, two tiles    0               18 (ECO bench at
                                            f2f2565)
==========================  ==============  ==================

The cycle model's figures are those of the specification, section 9.6.
Each revision is built and collected by its own make targets, as given
below.

=============================  ===================================  ===================================
Item                           Base revision                        ECO revision
=============================  ===================================  ===================================
Bank                           ``build/accb_bank``                  ``build/accb_bank_eco``
                                                                    (``make eco-bank``)
Drain                          ``build/accb_drain``                 the base drain
Top database, netlist,         ``build/accb_top``                   the base top's
parasitics and SDC
Top GDS                        ``build/accb_top/6_final.gds``       ``build/accb_top_eco/6_final.gds``
                                                                    (``make eco-top``)
Sign-off configurations        ``signoff/accb_bank.toml``,          ``signoff/accb_bank_eco.toml``,
                               ``accb_drain.toml``,                 ``accb_top_eco.toml``
                               ``accb_top.toml``
Hand-off                       ``make handoff-base``,               ``make handoff-eco``,
                               ``build/handoff/base``               ``build/handoff/eco``
=============================  ===================================  ===================================

The ECO top is the base top's routed database with the ECO bank in place
of the base bank. Only its GDS is streamed again, and that stage stops
when the ECO bank's abstract differs from the base bank's. The top's
netlist names the bank by its module name, so the ECO revision is the top
netlist read with the ECO bank's netlist or models.

11 Hand-off
===========

``make handoff`` collects both revisions, and ``make handoff-base`` or
``make handoff-eco`` one of them. Each file depends on its source in the
build folder, so make first builds what is missing. In a build folder
without final databases that starts every stage of the flow and takes
hours. The folder of each revision holds the files given below, where
LEVEL is ``accb_top``, ``accb_bank`` or ``accb_drain``.

==========================================  ===================================================
File                                        Content
==========================================  ===================================================
``gds/LEVEL.gds``                           GDS of each level. The top's holds both
                                            partitions' layouts.
``lef/LEVEL.lef``                           abstracts of the two partitions
``lib/LEVEL_ss.lib``, ``_tt``, ``_ff``      timing models of the two partitions
``verilog/LEVEL.v``                         final netlists, without fill and tap cells
``spef/LEVEL_ss.spef``, ``_ff``             parasitics of the SS and FF corners, one
                                            extraction
``sdc/LEVEL.func.sdc``, ``.shift.sdc``      constraints of the two modes
``sdc/LEVEL.final.sdc``                     functional constraints as the final stage
                                            wrote them, with propagated clocks
``odb/LEVEL.odb``                           routed OpenROAD databases
``script/``                                 ECO revision only, the RTL patch and the
                                            layout ECO script
``README``                                  what each file is, and the commit collected
                                            from
``MANIFEST``                                SHA-256 of every other file
                                            (``sha256sum -c MANIFEST``)
==========================================  ===================================================

The mode SDCs source the sign-off command's SDC helper, named by the
environment variable ``SIGNOFF_SDC``, when ``at_mean_arrival`` is not
defined, so they need that helper or a definition of their own. The final
SDCs need neither. The kit ships no
layout of the SRAM, so the 32 ``fakeregfile_128x64`` cells in a copy's
GDS are empty and must be filled from the SRAM's own layout at the chip.

The target fails on a missing or empty source, and on a file in the
folder that is not on its list. ``make clean-handoff`` removes both
folders. On the r27 build folder it collected both revisions, 936 MB
(base) and 937 MB (ECO), and both manifests check.

No abstract and no timing model of ``accb_top`` itself is written. The
chip must write them from the top's database, as the flow writes the
partitions' views, and that has not been done or checked.

12 Known limitations
====================

Every level of both revisions is signed off (r27, on r26's partitions
and the rebuilt top), and the project's own checks pass on them, flat
timing across the levels among them.
The open items that concern integration are given below.

=========================================  ====================================================
Limitation                                 Figure
=========================================  ====================================================
Flat hold at FF                            +2.3 ps inside the drain (r27), where the
                                           drain's own sign-off reads +3.9 ps
SRAM model                                 typical corner only, with a 10% derate (section 9)
SRAM layout                                none in the kit, 32 empty cells per copy
FF parasitics                              the SS extraction, since the kit has one rule set
Top abstract and timing model              not written (section 11)
Placement other than R0                    not checked
=========================================  ====================================================
