.. ===========================================================================
.. checks.rst : checks run beside the sign-off command
.. ===========================================================================

=================
ACCB Own Checks
=================

1 Scan shift and four-state simulations
=======================================

1.1 Scan shift
--------------

Each hardened level is simulated from its gate netlist in shift mode
(``scan_en`` and ``test_mode`` at 1, resets released, both clocks at 10 ns).
A random bit stream is shifted into every ``scan_in`` for the longest chain
plus 128 cycles. For every ``scan_out`` the bench finds the shortest delay and
the polarity at which its own ``scan_in`` stream comes back, and requires them
to equal the chain's traced length and the parity of its inversions. Every
SDFH stage inverts, because the cell has only ``QN``.

The lengths come from ``scripts/scan_chains.py``, which follows each
``scan_out`` back through ``QN`` to ``SI``, buffers and inverters until it
reaches a ``scan_in``. At the top it steps through a partition's chain from
that partition's own netlist. The same script also holds every chain to the
rules below and writes the bench.

* ``scan_out[i]`` is fed from ``scan_in[i]``, and no input feeds two chains.
* A chain holds at most 395 flops in ``accb_bank`` and at most 400 elsewhere,
  counted through the partitions at the top.
* Every ``CLK`` pin of a chain reaches the same clock port through buffers
  and clock gates.
* Every scan flop is on exactly one chain, and every other flop is a
  ``DFFASRHQN`` reset synchronizer stage.
* A synchronizer's first stage is followed by its own second stage, so no
  chain ends on it.

The simulator is Icarus, so a chain that holds an unknown fails. Cell
functions are read from the kit's typical Liberty by Yosys. The clock gate,
which that leaves out, is a latch model in the generated bench, and the SRAM
is ``models/fakeregfile_128x64.sv``. Verilator was tried first, but its build
of the bank alone took 327 s on two threads against 11 s for Icarus. The top
is simulated with four bank and one drain netlist, about 213,000 cells besides
taps and 32 SRAMs, so no partition is replaced by a model.

The netlists are set by ``BANK_NETLIST``, ``DRAIN_NETLIST`` and
``TOP_NETLIST`` and default to each level's ``6_final.v``.

1.2 Four-state simulation
-------------------------

``accb_top`` is simulated in Icarus from its RTL, with every register and
SRAM word unknown at the start. Icarus can't parse the RTL's concurrent
assertions, so Yosys elaborates the RTL (``read_slang --ignore-assertions``,
then ``proc`` alone) and writes it back as Verilog. The target fails if that
output contains an ``initial`` block or an initialized register. Because
``proc`` turns every ``if`` into a multiplexer, an unknown select gives an
unknown output where the RTL would take the ``else`` branch, so the model is
more pessimistic than the RTL.

Both resets are asserted together 2 ns into the run and held for 30 ns, the
specification's minimum. The traffic is one class-0 tile of 32 rows, its 64
exponents, the drain of 512 result transfers, and ring reads of ``ID`` and
``TILES``, whose status and data are checked. Every payload input is unknown
while its valid is low.

The outputs below are checked in every cycle from the first edge of their
clock after their reset port is released. That window is stricter than
waiting for the synchronizers.

=================  ==========  ============================================
Clock              Sampled     Outputs
=================  ==========  ============================================
``core_clk``       falling     ``arr_ready``, ``exp_ready``, ``res_valid``,
                               and ``res_data`` while ``res_valid`` is high
``ring_clk``       falling     ``ring_out_valid``, ``ring_out_tag``,
                               ``ring_out_status``, ``ring_out_rdata``
=================  ==========  ============================================

1.3 Targets
-----------

The make targets are listed below. Each fails when its check fails or can't
run, including a compiler warning, a missing file or the time-out
(``SIM_TIMEOUT``, 1800 s a simulation). A negative target passes only when
the check fails on its bad input for the expected reason.

======================  ====================================================
Target                  Runs
======================  ====================================================
``scan-shift``          the scan check on the bank, the drain and the top
``scan-shift-fault``    the bank check on a copy made by
                        ``tests/faults/swap_scan_links.py``, which exchanges
                        the ``SI`` nets of one flop in each of the first two
                        chains
``fourstate``           the four-state simulation
``fourstate-fault``     the four-state simulation on RTL from which
                        ``tests/faults/result_count_reset.sed`` removes the
                        reset of the result buffer count
======================  ====================================================

1.4 Results
-----------

The final netlists did not exist yet, so the scan runs were made on netlists
written from the flow's databases: the bank after clock tree synthesis, the
drain after post-tree repair, and the top after placement. Times are for one
core each.

The scan results are given below.

==============  ======================  ======  ===========  ========  ======  =======
Level           Netlist                 Chains  Length       Own       Result  Time
                                                             flops
==============  ======================  ======  ===========  ========  ======  =======
``accb_bank``   ``4_1_cts``             29      359 to 385   11,139    pass    1.5 min
``accb_drain``  ``4_2_repair``          18      311 to 316   5,683     pass    1.0 min
``accb_top``    ``3_place``, with the   144     170 to 385   3,285     pass    8.2 min
                partitions above
==============  ======================  ======  ===========  ========  ======  =======

At the top, chain 0 is the ``ring_clk`` chain (170 flops), chains 1 to 9 hold
the top's other flops (339 to 347), and chains 10 to 143 pass straight through
to the banks' and the drain's own chains. Both two-flop synchronizers of the
ring crossing were found with their stages adjacent. A chain of odd length
returns the pattern inverted. Only the drain's first 17 chains (316 flops) and
the ``ring_clk`` chain have even lengths and return it true.

The four-state run passed. It checked 791 core cycles and 70 ring cycles,
with 32 rows, 512 result transfers and both ring reads correct, in 25 s.

The negative runs gave these lines.

======================  ====================================================
Target                  Lines
======================  ====================================================
``scan-shift-fault``    ``FAIL chain 0: scan_out[0] is fed from scan_in[1]``
                        from the tracer, and
                        ``SCAN SHIFT FAIL accb_bank: 2 of 29 chains`` from
                        the simulation
``fourstate-fault``     ``FAIL 34.632 ns: res_valid is unknown``, 2.6 ns
                        after the release, and ``FOURSTATE FAIL: time-out at
                        5000.000 ns, 16510 unknown outputs``
======================  ====================================================

1.5 Not checked
---------------

* The simulations have no delays, so hold on the shift paths rests on the
  ``shift`` mode timing of the sign-off command.
* Capture through the functional logic and fault coverage are not simulated.
* The figures above rest on pre-route netlists. The runs on the final
  netlists are in section 3.
* The four-state run covers both resets together from an unknown start.
  Each reset alone, in mid-traffic, is left to the main testbench, and
  internal registers and ``scan_out`` are not checked for unknowns.

2 Layout checks and flat timing
===============================

2.1 Layout targets
------------------

``scripts/check_layout.tcl`` reads the final database of one level in
OpenROAD and holds it to the layout targets that the sign-off command does
not measure. It prints one line of figures, then a ``FAIL`` line for every
miss, and exits with an error if there is any. The targets are given below.

===============  ===========  =====================  ============================================
Target           Level        Limit                  Measured as
===============  ===========  =====================  ============================================
Utilization      bank         52% within 1 point     standard cells with taps and row ends, plus
                                                     macros, over the core area, as defined in
                                                     section 1 of the floorplan derivation, on
                                                     the placed partition (``PLACED``)
Utilization      drain        58% within 1 point     as for the bank
SLVT share       every level  at most 28%            cells whose master ends in ``_SL``, over
                                                     all standard cells except taps and fill
Outline          top          1.5 to 1.7             die height over die width
Keep-out         top          empty, at least 10%    as described below
Channels         top          at most 12 um          as described below
Pin sides        every level  the group's edge       as described below
===============  ===========  =====================  ============================================

Fill and decap cells (LEF class ``CORE SPACER``) are left out of both the
utilization and the SLVT share, and taps (``CORE WELLTAP``) are left out of
the share. Utilization is a floorplan target, so the make targets give the
partition's placed database as ``PLACED`` and the script judges that one.
The database under check (normally the final one) reports its own figure
beside it, about five points higher after the tree and hold repair.

The keep-out is read from the database. It is the placement blockage that
reaches the north-east corner of the die, and it must hold at least 10% of
the outline. Each layer from M1 to M7 must carry an obstruction that covers
the whole box. No cell, signal wire or via, supply shape or pin on M1 to M7
may overlap its interior.

A channel is the gap between two partitions whose edges face each other with
no third partition between them. The top has five: three between stacked
banks and two between the drain and banks 0 and 1. Each must be at most
12 um wide, and the top must hold exactly five partitions.

Every signal port must be placed on the edge of its group, as the floorplan
derivation gives it (sections 2.3, 3 and 4.2). The groups are name patterns
in ``scripts/pin_sides.tcl``, which the target check of section 4 reads too,
and a port that matches no pattern fails. A pin is taken to be on the die
edge nearest to the centre of its shapes.

The top's scan ports are on the south edge, except those of the top's own
chains that the chain stage moves to the west edge (floorplan derivation,
section 4.2). The check follows each scan port's net through buffers and
inverters to the flop at its end of the chain, the flop whose ``SI`` it
feeds or whose ``QN`` drives it. A port must be on the west edge when that
flop's ``SI`` pin lies within the top's ``scan_pins_west`` setting (12 um)
of the west edge, as the chain stage measures it, and on the south edge
otherwise. The ports of the partitions' chains, and every scan port before
the chains are stitched, therefore belong on the south edge. The chain
stage measures the ends after global placement, and the check on the
database under check. The ends lie in the 10.044 um staging strip or far
east of it, so the later stages do not move one across the line.

For each partition the check also prints the placed utilization and the
final density (standard cells over the core area that the macros leave
free) of both databases, and a table of the cells added after placement
by kind, with their count, area and points of utilization: hold buffers,
clock buffers, clock gate copies, repair buffers and resized cells.

The constraints set no limit on clock-path transition
(``set_max_transition -clock_path``), so no clock slew is measured here.
The sign-off command holds clock pins to its own limit at the typical corner.

2.2 Flat timing
---------------

``scripts/flat_timing.tcl`` times the three levels as one design in OpenSTA,
in one session for each mode and corner. A session reads the kit's Liberty of
its corner in all three Vt flavours and the SRAM's typical view. It reads the
netlist of every level and links ``accb_top`` with the partitions as
netlists, not as their timing views, so every path runs through the cells of
each level. Taps, fill and decap cells may remain as black boxes. The top's
parasitics are read as they are, and those of a partition once for each of
its instances with ``-path``. Then the top's constraints of the mode
(``constraints/accb_top.func.sdc`` or ``.shift.sdc``) are read with clocks
propagated, and the SRAM's 10% derate, which only the bank's constraints
carry, is set again.

The sessions are listed below.

=======  ======  =====================================
Mode     Corner  Check
=======  ======  =====================================
func     SS      setup, port register skew
func     FF      hold, port register skew
shift    SS      setup, port register skew
shift    FF      hold, port register skew
=======  ======  =====================================

Each session prints the 20 worst endpoints and the total negative slack.
It then lists the 20 worst endpoints that are reached through a partition
pin, with their startpoints, and reports the worst of these paths in full.
A session fails in each of the cases below.

* A netlist or SPEF file is missing, or the SPEF reader stops or warns, for
  example about a pin that the netlist doesn't have on that net.
* A cell other than a tap, fill or decap cell has no timing view, or the
  link leaves a partition empty.
* A driver with a load has no parasitics. Drivers without a load, such as
  spare tie cells, are left out.
* A slack is below zero.
* A port register lies outside the skew limit of section 2.3, or the clocks
  are ideal, so that the skew can't be judged.
* The mode's constraints can't be read.
* A register clock pin has no clock arrival in the session.

Each session also judges slew and capacitance at every cell pin of the
three levels against the kit's Liberty limits (320 ps of transition, and
each output's capacitance limit), because the partitions' timing views
carry no limit on their pins and the top's sign-off therefore does not
judge a net from one partition to another. It lists every partition pin
with the worst slew of the cells on its own side and the capacitance of
its net, and fails on each pin over a limit, naming the partition pin
that it stands behind. It also fails when the report lists a different
number of pins over a limit than the timer counts, when a limit report
finds no pin at all, or when a partition pin's cells have no slew. The
worst register clock-pin slew is printed only, because the 60 ps limit
applies at the typical corner, which these sessions do not load.

The shift sessions read the top's shift constraints as they are delivered.
These take the ``SE`` pin of every clock gate as 0 (ACCB Integration Notes,
section 8), because OpenSTA passes no rising edge through the kit's gate
while ``SE`` is 1 and the registers behind the gates would have no clock.
``flat-timing-fault`` also runs the shift session at FF on a copy of those
constraints without that case, made by ``tests/faults/gates_held_open.sed``,
and requires ``register clock pins have no clock arrival``.

The top's port budgets count from the mean clock arrival at the registers.
In a flat session that mean covers the registers of all levels, whereas the
top's own sign-off run counts from the top's registers alone, so slack at the
top's ports differs between the two.

2.3 Port register skew
----------------------

A register is on a partition port path when it launches into a partition
pin, which is found by fan-in, or captures a timed path through one. Its clock
arrival is taken midway between the early and the late arrival. The mean is
taken over all registers of the clock in every level, without the SRAMs. Each
port register must lie within the larger of 5% of the clock period and 30 ps
of that mean. This is the sign-off bar for the port registers of one level,
applied across the hierarchy. It gives 44.4 ps for ``core_clk`` in ``func``
and 500 ps for both clocks in ``shift``.

2.4 Targets and inputs
----------------------

The make targets are listed below. Each fails when its check fails or can't
run. A fault target passes only when the check fails on its bad input with
the expected lines.

=================================  ===============================================
Target                             Runs
=================================  ===============================================
``check-layout-<level>``           the layout check on one level's database
``check-layout``                   the layout check on all three levels
``check-layout-<level>-fault``     the layout check on the copies that the
                                   generators of section 2.5 make of that level
``flat-timing``                    the four flat sessions
``flat-timing-fault``              the ``func`` session at SS on the bad inputs
                                   of section 2.5, and the ``shift`` session at
                                   FF without the gates' case (section 2.2)
=================================  ===============================================

The inputs are make variables. Their defaults are the files that the flow
writes, and they can be set on the command line, for example to the netlist
and parasitics that the sign-off command writes under ``build/signoff``.

============================  ===================================================
Variable                      Default
============================  ===================================================
``LAYOUT_ODB_<level>``        ``build/<level>/6_final.odb``
``FLAT_NETLIST_<level>``      ``build/<level>/6_final.v``
``FLAT_SPEF_<level>``         ``build/<level>/6_final_%.spef``, where ``%``
                              stands for ``FLAT_SS_NAME`` (``ss``) or
                              ``FLAT_FF_NAME`` (``ff``)
``FLAT_CLOCKS``               ``propagated``, or ``ideal`` before the tree
``LAYOUT_DIR``                ``build/layout_checks``, for logs and bad copies
============================  ===================================================

2.5 Fault inputs
----------------

Each generator in ``tests/faults`` writes a broken copy of a good input. The
generators and the lines that their fault targets require are given below.

===========================  ===========  ==============================================
Generator                    Levels       Required lines
===========================  ===========  ==============================================
``swap_slvt.tcl``            all          ``SLVT share``, after every third standard
                                          cell is swapped to its SLVT master
``drop_cells.tcl``           bank, drain  ``utilization``, after every tenth standard
                                          cell is removed from the placed database
``intrude_keepout.tcl``      top          ``lies in the keep-out``, ``routed in the
                                          keep-out`` and ``shapes in the keep-out``,
                                          for one cell moved into the box, one M4
                                          signal wire and one M5 supply strap across it
``widen_channel.tcl``        top          ``channel of``, with the drain moved 3.024 um
                                          east
``stretch_outline.tcl``      top          ``outline height``, with the die widened by
                                          20 um to the west
``move_result_pin.tcl``      drain, top   ``out_data[64] is on the west edge instead
                                          of the east`` (``res_data[64]`` at the top),
                                          with that pin moved to the west edge
``swap_scan_pin_edges.tcl``  top          ``scan_in[145] is on the west edge instead of
                                          the south`` and ``is on the south edge
                                          instead of the west``, with the last scan
                                          input, which feeds the drain, moved to the
                                          west edge and the first scan port on the
                                          west edge moved to the south edge
``slow_partition_edge.tcl``  bank         ``setup slack``, ``port register``, ``loaded
                                          nets carry no parasitics`` and ``warnings
                                          reading the parasitics``, for a bank netlist
                                          with 60 buffers after ``in_valid`` and 8
                                          before the clock pin of the register behind
                                          ``in_ready``, read with the good bank's SPEF
``weak_edge_driver.tcl``     top          ``slew`` at the cell behind the partition pin
                                          that the generator names, after the top
                                          buffer whose wire reaches farthest into a
                                          partition pin is swapped to HB1xp67
===========================  ===========  ==============================================

``flat-timing-fault`` also runs the session with the drain's netlist missing
and requires ``netlist of accb_drain not found`` and ``u_drain (accb_drain) is
empty``.

2.6 Results
-----------

No final database existed yet, so every check was run on copies of the
placed databases (``3_place.odb``). The flat sessions read netlists written
from them by ``write_verilog`` without the cells that have no signal pins,
with ideal clocks. They were run once without parasitics and once with
parasitics that ``estimate_parasitics -placement -spef_file`` wrote for each
level, one file for both corners. Figures from the second run are estimates.
Each run used one core.

The layout check results are given below. All three passed, in 21 s
together with the fault targets.

===============  ============  ===================  ==========================================
Level            Utilization   SLVT share           Top targets
===============  ============  ===================  ==========================================
``accb_bank``    52.6%         0.0% of 38,002       none
``accb_drain``   58.5%         0.7% of 31,122       none
``accb_top``     none          0.4% of 11,394       aspect 1.600, keep-out 49.356 x 200.025 um
                                                    (10.0%), 5 channels, widest 10.044 um
===============  ============  ===================  ==========================================

The flat timing results are given below. Without parasitics every session
failed on the three missing files and 194,320 loaded nets, and every session
failed on ideal clocks. A session took 1.8 to 3.5 min, depending on the
load of the machine.

=======  ======  ====================  =================================  ====================
Mode     Corner  No parasitics (ps)    Estimated parasitics (ps)          Worst crossing,
                                                                          estimated (ps)
=======  ======  ====================  =================================  ====================
func     SS      66.3                  -89.0 at ``fold_req``, TNS -265.9  -89.0
func     FF      -16.3 at SRAM         -14.5 at SRAM ``waddr_in``         17.4
                 ``raddr_in``
shift    SS      3,806.9               3,412.1                            3,412.1
shift    FF      -16.3 at SRAM         -14.5 at SRAM ``waddr_in``         38.0
                 ``raddr_in``
=======  ======  ====================  =================================  ====================

The hold misses lie inside the banks, at SRAM address pins that have no hold
repair before the clock tree. The setup miss crosses the bank's edge. It runs
from ``fold_done`` in ``u_bank0`` to the top's ``fold_req`` register, as
below, and also ends at ``fold_hold`` (-83.0 ps) and ``arr_ready_reg``
(-76.3 ps).

.. code-block:: text

     2    2.5   41.2   67.0   67.0 v u_bank0/fold_done$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    6.7   48.1   75.6  230.5 ^ u_bank0/output3019/Y (BUFx2_ASAP7_75t_L)
     2   26.0  105.6   62.7  293.1 ^ place2407/Y (BUFx3_ASAP7_75t_L)
     3   31.8   33.0   32.1  672.1 v place1996/Y (BUFx6f_ASAP7_75t_L)
                15.6    0.0  922.3 ^ fold_req$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             -89.0   slack (VIOLATED)

The bank's part, 230.5 ps, is within its 40% share (344.7 ps), and the top's
part, 691.8 ps, is over its 60% share (517.1 ps). The top's own timing of the
same database, with the bank's timing view, gives this path +131.8 ps,
because the view's arc from ``core_clk`` to ``fold_done`` adds only 10.0 ps
there. Its table gives 201.6 ps, and its ``core_clk`` pin carries a clock
tree insertion (``max_clock_tree_path``) of 201.7 ps.

The fault runs gave the lines below.

===================================  ============================================================
Target                               Lines
===================================  ============================================================
``check-layout-accb_bank-fault``     ``FAIL SLVT share 32.9% (12485 of 38002 cells) is over 28%``
                                     and ``FAIL utilization 48.7% is more than 1 point from 52%``
``check-layout-accb_drain-fault``    ``FAIL SLVT share 33.8% (10520 of 31122 cells) is over 28%``
                                     and ``FAIL utilization 52.7% is more than 1 point from 58%``
``check-layout-accb_top-fault``      ``FAIL SLVT share 33.5% (3818 of 11394 cells) is over 28%``,
                                     ``FAIL cell _08338_ (INVx1_ASAP7_75t_L) lies in the
                                     keep-out``, ``FAIL net _00000_ is routed in the keep-out on
                                     M4``, ``FAIL supply net VDD has shapes in the keep-out on
                                     M5``, ``FAIL channel of 13.068 um between u_bank0 and
                                     u_drain is over 12 um`` and ``FAIL outline height over width
                                     is 1.481, outside 1.5 to 1.7``
``flat-timing-fault``                ``FAIL 2 warnings reading the parasitics of u_bank0 from
                                     ...`` (and of the other three banks), ``FAIL 284 loaded nets
                                     carry no parasitics, first driven by
                                     u_bank0/fault_delay_0/Y``, ``FAIL setup slack -42727.3 ps
                                     at u_drain/g_stream[7].u_stream.u_remainder_gate.u_icg/ENA
                                     in func at SS`` and ``FAIL port register
                                     u_core_rst_sync.stage2$_DFF_PN0_/CLK of core_clk is
                                     -23264.6 ps from the mean, over 44.4 ps``, then ``FAIL
                                     netlist of accb_drain not found`` and ``FAIL link of
                                     accb_top: u_drain (accb_drain) is empty``
===================================  ============================================================

2.7 Not checked
---------------

* The figures above rest on placed databases, which carry no signal wires.
  The runs on the final databases are in section 3.
* The skew check has not run on a built tree. Its fault run used netlists
  without a tree and with clocks propagated, on which the good design fails
  too (mean arrival about 30 ns), so that run shows the check failing but
  not that it singles out the delayed register. The same holds for its setup
  line. With ideal clocks the same slow bank gives -826.3 ps at
  ``u_bank0/s1_row[4]``, behind ``in_valid``. The flat fault run must be
  repeated on the final netlists.
* Parasitics read with ``-path`` were tried only on OpenROAD's placement
  estimates, not on extracted files. The sign-off command's own SPEF uses
  ``|`` as divider where names hold a slash, and has not been read here.
* Coupling capacitance is not read, and clock slew is not measured.

3 Results on the final databases
================================

The own checks ran on the final databases of r27 (``runs/r27_ring_abort.rst``):
r26's partitions, built again from their stage inputs, and the top rebuilt
with the ring controller's mend. The ECO revision's checks ran in the same
folder with the ECO bank in place of the base bank. Their results are
given below.

=========================  ===================================  ===================================
Check                      Base revision                        ECO revision
=========================  ===================================  ===================================
``scan-shift``             pass: bank 29 chains, drain 18, top  pass: ECO bank 29 chains, top 146
                           146 (r27)                            (r27)
``fourstate``              pass (r27)                           pass on the patched RTL (r27)
``check-layout``           pass at every level, pin sides       pass on the ECO bank: 52.3% placed,
                           among them; bank 52.3% placed,       533 pins checked (r27)
                           drain 58.6%, top SLVT 0.3%, aspect
                           1.600, keep-out 10.0%, widest
                           channel 10.152 um (r27)
``flat-timing``, func SS   pass: setup +17.4 ps at              pass: setup +17.4 ps at
                           ``u_drain/element[68]`` (r27)        ``u_drain/element[68]`` (r27)
``flat-timing``, func FF   pass: hold +2.3 ps (r27)             pass: hold +2.4 ps (r27)
``flat-timing``, shift     pass at SS and FF with the shift     pass at SS and FF (r27)
                           SDCs as delivered (r27)
Slew at partition pins     292.9 ps at ``u_bank3/drain_start``  293.0 ps, 0 pins over (r27)
                           (SS), 0 pins over 320 ps (r27)
``eco-check``              n/a                                  pass: 51 added, 0 moved, 4
                                                                resized, 1 removed (r27)
=========================  ===================================  ===================================

``make eco-check-fault`` failed the ECO check on each of its six broken
copies with the expected message (r25).

4 Floorplan and scan targets in CI
==================================

4.1 Targets
-----------

``scripts/check_targets.tcl`` holds one level to the floorplan and scan
targets before routing. It prints one line of figures, then a ``FAIL`` line
for every miss, and exits with an error if there is any. The targets are
given below.

==================  ===========  ==============================================
Target              Level        Limit
==================  ===========  ==============================================
Routing layers      every level  top routing layer and supply pins on M6 in a
                                 partition and on M7 at the top
Utilization         bank, drain  52% and 58%, each within 1 point
Scan plan           every level  every flop but the reset synchronizer stages
                                 is a scan flop, and the level's chains hold
                                 them at 395 flops a chain in the bank and 400
                                 elsewhere. A partition has a scan input for
                                 each chain.
Pin sides           every level  as in section 2.1
SRAMs               bank         eight, each within one row of the north edge,
                                 its pin edge facing its partner's across a
                                 channel of 12 to 16 um
Outline             top          1.5 to 1.7, height over width
Keep-out            top          9.5% to 11% of the outline, blocked on M1 to
                                 M7 and free of cells
Channels            top          at most 12 um
==================  ===========  ==============================================

4.2 Inputs
----------

CI places the bank but neither the drain nor the top, so each level is
judged on the latest input that CI builds for it, as given below.

======================  ==============================  ==============================
Make target             Input                           Targets judged
======================  ==============================  ==============================
``ci-targets``          the bank's placed database      all
``ci-targets-drain``    the drain's pin stage           all but utilization
                        (``2_4_pins.odb``, with
                        ``STAGE=pins``)
``ci-targets-top``      the top's synthesized netlist   routing layers and pin sides
                        (``NETLIST``)
======================  ==============================  ==============================

The top's pin stage reads the partitions' final views, so CI judges the
top's pin plan instead. The check builds a block that holds only the
outline and the ports of the netlist, and runs the pin procedure of the
top's floorplan script on it, with the two placement commands replaced by
ones that note the edge of each pin. The partitions' sizes are taken from
their settings, and the partition pins beside which the top's pins are set
are given heights 2 um apart. No edge depends on either. Every port must
get a pin, as in the pin stage. No chain is stitched in the plan, so every
scan port belongs on the south edge.

Each make target has a fault target that must fail with the line given
below.

==========================  ====================================================
Fault target                Bad input and required line
==========================  ====================================================
``ci-targets-fault``        one SRAM turned by ``tests/faults/turn_sram.tcl``:
                            ``has no facing partner``
``ci-targets-drain-fault``  the pin stage with ``out_data[64]`` moved to the
                            west edge by ``tests/faults/move_result_pin.tcl``:
                            ``FAIL out_data[64] is on the west edge instead of
                            the east``
``ci-targets-top-fault``    the plan from a copy of the top's floorplan script
                            with ``res_valid`` sent west by
                            ``tests/faults/result_valid_west.sed``: ``FAIL
                            res_valid is on the west edge instead of the east``
==========================  ====================================================
