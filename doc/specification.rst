.. ===========================================================================
.. specification.rst : ACCB datasheet and implementation plan
.. ===========================================================================

==========================================================
ACCB Slice-Partial Accumulation Buffer: Specification
==========================================================

1 Design
========

The accumulation buffer (ACCB) receives rows of 32 INT32 slice partial sums
from an INT8 tensor array, adds each sum into a redundant 56-bit accumulator
for its output element and shift class, and converts each finished 32 x 32
tile to FP64. The chip carries 144 of these buffers, one per array. The block
is built in ASAP7 for 1.125 GHz (period 888.8 ps) at SS, 0.63 V, 100 C, and is
hardened in three levels.

The levels are listed in the table below.

=================  ==============  =====================  ==============================================
Level              Module          Instances              Contents
=================  ==============  =====================  ==============================================
top                ``accb_top``    1                      input staging, tile sequencer, ring controller
bank partition     ``accb_bank``   4 (``u_bank0`` to 3)   8 update lanes, arbiter, merge engine, 8 SRAMs
drain partition    ``accb_drain``  1 (``u_drain``)        carry resolution, class combination, FP64 lanes
=================  ==============  =====================  ==============================================

Bank partition ``u_bank<b>`` owns output columns 8b to 8b+7. The four bank
instances are identical and take no parameter override.

The sizing parameter is ``DRAIN_LANES`` in ``accb_pkg``. The RTL supports 1
and 2. The value 3 is not supported, because it needs 12 drain words per cycle
against 8 on the drain buses and 3 results per cycle against 2 on the output.

``DRAIN_LANES`` is 2. One lane converts one result per cycle, so a tile of
1,024 results would take at least 1,024 cycles against the drain-time limit
of 560.

The first plan estimated 23,000 cells for the bank partition, 19,000 for the
drain partition and 10,000 for the top, about 121,000 flat. That estimate
predates the remainder file (design review, case 16), which keeps three fold
remainders and a sticky bit for each of the bank's 256 elements (about 6,400
flops and their read multiplexer in each bank) and widens the drain's class
combination to 107 bits. The planned size is therefore that of the first
synthesis with the remainder file, given in the table below. Nothing is
padded or cut to approach the first estimate, and the cell limits of the
levels (46,000, 38,000 and 20,000) hold the planned size.

=================  ================  ==============  ==================
Level              First estimate    Planned size    Synthesized (r23)
=================  ================  ==============  ==================
Bank partition     23,000            38,100          38,111
Drain partition    19,000            29,600          29,623
Top                10,000            11,900          11,916
Flat               121,000           194,000         193,983
=================  ================  ==============  ==================

The flat count holds four banks. The synthesized counts are those of the
synthesis netlist, before scan insertion and layout.

2 Function
==========

2.1 Accumulator format
----------------------

An accumulator holds seven 8-bit limbs and one pending carry per limb. Limb i
has weight 2^(8i), and its pending carry has weight 2^(8i+8). The value is
taken modulo 2^56 as two's complement, so the carry of limb 6 has no weight.
The accumulator fills one 64-bit SRAM word as given in the table below.

==========  =====================================================
Bits        Field
==========  =====================================================
8i+7:8i     limb i (i = 0 to 6)
56+i        pending carry of limb i (i = 0 to 6)
63          always written as 0
==========  =====================================================

An update adds a 56-bit two's complement operand. For limb i, the lane forms
limb_i + operand byte i + pending carry of limb (i-1), with no carry into
limb 0. The sum is 9 bits wide. Its low 8 bits become the new limb, and its
top bit becomes the new pending carry of limb i. No carry crosses a limb.

The resolved value of a word is
V = (sum of limb_i x 2^(8i) + sum over i = 0 to 5 of carry_i x 2^(8i+8)) mod 2^56,
read as a signed 56-bit number.

2.2 Tile and classes
--------------------

A tile is 32 output rows by 32 output columns. Operand slices are numbered 0
to 6, least significant first, and a row of slice pair (i, j) has shift class
k = i + j (0 to 12) with weight 2^(8k). For each slice pair in class order,
the upstream normally sends each K-chunk as rows 0 to 31 in order. Within a
class, rows may come in any order and may repeat. A class change must come on
row 0, and while a fold is pending only after a row 31 of the class below,
which starts the fold stall (section 2.3). The last row of a tile carries
``arr_last``.

The tile sequencer keeps the current class ``tile_class`` (0 after reset and
after each drain). An accepted row is dropped and counted in ``PROTO_ERRORS``
when any of these holds:

* its class is below ``tile_class``;
* its class is more than one above ``tile_class``;
* its class is one above ``tile_class`` and ``arr_row`` is not 0;
* its class is one above ``tile_class`` while a fold is unfinished;
* its class is above 12.

A row that is not dropped and whose class is one above ``tile_class`` raises
``tile_class``. The last two rules keep a class change at a chunk boundary,
where the fold stall of section 2.3 applies. ``arr_last`` ends the tile
whether or not its row is dropped.

Four classes can be live, in four slots per row (slot = class mod 4). Each
bank keeps one live bit per row and slot (128 flops, shared by its eight
columns). An update or injection sets the live bit of its row and slot, a fold
read clears it, and the end of a drain clears all of them. An operation that
reads a slot whose live bit is clear, and that no older operation in flight
writes, reads zero.

2.3 Fold
--------

The tile sequencer keeps the fold base ``fold_base``, the lowest live class.
While ``tile_class`` - ``fold_base`` = 3 and ``tile_class`` is at most 11, a
fold of class k = ``fold_base`` into class k+1 is pending. When all four banks
report it done, ``fold_base`` rises by one. A 13-class tile therefore has 9
folds, of classes 0 to 8.

For each row r, in order 0 to 31, the merge engine of every bank:

1. issues a fold read of (r, k) in all eight SRAMs;
2. resolves each word to V (two pipeline stages), and splits it into the
   quotient Q = V >> 8 (arithmetic, 48 bits) and the remainder R = V mod 256;
3. writes R into byte (k mod 3) of the remainder file entry of (r, column),
   and updates the entry's sticky bit S (cleared when k is below 3, else ORed
   with whether the byte that R replaces was nonzero);
4. issues an injection of (r, k+1), an update whose operand is Q sign-extended
   to 56 bits, through the same lane pipeline as array updates.

The remainder file holds 3 bytes and a sticky bit for each of the 256
elements of a bank, in flops. The three newest fold remainders of each element
are therefore kept, and the drain uses them, so an element keeps every bit at
or above weight 2^(8(b-3)), where b is the fold base at the drain. For a
13-class tile, b is 9 and the kept range starts at 2^48, which is 56 bits
below a product of normalized operands (2^104). The sticky bit records whether
any remainder below that weight was nonzero. Because every remainder is
nonnegative, the dropped part lies in [0, 2^(8(b-3))) and is zero exactly when
the sticky bit is clear, so rounding stays correct whenever the rounding point
lies above the kept range's lowest bit. A result can therefore differ from
the correctly rounded one only where the sum's most significant bit lies
within 53 bits of 2^(8(b-3)), which for a 13-class tile means a sum below
2^101, or 4 to 6 bits of cancellation among products of normalized operands.
On 40 random product tiles (``scripts/gen_cases.py --random 40``) 13 of
40,960 results differed by one or more units in the last place.

Class k is complete when its fold starts, because the class has risen three
times since its last row. The result therefore does not depend on when a fold
runs.

A row of class k+4 must not be accepted before the fold of class k is written.
While a fold is pending, the top lowers ``arr_ready`` in the cycle after every
transfer with ``arr_row`` = 31. This is the fold stall. It is judged after the
updates of the transfer's own edge, so a row-31 transfer on the edge that
completes the last fold does not stall. The tile sequencer takes the row from
the port register on the next edge and asserts ``fold_hold`` to the banks from
that edge until the fold completes.

The top registers each bank's ``fold_done`` before use. The fold completes on
the second edge after the edge at which the last bank raises ``fold_done``,
one edge for the register and one for the completion. On that edge
``fold_base`` rises by one and ``fold_hold`` falls, and ``arr_ready`` rises
unless another block holds it. A completion is taken only once every
registered copy has been seen low since the previous completion, so the done
flag of one fold is never taken for the next. ``fold_req`` follows the pending
condition and may rise again on the edge after a completion.

A merge request is either a fold read or an injection. An injection of row r
may be requested two cycles after the fold read of row r is granted, and
injections are always granted in row order. A fold read of row r+1 may be
requested when the injection of row r has been granted, or, while
``fold_hold`` is high, when fewer than two rows have a granted fold read and an
ungranted injection. The injection request ranks above the fold read request.
Outside the fold stall at most one merge request is therefore raised at a time.
Inside the fold stall a fold takes two read slots per row and about 70 cycles.

2.4 Update pipeline
-------------------

The row pipeline is given below in core-clock edges from the acceptance edge
at the port. It is two edges longer than the plan's, because every top port is
registered next to its pin and every partition port at the partition edge.

=====  ===============  ===================================================
Edge   Place            Action
=====  ===============  ===================================================
0      top, west strip  ``arr_*`` captured in the port register
1      top, west strip  row taken by the tile sequencer and captured in the
                        lane register beside its bank (in the lane's skid
                        entry instead while the bank's ``in_ready`` is low)
2      bank, west band  partition input register (S1)
3      bank, channel    grant, slot lookup and hazard compare, SRAM read
                        address and enable registered (S2)
4      bank, SRAM       read address captured by the SRAM (S3)
5      bank, lane       read data registered, forward select for distances
                        2 and 3 applied ahead of the register (S4)
6      bank, channel    limb sum registered in the SRAM write register, with
                        the distance-1 forward applied ahead of the adder (S5)
7      bank, SRAM       write captured by the SRAM (S6)
=====  ===============  ===================================================

A row thus reaches its SRAM write 7 edges after acceptance when it is granted
at once, within the 8-cycle limit. Edge 8 is the margin for one cycle of hold,
in S1 behind a drain read or a forced merge grant (ECO revision, section 9.3),
or in the top's skid entry or port register after a bank lowers ``in_ready``.
The base revision holds no row. The port register was added after the top's first
tree (r08, r10), where the array control inputs ran through the sequencer's
drop logic into the lanes' clock gate enables and missed setup by 430 ps.

An update, injection or fold read granted at edge t reads at t+1. An older
operation granted at t-d writes at t-d+4, so the writes at distances 1, 2 and
3 are not yet visible to the read, including the one captured on the same edge.
They are forwarded:

* distance 1: the S5 sum register feeds the adder in place of the read data;
* distance 2: the S5 sum register is selected into the S4 read register;
* distance 3: a per-lane register holding the word written at S6 is selected
  into the S4 read register.

The newest matching source wins. The compare is on row and slot, is made once
per partition between the operation being granted (from S1 or the merge
engine) and the operations in S2, S3 and S4, and its selects are registered
and replicated to the eight lanes. Live bits are set and cleared at the grant,
not at the write, so a read granted four cycles after a write still sees the
slot as live. Fold reads are compared like
updates but never forward, because they do not write. An update may follow the
previous one to the same accumulator in the next cycle.

2.5 Bank arbiter
----------------

Each SRAM has one read port and one write port. Every update or injection read
produces exactly one write four edges later, and fold reads and drain reads
write nothing, so the write port is never oversubscribed. In every cycle the
arbiter gives all eight read ports of a bank to one requester, in this order:
drain read during the drain phase, then the operation in S1, then the merge
request. In the base revision updates therefore always win, and merges use
idle cycles and the fold stall. An operation in S1 that is not granted holds
there, and the S1 skid entry takes the next one. The bank's ``in_ready`` is a
register that is high while the skid entry is free.

The clock gates of the S1 and skid data registers open on free space alone:
S1 loads whenever it is free, and the skid entry whenever S1 holds and the
skid is empty. A load without a transfer is never marked valid. The gates
therefore do not wait for ``in_valid``, whose path from the port to a gate
clocked ahead of its registers missed setup by 184 ps after the first clock
tree (run r06).

The top's lane registers in front of each bank follow the same rule. A lane
register loads whenever it is free or its row leaves, and the skid entry
whenever the lane register holds and the skid entry is empty, so their gates
wait for neither the tile sequencer nor the port. The port register's fields
load in every cycle in which ``arr_ready`` is high.

The S1 hold is required as an ECO provision (section 9). In the base revision
it is reached only behind a drain read, which the tile sequencer never lets
meet an update, so base coverage excludes it with that reason and the ECO
revision's bench exercises it. The same holds for the top's skid entry in
front of each bank, which fills only when a bank lowers ``in_ready``, for
the port register, which then holds its row while a skid entry is full, and
for the reset synchronizers' ``test_mode`` bypass, which the functional
mode holds off.

2.6 Drain
---------

``arr_ready`` falls in the cycle after the ``arr_last`` transfer. The tile
sequencer starts the drain when all of these hold: every bank has written the
marker that follows the last row, no fold is pending, and all 64 exponents of
the tile are held. It then pulses ``drain_start`` with ``drain_base`` =
``fold_base``.

Each bank reads ``DRAIN_LANES`` columns at a time, the four slots of one row
over four cycles, and sends ``DRAIN_LANES`` words per cycle with each
element's three remainder bytes. A beat carries its element group index
(row x 8 / ``DRAIN_LANES`` + column group) and its slot. A slot whose live bit
is clear is sent as zero.

The drain partition has 4 x ``DRAIN_LANES`` streams. Each resolves the carries
of its word and adds it into the element's combined value

W = 2 x (sum over i = 0 to 3 of C(b+i) x 2^(24+8i) + sum over j = 1 to 3 of
R(b-j) x 2^(24-8j)) + S,

where C(c) is the resolved word of class c, R(c) the remainder of the fold of
class c (zero where b-j is negative), and S the sticky bit (zero where b is
below 4). W is exact in 107 bits two's complement. Slot s holds class b + ((s - b) mod 4). A completed element enters
the element queue (12 entries), from which ``DRAIN_LANES`` normalize-and-round
lanes convert it.

The element queue has room for the bursts of a full-rate drain. When
``res_ready`` holds results back and an element group finds the queue without
room for it, the drain partition drops the group, lowers ``drain_go`` and
holds ``drain_resume`` at the group's index. The banks stop reading while
``drain_go`` is low and restart at ``drain_resume`` when it rises, which the
drain partition does once the queue is empty. Beats whose index is not the one
expected are dropped. A beat set is taken only when all four banks present the
expected group and slot in the same cycle, and slots arrive in order 0 to 3.
The remainder entry is taken from the slot-3 beat. ``res_ready`` low therefore
stalls the drain without loss.

Conversion uses the row exponent er and column exponent ec of the element.
Each is an FP64 biased exponent, and a value of 0 (a subnormal row or column)
is taken as 1, because a subnormal's least significant bit weighs 2^-1074. The
result is the FP64 value of

W x 2^E, with E = max(er, 1) + max(ec, 1) - 2151 + 8 x (b - 3),

computed in 13 bits signed and rounded to nearest even, with gradual underflow
and overflow to infinity. W = 0 gives +0. A negative W that rounds to zero
gives -0. The table below lists the conversion cases for M = abs(W) with its most
significant one at bit n and x = n + E.

==================  =====================================================
Case                Result
==================  =====================================================
x >= 1024           infinity of W's sign
-1022 <= x < 1024   normal, significand round(M x 2^(52-n)); a carry to
                    2^53 raises x by one and may give infinity
x < -1022           subnormal, fraction round(M x 2^(E+1074)); a carry to
                    2^52 gives the smallest normal
==================  =====================================================

Results leave two per transfer on ``res_data``, the element with the lower
sequence number in bits 63:0. Elements are numbered in this order, outermost
first: row r (0 to 31), column group g (0 to 8 / ``DRAIN_LANES`` - 1), bank b
(0 to 3), lane l (0 to ``DRAIN_LANES`` - 1), for column 8b + ``DRAIN_LANES``
x g + l. With ``DRAIN_LANES`` = 2, transfer 4(4r+g)+b carries columns
8b+2g and 8b+2g+1 of row r.

The drain ends with the 512th result transfer at the port. The tile sequencer
counts a registered copy of each transfer, so ``drain_end`` is high in the
second cycle after the 512th transfer. ``drain_end`` clears the live bits in
every bank and sets ``tile_class`` and ``fold_base`` to 0. ``arr_ready`` and
``exp_ready`` rise in the next cycle.

2.7 Exponents
-------------

``exp_ready`` is high after reset. A transfer is captured in the exponent port
register, and one edge later it is written at ``exp_index`` (0 to 31 for rows,
32 to 63 for columns) in the drain partition's exponent file and in the top's
mask of written indexes. A repeated index overwrites.

Because the index is seen only in the port register, ``exp_ready`` falls in
the cycle after every transfer that is made while exactly 63 distinct indexes
of the tile are written or waiting in the port register. If that transfer
completes the 64 indexes, ``exp_ready`` stays low until the drain ends, so the
next tile's exponents never overwrite the tile about to drain. If it repeats
an index, ``exp_ready`` rises again one cycle later. The drain waits for all
64 indexes to be written, which is one edge after the completing transfer.

2.8 Throughput
--------------

With 13 classes, 49 slice pairs and 8 K-chunks a tile holds 12,544 rows. Each
of its 9 folds costs one fold stall of about 75 cycles (64 read slots, the
resolve and injection latency, and the ready turnaround), or 675 cycles. The
drain takes 512 cycles plus about 30 of pipeline, and the tile end waits about
10 cycles for the marker. A whole tile therefore runs at about 12,544 / 13,770
= 0.91 rows per cycle with the source always valid and ``res_ready`` high.

The fold stalls and the drain cost the same for any tile, about 1,200 cycles
together, so the figure of 0.9 rows per cycle holds from about 8 K-chunks per
slice pair. The table below gives the rate of two 13-class tiles from the first
row to the last result (base revision). The 8-chunk row is the testbench's
``workload`` run (r26). The others come from trial runs of the same test with
its chunk count changed, at commit 89e252f, and that change is not kept in
the testbench.

=======================  =====================
K-chunks per slice pair  Rows per 1,000 cycles
=======================  =====================
1                        566
2                        722
4                        839
8                        912
16                       954
=======================  =====================

``DRAIN_LANES`` = 1 would drain in about 1,060 cycles, against the drain-time
limit of 560, and give about 0.88 rows per cycle.

The sustained-workload run prints ``FIGURE rows_per_kcycle N``, the accepted
rows per 1,000 cycles from the first row of the first tile to the last result
of the second, and ``FIGURE drain_cycles N``, the cycles from the ``arr_last``
transfer of the second tile to its last result transfer. The second figure
includes the marker wait, so it bounds the drain time from above. In the ECO
revision the run also prints ``FIGURE fold_wait_max N`` (section 9.5).

3 Interfaces
============

3.1 Top ports
-------------

Each port group sits on one edge of the outline. Every top port is registered
in the top next to its pin.

========================  ====  =========  ===================================================
Port                      Dir   Width      Function
========================  ====  =========  ===================================================
``core_clk``              in    1          core clock, 888.8 ps
``core_rst_n``            in    1          core reset, asynchronous assertion
``ring_clk``              in    1          ring clock, 10 ns, asynchronous to core
``ring_rst_n``            in    1          ring reset, asynchronous assertion
``scan_en``               in    1          scan shift enable
``test_mode``             in    1          test mode, resets from the ports
``scan_in``               in    N          scan chain inputs
``scan_out``              out   N          scan chain outputs
``arr_valid``             in    1          array row valid (west)
``arr_row``               in    5          output row (west)
``arr_class``             in    4          shift class (west)
``arr_last``              in    1          last row of the tile (west)
``arr_sum``               in    1024       32 INT32 sums, column c in bits 32c+31:32c (west)
``arr_ready``             out   1          row accepted when high with ``arr_valid`` (west)
``exp_valid``             in    1          exponent write valid (north)
``exp_index``             in    6          0 to 31 rows, 32 to 63 columns (north)
``exp_value``             in    11         FP64 biased exponent (north)
``exp_ready``             out   1          exponent accepted when high with ``exp_valid`` (north)
``res_valid``             out   1          two results valid (east)
``res_data``              out   128        two FP64 results (east)
``res_ready``             in    1          results taken when high with ``res_valid`` (east)
``ring_in_valid``         in    1          ring request valid for one ring cycle (south)
``ring_in_write``         in    1          1 for a write (south)
``ring_in_tag``           in    4          request tag, returned in the response (south)
``ring_in_addr``          in    8          register address (south)
``ring_in_wdata``         in    32         write data (south)
``ring_out_valid``        out   1          response valid for one ring cycle (south)
``ring_out_tag``          out   4          tag of the request (south)
``ring_out_status``       out   2          response status (south)
``ring_out_rdata``        out   32         read data, 0 unless a read succeeded (south)
========================  ====  =========  ===================================================

The number of scan chains N is set by the scan plan of section 5.4.

Every external driver is ``BUFx2_ASAP7_75t_R`` and every external load 4 fF.
The ``arr_``, ``exp_`` and ``res_`` ports are timed against ``core_clk`` and
the ``ring_`` ports against ``ring_clk``.

3.2 Handshakes
--------------

``arr``, ``exp`` and ``res`` are valid/ready links. A transfer happens on a
rising edge of ``core_clk`` where valid and ready are both high. Each ready
and ``res_valid`` is the output of a register ANDed with ``core_rst_n``, so no
transfer completes on an edge at which the core reset is asserted. The ring
has no ready. Every request gets exactly one response, with the request's tag,
and the status codes are given below.

======  ===========  ===========================================================
Code    Name         Meaning
======  ===========  ===========================================================
0       OK           access done; ``ring_out_rdata`` holds read data
1       BUSY         refused: the core domain is in reset, or a request is
                     still crossing; the access was not made
2       ABORTED      a core reset came after the request was accepted and
                     before its response left; an aborted write may or may
                     not have taken effect
3       BAD_ADDR     no register at the address; nothing was changed
======  ===========  ===========================================================

A BUSY response leaves on the ring edge after its request. The response of an
accepted request leaves when the crossing completes, in the first ring cycle
that no BUSY response takes, so responses can overtake each other and the tag
identifies them. A request stays crossing until the acknowledge is seen low
again. Requests in the first two ring periods after ``core_rst_n`` is
released still get BUSY, because the core reset reaches the ring side through
a synchronizer. While no response is out, the ring output fields are zero,
except that a ring reset drops ``ring_out_valid`` at once and clears the other
fields at the first ring edge after ``ring_rst_n`` asserts.

Each port input is captured in a register next to its pin, with at most a
selection between next states formed from registers in front of it. The
exception is ``res_ready``, which must take effect at the edge of the
transfer. It selects whether the result port's head register (``res_data``
and ``res_valid``) loads the next pair from the top's result buffer, and
selects the buffer's next count, read pointer and ``out_ready``. Every pair
from the drain partition enters the buffer's store first, so the store's
clock gates never depend on ``res_ready``, and a pair reaches ``res_data``
two edges after the drain partition launches it at the earliest. The tile
sequencer counts a registered copy of the transfer.

The top captures every ``arr_`` field in a port register next to its pin on
the transfer edge, and the tile sequencer judges the row from that register
one edge later. ``arr_ready`` is high in a cycle only if a row in the port
register leaves it at the end of that cycle, which needs all of these after
the previous edge:

* every skid entry of the top's lanes is empty;
* the top is neither in the fold stall nor past the end of the tile;
* the port register holds no row with ``arr_last``, and no row with
  ``arr_row`` = 31 while a fold is pending.

A row transferred in such a cycle finds the port register empty or takes the
place of the row that leaves it on the same edge, so no row is lost or taken
twice. A row stays in the port register beyond the next edge only while a skid
entry is full. The third condition looks at the row captured on the previous
edge, so ``arr_ready`` falls in the cycle after a transfer with ``arr_last``,
or with ``arr_row`` = 31 during a fold, as it would if the row were judged at
the port.

3.3 Registers
-------------

The ring-visible registers are in the core domain and are listed in
``doc/interface.rst``.

3.4 Partition ports
-------------------

Every partition port is registered inside its partition, at the edge where it
enters, and every partition output comes straight from a register. A budget
across a partition edge is therefore a flop-to-flop split, given in section 8.
The partition ports are listed in ``doc/interface.rst``.

4 Memories
==========

Each bank holds eight ``fakeregfile_128x64`` macros (8.36 x 33.6 um, 210
signal pins on the M4 west edge, 1R1W), one per column, behind the wrapper
``accb_sram_128x64``. ``rclk`` and ``wclk`` are both on ``core_clk``, and
``wmask_in`` is tied high. The address is row x 4 + slot. The kit ships
Liberty for the typical corner only (clock to read data 218 ps, setup and hold
50 ps), so the macro arcs carry a 10% derate and every figure that rests on
them is an estimate. The kit's Verilog model has the wrong ports, so the
project keeps its own model, in which a read of the address written on the
same edge returns the old word.

5 Clocks, resets, modes and test
================================

5.1 Clocks
----------

``core_clk`` (888.8 ps) clocks everything except the ring controller's ring
side. ``ring_clk`` (10 ns) is asynchronous to it. The register access crosses
by a four-phase request and acknowledge handshake through two-flop
synchronizers. The request fields are held stable from before the request
rises until the acknowledge is seen, and the response fields likewise, so they
cross as qualified data.

5.2 Resets
----------

Each reset port is asserted asynchronously and released through a two-flop
synchronizer in each domain that uses it. Every other register uses a
synchronous reset where it has one, because no ASAP7 scan flop has an
asynchronous reset. Data registers that are written before they are read have
no reset. The enable of every clock gate in front of a register with a reset
includes the synchronous reset, so such registers see reset edges. Each
partition registers its ``rst_n`` once more, and a bank's ``in_ready`` resets
to 0, so it rises one cycle after the partition leaves reset. ``arr_ready`` and
``exp_ready`` rise at the third ``core_clk`` edge after ``core_rst_n`` is
released, or the fourth where the release falls in the synchronizer's setup
and hold window, so the first transfer can complete at the next edge.

=================  ==========================================================
Reset              Effect when asserted alone
=================  ==========================================================
``core_rst_n``     Clears the core domain: input staging, tile sequencer,
                   bank pipelines, live bits, fold state, drain partition,
                   result output, register file, and the core side of the
                   crossing. ``arr_ready``, ``exp_ready`` and ``res_valid``
                   fall at once. The ring side answers an accepted request
                   with ABORTED and every new request with BUSY until the
                   core domain is out of reset. SRAM contents, remainder
                   file and exponent file are not cleared; the live bits and
                   the exponent count make them unread.
``ring_rst_n``     Clears the ring controller's ring side and, through its
                   synchronizer, the core side of the crossing.
                   ``ring_out_valid`` falls at once. A request in flight is
                   forgotten without a response. The core domain carries on.
=================  ==========================================================

Each reset's minimum length is 30 ns, three periods of ``ring_clk``. It covers
the two synchronizer stages of the other domain and the core domain's reset
pipeline (the top's synchronizer output and one register stage in each
partition, three core cycles). A reset may start in any cycle, including any
cycle of a transfer between the clocks.

5.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 by case analysis and both clocks run at 10 ns. In
``func`` both are 0.

5.4 Scan and clock gating
-------------------------

Scan is full: every flop except the reset synchronizer stages is a scan flop.
Chains are stitched by location within each level, hold at most 400 flops (at
most 395 in a bank, leaving room for the ECO's flops, section 9.6), and never
mix clock domains. A synchronizer's stages stay adjacent in a chain, and no chain ends
on a first stage. Each level declares its scan ports in its RTL, with outputs
tied low until the flow stitches them. Chain i always runs from
``scan_in[i]`` to ``scan_out[i]``. At the top, the ports above the top's own
chains pass straight to the partitions' chains. In shift mode both resets
are held released and the functional inputs are don't-care.

After each reset is released, every one-bit output, every handshake valid
and ready, and the ring response (valid, tag, status and read data) are
known from the first edge of that domain's clock, and stay known.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``accb_clk_gate``, with
``SE`` on ``scan_en``. They gate the lane pipeline registers, the merge
engine registers, the remainder file (one gate per row and byte), the drain
stage registers, the exponent file (one gate per index) and the input staging
registers.

In the layout every gate is replaced, before the clock tree is built, by
``ICGx3_ASAP7_75t_L`` copies that each drive at most 12 registers of one
placement cluster. The copies are the tree's leaf drivers, so a gated
register is clocked through the same number of stages as a free one. The
tree builder otherwise gives each gated net a tree of its own and balances
the gates only coarsely, which left 100 to 200 ps between register groups
in the first tree of each partition (run r06). A copy's registers lie
within 20 um (half perimeter), which keeps its clock pins' slew low.

The tree builder clusters sinks by distance alone, so that a leaf buffer of
the bank took registers from two SRAM channels, or from a channel and the
strip beside the SRAM row, and its wire ran round an SRAM: 21 register
clock pins stood over the 60 ps limit at typical on two such leaves (run
r18). After the tree is built, a leaf buffer's sinks are therefore grouped
by the channel region that holds them, and every group past the largest
gets a copy of the buffer, driven from the same net, at its sinks' centre
and inside their region. A leaf buffer outside the one region that holds
all its sinks moves to their centre: two such buffers beside the SRAM row
gave 93 and 116 ps at SS on a trial route (run r20). At the top, a leaf
whose sinks' box overlaps a partition is halved along its longer side
until no group's box does: one leaf took a clock gate below the drain
with three in the column east of it, and its global route took 291 ps at
FF to the gate below (run r20).

The SRAMs' clock pins stay off the tree builder's trees. Each pin loads
25 fF and needs 50 ps of hold at every corner, and on the builder's macro
tree the SRAMs were clocked last, up to 519 ps after the edge against 296 ps
for the earliest register, so that hold repair put five delay cells on
every SRAM input and the bank missed setup by 121 ps through them. A spine
of four stages from the clock port clocks them instead: a BUFx24 by the
port, a BUFx24 under the middle of the SRAM row, a BUFx12f at the mouth of
each channel, and a BUFx12f per SRAM beside its clock pins, which drives
the SRAM's two clock pins. The SRAMs are then clocked about 100 ps before
their input registers at SS and at about the same time at FF (179 ps
against 178 ps for lane 0 on the routed bank, run r15), so that hold
repair still puts delay cells on some SRAM inputs. The spine's wires are not
scaled by the corner and its cells are, so a star of two stages with wires
of up to 215 um clocked the SRAMs ahead of their registers at SS but 23 ps
after them at FF, and hold repair then put a delay cell on every SRAM
input (run r15).

At the top, a trunk of repeaters runs up the vertical channel from the
clock port to a tap level with the middle of the banks' clock pins. From
the tap, equal branches reach the four banks' pins, one branch the
drain's pin, and each feed of the top's own registers has a branch from a
tap buffer of its own: the staging strip beside each bank, each channel
between banks, the vertical channel and the gap above the drain at each
bank's height, and the column beside and below the drain. Chains of delay
buffers at each feed and at the drain's pin bring the registers to the
arrival of the banks' registers (pin plus the bank's insertion delay from
its timing view). A feed holds registers of one side of the drain only,
and the tree builder builds the feeds' trees without its obstruction
handling: a feed that spanned the drain, and the builder, which moved that
feed's buffers across the drain, clocked the vertical channel's registers
through wires round the drain, and hold on the global route's parasitics
missed by 133.8 ps (runs r18, r19). The chains are set on placement
estimates; routed, the feeds east of the partitions came out up to 56 ps
later than the mean of the port registers at SS, so the ECO stage takes
delay buffers back out on the routed parasitics until no feed's port
registers stand more than half the 44.4 ps port skew limit after that
mean. A bar of 0.6 of a chain buffer (about 10 ps) left the result
registers so early that the ``res_ready`` paths into them missed setup
(run r20).

The ECO stage times the nets that it adds or changes on placement
estimates. At the top these came out up to 56 ps optimistic on nets
across the partitions, and the first sign-off run missed setup by 5.1 ps
on paths that the stage had timed at +13.0 ps (run r19). The stage also
took its port budgets before it read the extraction, which made its
setup at the bank's inputs 3.8 ps better than the final stage's (run
r20); it now reads the constraints again over the extracted wires. The
bank's and the top's ECO stages run twice, the second time on the first
round's own extraction. In the second round setup repair only sizes
cells and swaps their threshold voltage, and hold is mended only by the
smallest delay cell where the path has setup slack for it.

At the top, the tree stage repairs hold on a clock that placement
estimates give, and by the routed clock many of its delay cells are no
longer needed while they still cost the input paths their setup. On the
r25 top's route, 2,920 delay cells stood on paths with less than 30 ps of
setup slack, on which setup was -49.9 ps, and flat timing read -7.7 ps at
SS on an array input path through three HB4xp67 that kept 83.2 ps of
hold at FF. The first ECO round at the top therefore takes out each delay
cell on a path with less than 40 ps of setup slack where the worst hold
slack through it, less its own delay at FF, still leaves 20 ps: the 12 ps
kept at partition edges and 8 ps for the extraction. Its loads join its
input net. The rounds also keep 4 ps of hold at every endpoint of the
top, since the r25 top's last round timed a result register at +0.9 ps
where sign-off read -1.6 ps. In a trial on the r25 build folder (run
r26), the first round took 944 delay cells out, the top's slack check
passed with setup +9.9 ps at SS and hold +5.3 ps at FF, and flat timing
passed in both modes at both corners. The from-empty build of r26 gave
the same top, byte for byte, and its sign-off passed. The partitions'
rounds are unchanged.

Cells that repair inserts between a channel register and its SRAM join the
channel's placement region before each legalization. The legalizer
otherwise moves them out of the channel.

6 Floorplan
===========

The floorplan follows the data flow from west to east. The array input is on
the long west edge, the FP64 output on the east, exponents on the north and
the ring, clocks, resets and scan on the south. The north-east corner, 10% of
the outline, is kept free of cells and of routing on M1 to M7 for the die's
thermal and process monitor. The outline is about 1.6 times as tall as wide.
Partitions route on M1 to M6 and the top on M1 to M7. Plain channels between
partitions are at most 12 um wide.

The outline and the partition sizes are derived from the first synthesis in
``doc/floorplan.rst``, and utilization is judged on the placed partition. In
a bank the eight SRAMs stand in
one row along the north edge, in facing pairs around their input-register
channels, and the lanes, the input band and the drain read mux share the
free band below them. Two rows along the north and south edges, as first
planned, overflowed global route over the SRAMs (run r07).

Each bank keeps a route strip for the top: within 12 um of its east edge
it routes no signal on M5 or M6, and its abstract leaves those layers open
there except for its straps, which stand as supply pins. This is a change
to the plan, which gave the top no layer over a bank below M7. Banks 2 and
3 stand wholly above the drain, so their 376 drain bus signals must pass
the drain's north end, and the 10 um channel beside it could not carry
them: the top's global route failed with 26,247 overflows (run r17). The
top also places no cells in the channels between banks west of the
strips, nor in the vertical channel beside the drain's north end, and the
ports of its own scan chains that end in its west staging strip stand on
the west edge beside them. With these the top's global route reached zero
overflow (run r18).

7 Power
=======

Partitions use M1 and M2 rails with M5 and M6 straps, M5 crossing the SRAMs'
M4 supply pins, and present their supply pins on M6. The top adds M7 straps
over everything except the keep-out and joins the partitions' M6 pins from
them. The 3% static drop is shared as 1.0% in each partition and 2.0% in the
top, since the drops of the levels add. Each SRAM is taken at 1.5 mW.

East of the vertical channel the top's M5 VSS straps stop 0.56 um below
the keep-out, short of the VSS rail on the north edge of the last row
under it, because a via stack on that rail would come within 0.022 um of
the keep-out's M5 obstruction. That rail then reached the grid only along
its own M1 and M2 from the channel's straps, and a clock leaf buffer on
that row read 5.3% of drop (run r27). The top's fill stage therefore
extends each of those straps over the rail and gives it a copy of the
strap's own rail via stack, ending under the keep-out's edge. The grid
stage itself is to reach that rail when the top is next rebuilt from its
floorplan.

8 Timing
========

Setup uncertainty is 27 ps and hold 8 ps, with 5% OCV, at SS and FF. The kit
has one extraction rule set, so both corners use the same extraction. Signals
are LVT. SLVT is used only on failing paths and stays under 28% of cells.

A partition port runs from a register in one level to a register in another.
Of the 888.8 ps period less 27 ps uncertainty, the partition side of an input
gets 40% and the outside 60%, and an output the reverse, so that the longer
share covers the top-level wire. Each boundary also carries a 20 ps minimum
delay budget for hold.

A partition's timing view carries no derate on the partition's own clock
and data paths. Timed flat, hold at ``u_bank1/in_row[0]`` was 11.5 ps worse
than on the bank's view (-5.0 ps against +6.5 ps at FF, run r19), which is
about 5% of the bank's 176 ps clock latency and 47 ps input path there.
After routing, the top therefore repairs hold to 12 ps of slack at
partition input pins and at its own registers launched from a partition
(flat timing read -5.0 ps from ``u_drain/out_data[113]`` into the result
registers where the top's ECO stage had +4.6 ps on the drain's view, run
r21), and elsewhere to zero.

A partition's timing views are written one corner a session, from its
functional SDC with no driving cell on any port: a driver on the clock
port adds its delay to every arc, and a driver on the data inputs gives
every row of an input's setup and hold tables the driver's slew in place
of the row's own (the bank's tables moved by up to 22.6 ps at SS once it
was left out, run r22).

9 ECO provisions
================

The functional ECO lands in ``accb_bank`` only, on the arbiter and ready
paths beside the SRAMs, and both revisions ship. In the ECO revision a merge
request that has lost the read port in sixteen consecutive cycles is granted
in the next cycle, and the bank's ``in_ready`` is low in that cycle. The
revision adds five flops and no port. The S1 hold, the top's skid entry in
front of each bank and the room for five flops in each bank scan chain
(section 5.4) are in the base revision for it.

9.1 Merge loss counter
----------------------

A merge request (section 2.3), a fold read or an injection, loses in a cycle
in which it is raised and not granted. The arbiter of each bank counts
consecutive losses in the register given below.

================  ==========================================================
Item              Value
================  ==========================================================
Register          ``merge_losses`` in ``accb_bank_arbiter``
Width             5 bits, values 0 to 16
Clock             ``core_clk``, ungated, beside ``s1_valid``
Reset             synchronous, to 0, by the partition's registered ``rst_n``
                  (``reset_n``), which follows ``core_rst_n``
Next value        0 after a cycle without a loss, the count plus 1 after a
                  loss below 16, and 16 after a loss at 16
Forced cycle      every cycle in which the count is 16 (bit 4 set)
================  ==========================================================

A cycle with a drain read counts like any other. A count above 16 can only
be shifted in by scan. It acts as 16, since bit 4 alone marks the forced
cycle, and it is cleared by the first cycle without a loss.

9.2 Forced cycle
----------------

If a merge request loses in cycles t to t+15, cycle t+16 is a forced cycle.
The arbiter then grants in this order: drain read, merge request in a forced
cycle, S1, merge request. The grants of each case are listed below.

=============================  ============  ===============  ==============
Cycle                          Drain read    Merge request    S1 operation
=============================  ============  ===============  ==============
Drain read requested           granted       loses            holds
Forced cycle, no drain read    none          granted          holds
Other cycle, S1 holds an op    none          loses            granted
Other cycle, S1 empty          none          granted          none
=============================  ============  ===============  ==============

A forced merge grant reads all eight SRAMs, as every merge grant does, and
the merge engine takes it as in the base revision. The operation in S1 keeps
its registers, because their clock gates open only when S1 is free, and it is
granted in cycle t+17. The counter is 0 again from cycle t+17. The S1 grant
does not look at the merge request, which keeps the merge engine's compare
off the lanes' clock gate enables. A request that has lost stays raised until
its grant (section 9.5), so every forced cycle without a drain read grants a
merge, and the RTL asserts this (``forced_merge_granted``).

9.3 Ready drop
--------------

``in_ready`` stays a register. In the ECO revision it is loaded high only
when the skid entry will be empty and the count below 16 after the edge. It
is therefore low in every forced cycle, in addition to the base revision's
cases, and falls at the edge that records the sixteenth loss. No operation
transfers into the bank in the forced cycle, so the skid entry stays empty
and the operation in S1 is the only one held. The skid data registers may
load in that cycle, because their clock gate opens on free space alone
(section 2.5), but the entry is not marked valid. ``in_ready`` is high again
in cycle t+17. The bank's skid entry is therefore still reached only behind a
drain read.

The top's lane register in front of the bank keeps its operation through
the forced cycle. If the tile sequencer hands the lanes an operation in that
cycle, the lane's skid entry takes it, and ``arr_ready`` is low in cycle t+17
because it needs every lane's skid entry empty (section 3.2). The row in the
port register then leaves one cycle late, and ``arr_ready`` is high again in
cycle t+18 unless another rule holds it. Under sustained traffic the cycles
run as given below, for a bank whose merge request lost in cycles t to t+15.

=====  =====  =====================  ===========================  ==========
Cycle  Count  Bank                   Top lane of the bank         arr_ready
=====  =====  =====================  ===========================  ==========
t+15   15     S1 granted, merge      lane register to S1          high
              loses
t+16   16     merge granted, S1      lane register holds, skid    high
              holds, in_ready low    entry takes the next row
t+17   0      S1 granted             lane register to S1, skid    low
                                     entry to lane register
t+18   0      S1 granted             port register row taken      high
=====  =====  =====================  ===========================  ==========

Each row is held for one cycle at most, in S1, in the lane register or
skid entry, or in the port register, and reaches its SRAM write at edge 8
at the latest (section 2.4). The four banks take the same operations and
fold control, so they force in the same cycles, and upstream sees one cycle
of ``arr_ready`` low for each forced cycle.

9.4 Meeting cases
-----------------

The outcome of each case in which the forced cycle meets another request,
a held row or a reset is given below.

=========================  =================================================
Case                       Outcome
=========================  =================================================
Drain read                 Never met, because a drain starts only with no
                           fold pending (section 2.6) and no fold starts in
                           the drain phase. Were it met, the drain read is
                           granted, the count stays at 16 and ``in_ready``
                           stays low until the merge is granted.
Fold stall                 The count runs as outside the stall, and the
                           merge engine's own order holds: the forced grant
                           goes to the injection when both are raised.
                           ``arr_ready`` is already low for the stall, so
                           the ready drop only holds the lane register one
                           cycle. ``fold_hold`` and the fold completion are
                           unchanged.
Held update and the        The next operation waits in the top's lane
update after it to the     register through the forced cycle, enters S1 at
same accumulator           the end of cycle t+17 and is granted in t+18, at
                           distance 1 from the held update, through the
                           distance-1 forward. Nothing is lost or taken twice, because
                           no transfer happens while S1 holds.
Held update and the        The update granted in t+15 is at distance 2 from
update before it           the held update instead of 1. The compare is
                           made in the cycle of the grant (section 2.4), so
                           the held update gets the distance-2 forward.
                           A hold changes which forward is selected, never
                           the value.
Forced merge and the       The fold of class k reads slot k and injects into
held update                slot k+1, while the rows in flight are of class
                           k+2 or k+3, so they never share an accumulator.
                           An injection and an update that did would be
                           ordered by forwarding (``doc/interface.rst``,
                           section 5).
End-of-tile marker in S1   Held like an update. ``tile_written`` comes one
                           cycle later.
Core reset                 ``merge_losses`` returns to 0 with the bank's
                           registered reset, one edge after the top's, and
                           the held operation and the fold state are
                           dropped as in the base revision. ``in_ready`` is
                           low in reset and rises one cycle after the
                           partition leaves it. The count starts at 0, so
                           no forced cycle comes in the first 17 cycles
                           after release. The minimum length stays 30 ns.
Ring reset                 Does not reach the bank. The count and a forced
                           cycle carry on.
=========================  =================================================

9.5 Wait bound
--------------

The wait of a merge request is the number of cycles from the first cycle in
which it is raised to the cycle of its grant, both included. No merge
request waits more than 17 cycles, for these reasons:

1. A raised request stays raised until its grant. The merge engine's row
   counters move only at a grant, and ``fold_req`` stays high until the fold
   is complete, which needs the bank's last injection written.
2. Outside the fold stall one request is raised at a time (section 2.3), and
   the cycle before a request is first raised holds either the grant of the
   previous request or no request. That cycle is not a loss, so the count is
   0 in the request's first cycle.
3. A request raised in cycle t outside the fold stall that is not granted in
   cycles t to t+15 has therefore lost sixteen times. Cycle t+16 is forced,
   and no drain read meets it, so the request is granted in t+16 at the
   latest, its 17th cycle. This holds also when the stall begins while the
   request waits.
4. In the fold stall the fold read of row r+1 can be raised beside the
   injection of row r, which ranks above it. The injection obeys item 3 from
   its own first cycle, in which the count is at most 1. The fold read waits
   for the injection and for S1. In the stall the top takes no row from its
   port register, so at most four operations are granted from S1 after
   ``fold_hold`` is registered in the bank: those in S1, in the lane
   register and its skid entry, and the end-of-tile marker. A cycle with a
   merge request and no drain read grants either S1 or the merge, so the
   read waits at most 4 + 1 + 1 = 6 cycles.

The bound is reached in the sustained workload, whose row stream beats the
first fold read of every fold sixteen times. The ECO revision's RTL asserts
it in every run (``inject_wait_bound`` and ``read_wait_bound`` in
``accb_bank_merge``), and the ECO revision's sustained workload run prints
the longest wait, counted as above, as ``FIGURE fold_wait_max``. Its limit
is 17.

9.6 Throughput and implementation
---------------------------------

A forced cycle costs the sustained workload one transfer cycle at the port,
and takes one read slot out of the fold stall that follows. Each of a tile's
nine folds sees one forced cycle, for its first fold read, because its first
injection is then granted in the stall. The cycle model in the reference
model gives the figures below for the sustained workload of section 2.8. Its
drain latency is set from the bench's base drain figure. The bench's
sustained run gives the same throughput and drain figures on both revisions'
RTL.

==========================  ==============  ==============
Figure                      Base revision   ECO revision
==========================  ==============  ==============
Rows per 1,000 cycles       912             911
Drain cycles                544             544
Longest merge wait          33              17
Forced cycles (two tiles)   0               18
Latest SRAM write (edge)    7               8
==========================  ==============  ==============

The change is a patch to ``accb_bank_arbiter``, with the wait bound's
assertions in ``accb_bank_merge``, kept in ``eco/`` and applied by make to a
copy of the frozen RTL. The ports and their budgets are unchanged. The five
counter flops are free-running ``core_clk`` flops like ``s1_valid``, so in
the layout they take the arbiter's clock leaf and join its scan chain, which
has room for them. Synthesized alone, the arbiter grows from 21 to 49
cells, which adds 28 cells, 5 of them flops. The whole bank synthesizes to
38,093 cells against 38,111 for the base revision, because ABC maps the
flattened logic afresh, so a whole synthesis does not measure the change.

The ECO's size limit (at most 200 cells) is judged on the layout: the
instances of the ECO revision's final bank database are compared with
those of the base revision's. Added and moved instances count against
the limit, and removed and resized ones are listed. Macros and pins must
match exactly.

The layout stage starts from the base bank's signed-off database. It takes
the changed registers' fan-in cones from the patched synthesis, places the
new cells at the centre of the pins that they connect, hangs each new flop
on the free-running clock leaf whose buffer stands nearest to it, adds the
new flops to the nearest scan chain and routes the changed nets. The bank's
own two repair rounds on the extraction, its fill and its final stage then
follow as for the base revision. The clock tree's buffers, the macros and
the pins are left as they are.

10 RTL freeze
=============

The RTL of the base revision is frozen from the commit that declares it
(README, Status). The last change before the freeze raised the top's own
scan chains from ten to twelve, since the chain stage of run r17 gave
core-clock chains of up to 463 flops against 400. A later change to the
RTL needs a reason from a report, a review finding or a failing test, and
names it in its commit.

The utilization targets give the outline below; the top's die follows
from the bank stack and the 1.6 aspect (``doc/floorplan.rst``, section 4.1).

==========  ===========  ===========  ===========  ===================
Level       Width (um)   Height (um)  Area (um2)   Placed utilization
==========  ===========  ===========  ===========  ===================
Bank        178.956      95.31        17,056.3     52% (target 52%)
Drain       45.306       167.94       7,608.7      59% (target 58%)
Top (die)   248.4        397.44       98,724.1     n/a
==========  ===========  ===========  ===========  ===================

The placed utilizations are those of run r18.
