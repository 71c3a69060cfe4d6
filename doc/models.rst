.. ===========================================================================
.. models.rst : Murphi models of the link and bank pipeline
.. ===========================================================================

=====================================
ACCB Protocol and Pipeline Models
=====================================

1 Models
========

Two Murphi models check the parts of the ACCB whose correctness rests on
ordering rather than on arithmetic. The link model follows the messages
between the top, the bank partitions and the drain partition. The bank model
follows one bank's read-modify-write pipeline edge by edge. Both advance on
one rule per core clock edge, in which every register takes its next value
and the environment's choices are rule parameters. Idle fields are
undefined, so that an idle stage adds no states and a read of an idle field
is reported as an error.

``make model`` generates each verifier with rumur (Debian package
``rumur``), compiles it with ``cc -O2 -mcx16 -pthread`` and runs it into
``build/model/``. The target fails when rumur is missing, when a property
fails and when a deadlock is found. It runs outside CI. The results of the
last run (rumur 2025.02.02, two threads) are given in the table below.

===================  ===========  ============  ========
Model                States       Rules fired   Run time
===================  ===========  ============  ========
``accb_link``        85,175       1,081,824     61 s
``accb_bank_rmw``    1,269,590    7,469,609     185 s
===================  ===========  ============  ========

Both are inside the five-minute limit at the sizes below, so neither model
is cut down further.

2 Link model
============

2.1 Coverage
------------

The link model contains the upstream array, the top's port register, the
top's input register and skid per bank partition, the tile sequencer with its drop rules, the fold
request and done handshake with the top's register on ``fold_done``, the fold stall, the end-of-tile marker and
``tile_written``, the exponent port register, the exponent file and
``exp_ready``, the drain start and
end, the bank drain reads with ``drain_go`` and ``drain_resume``, the drain
partition's beat check and element queue, and the top's result buffer with
the ``out_ready`` loop. Each bank partition has its input register (S1), its
skid entry and a registered ``in_ready``. A bank's merge engine can win a
cycle in two ways: the ECO forced grant, announced one cycle ahead by a low
``in_ready``, and an unannounced hold that makes the skid take the next row.
The upstream is well formed, and each chunk may repeat its class, raise it
by one or end the tile.

The model sizes are given in the table below.

====================================  =========  ==========
Quantity                              Model      Full size
====================================  =========  ==========
bank partitions                       2          4
rows per chunk                        2          32
classes (folds)                       6 (2)      13 (9)
chunks per class                      1 or 2     8 to 56
exponent indexes                      2          64
element groups per drain              5          128
beats per group                       2          4
result pairs per group                2          4
element queue (result pairs)          3          6
result buffer, ``out_ready`` limit    6, 2       6, 2
fold read slots per bank              4          64
====================================  =========  ==========

2.2 Properties
--------------

The properties checked are listed below.

==========================================  ===========================================
Property                                    Checked at
==========================================  ===========================================
no row dropped as a protocol error          every row transfer
no row lost, duplicated or reordered        S1 grant, by a sequence number per row
marker behind the tile's last row           S1 grant of the marker
no class k+4 row before fold k is written   every row transfer, against every bank
no update in S1 during a drain              every edge of a bank's drain
nothing in flight at the drain start        bank's registered ``drain_start``
drain beats of all banks in step            drain partition input
element groups queued once and in order     element queue push
result pairs delivered once and in order    result port transfer
no staging, skid or buffer overflow         every push
no exponent write during a drain            every exponent transfer
``arr_ready`` low from tile end to drain    invariant
port row held only while a skid is full     invariant
no exponent accepted for a complete tile    every exponent transfer
every tile drains                           liveness, from every state
no deadlock                                 rumur stuttering check
==========================================  ===========================================

2.3 Left out
------------

Row data, live bits and the pipeline behind S2 are left out. The marker
takes a fixed four edges from grant to ``tile_written``, and a fold takes
four merge slots and one edge of write latency, which stands for the bank
model's sequence. Resets, the ring and protocol errors of the upstream are
not modelled. The drain partition converts at once, so the normalize and
round lanes add no latency to the ``out_ready`` loop. A drain beat takes a
fixed four edges from the bank's read to the drain partition's input
register.

3 Bank read-modify-write model
==============================

3.1 Coverage
------------

The bank model follows one lane and its SRAM through S1 and its skid, the
grant, S2 to S6, the read of a word written on the same edge (which returns
the old word), the forwards at distances 1, 2 and 3, and the live bits. The
merge engine runs one fold of class 0 into class 1 over two rows with the
request timing of the specification (section 2.3), including two rows in
flight while ``fold_hold`` is high. The ECO forced grant can be taken in any
cycle after a merge request has lost, which covers a forced grant between
two updates to one accumulator. Every update adds 1 modulo 4, an injection
adds its fold read's word, and the SRAM starts with a stale word of 3 at
every address. The drain is a rule that compares every word with its
reference sum, clears the live bits and starts the next run.

The upstream is freer than the array. Updates can reach slots 0, 1 and 3
at any time outside the fold and slots 1 and 3 during it, so the fold read
and the injection meet updates to their own accumulators. An update of slot
0 after the fold is written stands for class 4, which the fold stall holds
back until then.

The model sizes are given in the table below.

====================================  =========  ==========
Quantity                              Model      Full size
====================================  =========  ==========
lanes and SRAMs                       1          8
rows                                  2          32
slots used                            0, 1, 3    4
word                                  2 bits     64 bits
updates per run                       4          unbounded
folds per run                         0 or 1     9 per tile
====================================  =========  ==========

3.2 Properties
--------------

The properties checked are listed below.

==========================================  ===========================================
Property                                    Checked at
==========================================  ===========================================
every live word equals its reference sum    drain
every word without its live bit sums to 0   drain
fold read sees every earlier write          second resolve stage
injection adds a resolved quotient          injection's adder (S5)
forward source present at distance 1 and 2  S5 and S4
write port used at most once per edge       S6
every run drains                            liveness, from every state
no deadlock                                 rumur stuttering check
==========================================  ===========================================

3.3 Left out
------------

Limb carries, the shift by one limb and the remainder file are left out, so
an injection adds the whole folded word. Drain reads are not modelled,
because no update or merge exists in the drain phase. The ECO counter is
replaced by a free choice of the forced cycle, which includes every
counter sequence.

4 Findings
==========

Each counterexample below was found with the rule of the first column
changed as it says, and the model passes with the rule of the last column.
Edges are counted from the model's reset.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Case and trace
     - Outcome
     - Rule
   * - Fold request raised while ``fold_done`` is high. On edge 16 the top
       sees both ``fold_done`` of fold 0 as a class-3 row 31 passes. On
       edge 17 a class-4 row 0 raises ``fold_req`` for fold 1, and on edge
       18 the banks still hold ``fold_done`` from fold 0.
     - Fold 1 is counted done without a read, and a class-5 row is
       accepted on edge 19 with that fold unwritten.
     - ``fold_req`` rises only while every ``fold_done`` is low, as a
       four-phase handshake.
   * - Stall set from the fold state before the edge. Fold 0 finishes in
       idle cycles, and edge 15 both completes it and transfers the class-3
       row 31.
     - ``arr_ready`` stays low for good, because the stall waits for a done
       that no fold will give (deadlock).
     - The stall is set only while a fold is pending after the edge, and it
       ends when none is.
   * - Hazard compare on S1 only. An update of (row 0, slot 0) is granted
       on edge 2 and the fold read of (0, 0) on edge 5. The fold read's
       SRAM read on edge 6 meets the update's write on the same edge.
     - The fold read takes the stale word 3 in place of 1.
     - The compare is made on the granted address, S1 or merge request,
       with the same registered selects.
   * - Live bit set at the write. An update of (0, 0) is granted on edge 2
       and the fold read on edge 6, at distance 4. The lookup at the grant
       does not see the write of the same edge.
     - The fold read reads zero in place of 1.
     - Live bits are set and cleared at the grant (S2).
   * - Injection one cycle early. The fold read of row 0 is granted on
       edge 4 and its injection on edge 5.
     - The injection's adder needs the quotient on edge 8, the edge that
       loads it.
     - An injection is granted two cycles after its fold read at the
       earliest. Its adder then runs on the edge after the quotient is
       loaded, with no slack.

The S1 skid entry is never used with the rules as written, because a forced
grant is known one cycle ahead and lowers ``in_ready`` for that cycle, and
drain reads never meet updates. The skid path is checked in the link model
through the unannounced hold only.

5 Decisions
===========

The models had to fix the rules below, which the specification leaves open.

* The top stages each bank partition's share of a row in two entries (input
  register and skid). ``arr_ready`` is a register that is high while every
  skid entry is free, the fold stall is off and the tile has not ended.
* The marker enters a bank's staging in a later cycle than the tile's last
  row, once an entry is free, and ``arr_ready`` stays low until then.
* The drop rules and the fold-pending state use the class of the row at
  its transfer edge. The full-size RTL may take it from the input register,
  since row 31 follows row 0 by 31 cycles.
* The hazard compare covers the fold read and the injection as well as the
  S1 operation. Fold reads are compared but are never a forward source.
* The merge engine keeps one quotient register per row in flight, two in
  all, because the fold stall allows two rows between fold read and
  injection.
* An element group is queued only when the element queue has room for the
  whole group before that cycle's launch. While ``drain_go`` is low, a bank
  reloads its read position from ``drain_resume`` every cycle.
* ``out_ready`` is registered from the buffer count after the edge. The
  buffer then peaks at 5 of its 6 entries, and it also fits when the count
  before the edge is used.

6 Tests
=======

The testbench repeats each finding of section 4 as a directed case: two
folds with the class-(k+4) row offered on the first cycle ``arr_ready``
rises, a fold that completes on a row-31 transfer, a fold read and an
injection at distances 1 to 4 from an update to the same accumulator, and
the injection of each row at its earliest grant. The ECO revision's bench
adds a forced grant between two updates to one accumulator.
