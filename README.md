# ACCB: slice-partial accumulation buffer

ACCB is the accumulation buffer of an FP64-emulating matrix accelerator. It
takes rows of 32 INT32 slice partial sums from an INT8 tensor array, adds each
into a redundant 56-bit accumulator per output element and shift class, folds
the classes into four SRAM slots per element, and drains each finished 32 x 32
tile as FP64 results, two per transfer. It is built in ASAP7 for 1.125 GHz at
SS, 0.63 V, 100 C, as three hardened levels: the top (`accb_top`), a bank
partition placed four times (`accb_bank`, eight 128 x 64 SRAMs each) and a
drain partition (`accb_drain`). The chip carries 144 of these blocks.

![Floorplan of the whole block](runs/pictures/r27_top_floorplan.svg)

The picture is drawn from the top's final DEF of run r27
(`scripts/block_picture.py`): the four banks stacked on the west, the drain
below the keep-out on the east, the channels between them, the top's own
cells (shaded by density) in the west input strip, the vertical channel and
the result column east of the drain, and the pins by edge: array rows on
the west, exponents on the north, FP64 results on the east and the ring on
the south.

## Status: run r27, every level of both revisions signed off again

Release 1.0 (run r26, `runs/r26_release.rst`) signed off every level of
both revisions. Since then the ring controller answers ABORTED where a
core reset comes between one and two ring periods before an accepted
request's response (0a550d4), the shift-mode SDCs time the registers
behind clock gates (6cd43fb), and the layout check holds every level's
pins to their edges (01f8b0c). The top was rebuilt with the mend in run
r27 (`runs/r27_ring_abort.rst`), and every level of both revisions gives
SIGNOFF PASS again, with the locked limits compared.

- **Bank, drain and ECO bank (r27).** Their databases were built again in
  the r27 folder from r26's stage inputs, and their sign-off runs at
  e0ca319 and a5ddfb6 give SIGNOFF PASS with the new shift SDCs (bank 29
  checks, drain 28, ECO bank 30).
- **Top and ECO top (r27, 1ee36b0).** The top's fourth layout gives
  SIGNOFF PASS at both revisions (29 checks each): setup +13.5 ps at SS,
  hold +5.8 ps at FF. On the way the ECO stage's slew relief now counts
  loads that all stand at a net's far end as one load and buffers them
  halfway (fc4dccf), which cleared the two pins at 362 ps of the third
  layout, and the fill stage joins the VSS rail under the keep-out to its
  M5 straps (89d0565), which cleared a 5.3% drop on that rail.
- **Own checks (r27).** Layout checks with pin sides at every level and
  their faults, scan shift at every level (top 146 chains), four-state
  simulation of both revisions, the ECO check, and flat timing in both
  modes with the delivered shift SDCs and its faults pass; flat setup at
  SS is +17.4 ps and flat hold at FF +2.3 ps. The ECO revision's own
  checks (`make eco-own-checks`) pass on the same top with the ECO bank,
  and `make handoff` collects both revisions.

## Targets and results

Each figure names the run in `runs/` that made it. r26 is the from-empty
build of both revisions (commit f203e46; the ECO revision's make rule at
0cb1f16). Its partitions are byte-identical to r23's. r27 builds the
partitions again from r26's stage inputs, with r26's sign-off figures, in
a build folder of 89e252f that the later commits follow, and rebuilds the
top; the top's figures are those of its fourth layout, built at 89d0565
and recorded at 1ee36b0 (`runs/index.rst`). Figures marked as
estimates rest on the SRAM's typical-corner model, with a 10% derate, or on
its assumed 1.5 mW (integration notes, section 9).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, drain | SIGNOFF PASS | PASS, 28 checks; setup +6.7 ps (SS), hold +3.9 ps (FF) | r27 |
| Sign-off, bank | SIGNOFF PASS | PASS, 29 checks; setup +6.0 ps, hold +0.7 ps (estimates) | r27 |
| Sign-off, top | SIGNOFF PASS | PASS, 29 checks; setup +13.5 ps (SS, `res_ready` into `u_result.read_pointer[0]`), hold +5.8 ps (FF) | r27 (1ee36b0) |
| Sign-off, ECO bank | SIGNOFF PASS | PASS, 30 checks, the [frozen] table against the base bank and the cell goal among them; setup +5.1 ps, hold +0.7 ps (estimates) | r27 |
| Sign-off, ECO top | SIGNOFF PASS | PASS, 29 checks, `levels` on the ECO bank's run among them; setup +13.5 ps, hold +5.8 ps | r27 (1ee36b0) |
| Flat timing across the levels | setup, hold >= 0 | estimates: setup +17.4 ps (func, SS, at `u_drain/element[68]`), hold +2.3 ps (FF, at `u_drain/g_lane[0].u_lane.value_1[49]`); shift mode passes with the delivered shift SDCs | r27 |
| Slew at partition pins, flat | <= 320 ps | 292.9 ps at `u_bank3/drain_start`, 0 pins over at any cell pin, capacitance within limits | r27 |
| Port register skew (every corner) | <= 44.4 ps | top 20.8 ps (r27), bank 24.5 ps, drain 14.5 ps (r26) | r26, r27 |
| Clock-pin slew at typical | <= 60 ps | top 31.5 ps (r27), bank 46.6 ps, drain 48.7 ps (r26) | r26, r27 |
| Static IR drop | <= 3% (1% per partition, 2% top) | top 0.85% (r27), bank 0.93% (estimate), drain 0.31% (r26) | r26, r27 |
| Routing violations, DRC, LVS | 0 | 0, 0, LVS passes at every level | r26, r27 (top) |
| Sustained throughput | >= 900 rows per 1,000 cycles | 912 (base), 911 (ECO) | bench `workload`, r27 |
| Drain time | <= 560 cycles | 544 | bench `workload`, r27 |
| ECO merge wait | <= 17 cycles | 17 | ECO bench, r26 |
| ECO cells added or moved | <= 200 | 51 added, 0 moved, 4 resized, 1 removed; pins, clock nets and chains kept (`make eco-check`) | r26 |
| Coverage, lines and branches | >= 90% | 100%, 100% at every level of both revisions | r26 |
| Mutants | bars of each level | pass at every level (top 90.0%, 95.0% and ECO top 96.7%, 90.0% in r27; bank 90.0%, 85.0%; drain 93.3%, 95.0%; ECO bank 93.3%, 85.0% in r26) | r26, r27 |
| Bank utilization, placed (final) | 52% +- 1 | 52.3% (58.2%) | r26 |
| Drain utilization, placed (final) | 58% +- 1 | 58.6% (64.3%) | r26 |
| Outline | bank <= 17,057, drain <= 7,609, die <= 98,725 um2 | 17,056.3, 7,608.7, 98,724.1 um2 | r26 |
| Cells, synthesized | planned 194,000 (first estimate 121,000) | 193,983 | r23 |
| Scan chains | <= 395 flops (bank), <= 400 | every chain shifts: bank 29 chains of at most 390 flops, drain 18, top 146 with the partitions' | `scan-shift` r27 |
| SLVT share | <= 28% of cells | top 0.3% (r27), bank 0.1%, drain 2.3% | r26, r27 |
| Channels between partitions | <= 12 um | 10.152 um | r27 |

## Size

The first plan estimated about 121,000 cells (bank 23,000, drain 19,000,
top 10,000). Synthesis gives 193,983 flat (bank 38,111, drain 29,623, top
11,916, r23), because the bank's remainder file, which keeps three fold
remainders and a sticky bit for each of its 256 elements so that results
keep 56 bits below a normalized product (design review, case 16), adds
about 6,400 flops and their read multiplexer to each bank, and widens the
drain's class combination to 107 bits. `DRAIN_LANES` stays at 2, because
one lane converts one result per cycle, and a tile of 1,024 results would
take at least 1,024 cycles against the drain-time limit of 560. The
specification's size section gives these as the planned size; nothing is
padded or cut.

## Closed

- The base revision's RTL, bench and sign-off configurations of every
  level; RTL freeze with the outline of the utilization targets
  (specification, section 10).
- Stages keyed on the content of their inputs (r23, section 2), and the
  final stage's files standing on its database alone (r24, section 3).
  In r26 the partitions came out byte-identical to r23's from an empty
  folder, and the top's final DEF byte-identical to a trial run at
  another thread count.
- The top's global route redone whole after repair (r24), and the result
  registers fixed beside their pins (r25, floorplan document, section 4.2).
- The top's sign-off and the flat timing across the levels (r26): the
  ECO stage's first round at the top takes out the delay cells that the
  tree stage's hold repair left on paths that need the setup time and no
  longer need the hold time (944 of 2,992), and every round keeps 4 ps of
  hold at the top (specification, section 5).
- Nets between partitions buffered in the top's vertical channel; flat
  timing judges slew and capacitance at every cell pin, and on r26 no pin
  is over the limit.
- The ECO revision: specification section 9, the RTL and bench patches in
  `eco/`, the reference model, the scripted ECO stage on the base bank's
  routed database, its own check (`make eco-check`), and the ECO's own
  checks (`make eco-own-checks`: scan shift, flat timing, layout targets,
  four-state simulation with the ECO bank).
- Hand-off: `make handoff` collects GDS, partition abstracts and timing
  models, netlists, extractions, mode constraints and routed databases of
  both revisions, with a manifest (r27: 936 and 937 MB, both manifests
  check); integration notes in `doc/integration.rst`.
- An accepted ring request with a core reset more than one ring period
  after it and more than one before its response is answered ABORTED
  (0a550d4); the testbench's `core_reset` run sweeps the reset in tenths
  of a ring period and failed on the RTL before the mend.
- The shift SDCs take every clock gate's `SE` as 0, so that a timer with
  the kit's Liberty clocks the registers behind the gates (6cd43fb,
  integration notes, section 8); the flat timing reads them as delivered.
- Pin sides of every level in the layout check of `make signoff` and in
  CI (01f8b0c, `doc/checks.rst`), with the top's own scan ports on the
  west edge where their chain ends there.
- The ECO stage's slew relief buffers loads that all stand at a net's far
  end halfway to them (fc4dccf), and the fill stage joins the top's VSS
  rail under the keep-out to its straps (89d0565); both were met on the
  way to r27's sign-off (`runs/r27_ring_abort.rst`, section 4).
- Own checks of the final databases, each seen to fail on a bad input
  (`doc/checks.rst`). The run history is in `runs/index.rst`.

## Open

- One invocation for both revisions: in r26 the ECO revision's chain
  stopped at its first step, the patch finder, because its rule read the
  kit's Liberty list when make started on the empty folder. The rule is
  mended (0cb1f16), and the ECO revision was built in the same folder by
  two more invocations (r26, section 1). The checkout also moved three
  times during the first invocation, never in a file that a stage reads.
- The testbench requires BUSY for a request while any earlier accepted
  request has no response, which is stricter than the ring rules: a
  stream of eight or more back-to-back requests fails it on a correct
  design (verification plan, section 1). No run sends such a stream.
- r27's build folder keeps databases under keys that shared-script edits
  changed: the partitions' global route (77210db), the partitions' and
  the ECO bank's ECO rounds (fc4dccf) and fill (89d0565). They were dated
  after their new keys so that `make` keeps them. Run again in scratch
  folders, the drain's ECO round and the bank's and drain's fill gave
  byte-identical databases. The bank's and the ECO bank's ECO rounds and
  the ECO bank's fill were not run again: the changed relief rule does
  not apply to the one net that those rounds buffered, and the fill
  script's change adds only the top's rail feeds (r27 record, section
  4). A build from an empty folder makes them with the new scripts; none
  has been run since r26.
- The top's grid leaves the VSS rail under the keep-out without a via
  to its straps, and the fill stage adds them on the routed database
  (89d0565). The grid stage should reach that rail itself; that changes
  every stage of the top and waits for its next rebuild.
- The top's edge buffering after global placement (12d6a39) repeats in
  its "feeds" loop the driver and load split of the edge-net loop above
  it, and its 1.08 um spacing of feed buffers is a target that a blocked
  stretch of the column can move. Folding the loops changes the top's
  resize stage and waits for its next rebuild.
- The duplicate finder pairs `net_pins` of `flow/lib/eco_revision.tcl`
  with the ECO round's; `flow/lib/dplace.tcl` repeats the body of the
  common legalization with a wider reach; the escaped-bracket instance
  lookup is written three times. Each fold changes an input of signed-off
  stages, so it waits for the next rebuild.
- OpenROAD databases do not repeat in their bytes at 4 threads even where
  the design does (the drain's global route, r24 and r26), so a key that
  hashes a database can redo the next stage once.
- Hold buffers are 1.3 to 2.0 points of the partitions' utilization,
  three quarters of them on scan links (r23 record, section 4).
- No mirrored or rotated placement of the block has been checked, and the
  hand-off carries no abstract or timing model of the whole block.

## Use

The project needs the installed `signoff` command (the sign-off judge),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3,
KLayout's Python module, and the ASAP7 platform of the OpenROAD flow
scripts in `$FLOW_HOME`. `make model` also needs rumur.

The test command is `make ci` (`.ci/run`). It runs, side by side, the
model self-test, `signoff run --only lock,design,bench,mutants,coverage`
on each level and on the ECO bank, the bank's flow through placement with
its constraint and supply checks, `signoff run --early` on every level,
the floorplan and scan target check on the placed bank with its failure
on a turned SRAM, and the pin-side check of the drain's pin stage and the
top's pin plan, each with its failure on a pin sent to the wrong edge. A
run of `.ci/run` on a clean clone with an empty HOME passed on commit
77754c5 (`ci: 15 passed, 0 failed`, 1,107 s) and on 30bcabb (1,227 s),
each with `CI_JOBS=6` on an otherwise idle machine, and on 1ee36b0
(1,735 s) with `CI_JOBS=4` beside the ECO revision's own checks; the
commit after 77754c5 changes only this README and the r27 record. On an idle machine the eleven steps of
4418f9c took 825 s at five jobs. The default of ten jobs has not been
timed.

`make signoff` builds every level of both revisions to GDS, writes the
partitions' views one corner a session, runs `signoff run` on each level,
and runs the own checks (`flat-timing`, `scan-shift`, `fourstate`,
`check-layout`, and for the ECO revision `eco-check` and
`eco-own-checks`). A stage is redone when the content of one of its inputs
changes (`build/LEVEL/keys/`); copy a build folder with its dates kept.
`make handoff` collects the hand-off views of both revisions in
`build/handoff/base` and `build/handoff/eco`.

Other targets: `make LEVEL-place`, `make LEVEL-cts`, `make LEVEL-grt`,
`make LEVEL-route`, `make LEVEL-eco`, `make views`, `make early`,
`make model`, `make build/accb_top/block.svg`, and the `-fault` twin of
each own check. The ECO revision: `make eco-rtl`, `make eco-synth`,
`make eco-bank`, `make eco-top` and `make signoff-eco` (`mk/eco.mk`). The
ECO script of the hand-off is `flow/lib/eco_revision.tcl` with its patch
finder `flow/lib/eco_patch.py` and the patches in `eco/`.
