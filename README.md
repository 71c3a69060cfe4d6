# ACCB: slice-partial accumulation buffer

ACCB is the accumulation buffer of an FP64-emulating matrix accelerator. It
takes rows of 32 INT32 slice partial sums from an INT8 tensor array, adds each
into a redundant 56-bit accumulator per output element and shift class, folds
the classes into four SRAM slots per element, and drains each finished 32 x 32
tile as FP64 results, two per transfer. It is built in ASAP7 for 1.125 GHz at
SS, 0.63 V, 100 C, as three hardened levels: the top (`accb_top`), a bank
partition placed four times (`accb_bank`, eight 128 x 64 SRAMs each) and a
drain partition (`accb_drain`). The chip carries 144 of these blocks.

![Floorplan of the whole block](runs/pictures/r25_top_floorplan.svg)

The picture is drawn from the top's final DEF of run r25
(`scripts/block_picture.py`): the four banks stacked on the west, the drain
below the keep-out on the east, the channels between them, the top's own
cells (shaded by density) in the west input strip, the vertical channel and
the result column east of the drain, and the pins by edge: array rows on
the west, exponents on the north, FP64 results on the east and the ring on
the south.

## Status: release 1.0

Release 1.0 is the landing that carries this README. Its figures come
from runs r23 and r25 (`runs/r23_from_empty.rst`,
`runs/r25_result_column.rst`), made by `make` in one build folder that
started empty in r23 and was continued stage by stage as the keys decided,
at the commits each record names. Both revisions ship.

- **Base revision.** The bank and the drain are signed off (SIGNOFF PASS,
  r23). The top is **not signed off**: its `signoff run` passes 28 checks
  and fails `slack` on one hold endpoint, 1.6 ps short at FF
  (`res_ready` into `res_data[63]`, r25). The project's flat timing across
  the three levels fails setup by 7.7 ps at SS on one array input path
  (r25). Both misses stand in `signoff/pending` with their causes.
- **ECO revision** (forced merge grant, specification section 9). The ECO
  bank is built from the base bank's signed-off database by a scripted ECO
  stage (`flow/lib/eco_revision.tcl`, `mk/eco.mk`) and is signed off
  (SIGNOFF PASS, r25). The ECO top is the base top's layout with the ECO
  bank's views and GDS, so it carries the base top's hold miss and is not
  signed off either (SIGNOFF OPEN, with that miss as its only open item).

## Targets and results

Each figure names the run in `runs/` that made it. r23 is the from-empty
build of the partitions (commit ebabbc0), r25 the top with its result
registers fixed and the ECO revision (commit d532c04; the ECO top's
configuration at 4319c78).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, drain | SIGNOFF PASS | PASS, 27 checks; setup +6.7 ps (SS), hold +3.9 ps (FF) | r23 |
| Sign-off, bank | SIGNOFF PASS | PASS, 29 checks; setup +6.0 ps, hold +0.7 ps | r23 |
| Sign-off, top | SIGNOFF PASS | **FAIL** on `slack` alone (28 passed): hold -1.6 ps at FF on 1 of 11,213 endpoints; setup +3.2 ps | r25 |
| Sign-off, ECO bank | SIGNOFF PASS | PASS, 29 checks, the [frozen] table against the base bank and the cell goal among them; setup +5.1 ps, hold +0.7 ps | r25 |
| Sign-off, ECO top | SIGNOFF PASS | **OPEN** on `slack` alone (28 passed, levels with the ECO bank's run among them): the base top's hold miss, -1.6 ps at FF; setup +3.2 ps | r25 |
| Flat timing across the levels | setup, hold >= 0 | **setup -7.7 ps** (func, SS); hold +3.9 ps (FF); shift mode passes | r25 |
| Slew at partition pins, flat | <= 320 ps | 293.5 ps at `u_bank3/drain_start`, 0 pins over, capacitance within limits | r25 |
| Port register skew (every corner) | <= 44.4 ps | top 27.1 ps, bank 24.5 ps, drain 14.5 ps | r25; r23 |
| Clock-pin slew at typical | <= 60 ps | top 52.1 ps, bank 46.6 ps, drain 48.7 ps | r25; r23 |
| Static IR drop | <= 3% (1% per partition, 2% top) | top 0.70%, bank 0.93%, drain 0.31% | r25; r23 |
| Routing violations, DRC, LVS | 0 | 0, 0, LVS passes at every level | r25; r23 |
| Sustained throughput | >= 900 rows per 1,000 cycles | 912 (base), 911 (ECO) | bench `workload`, r25 |
| Drain time | <= 560 cycles | 544 | bench `workload`, r25 |
| ECO merge wait | <= 17 cycles | 17 | ECO bench, r25 |
| ECO cells added or moved | <= 200 | 51 added, 0 moved, 4 resized, 1 removed; pins, clock nets and chains kept (`make eco-check`) | r25 |
| Coverage, lines and branches | >= 90% | 100%, 100% at every level of both revisions | r25; r23 |
| Mutants | bars of each level | pass at every level (top 90.0%, 95.0%; bank 90.0%, 85.0%; drain 93.3%, 95.0%; ECO bank 93.3%, 85.0%; ECO top 96.7%, 95.0%) | r25; r23 |
| Bank utilization, placed (final) | 52% +- 1 | 52.3% (58.2%) | r23 |
| Drain utilization, placed (final) | 58% +- 1 | 58.6% (64.3%) | r23 |
| Outline | bank <= 17,057, drain <= 7,609, die <= 98,725 um2 | 17,056.3, 7,608.7, 98,724.1 um2 | r23; r25 |
| Cells, synthesized | planned 194,000 (first estimate 121,000) | 193,983 | r23 |
| Scan chains | <= 395 flops (bank), <= 400 | every chain shifts: bank 29 chains of at most 390 flops, drain 18, top 146 with the partitions' | `scan-shift` r25 (top, ECO bank), r23 |
| SLVT share | <= 28% of cells | top 2.4%, bank 0.1%, drain 2.3% | r25; r23 |
| Channels between partitions | <= 12 um | 10.152 um | r25 |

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
  final stage's files standing on its database alone, since make ran a
  pattern rule with several targets again on an unchanged key (r24,
  section 3).
- The top's global route redone whole after repair (r24), and the result
  registers fixed beside their pins (r25, floorplan document, section 4.2).
- Nets between partitions buffered in the top's vertical channel; flat
  timing judges slew and capacitance at every cell pin, and on r25 no pin
  is over the limit.
- The ECO revision: specification section 9, the RTL and bench patches in
  `eco/`, the reference model, the scripted ECO stage on the base bank's
  routed database, its own check (`make eco-check`), and the ECO's own
  checks (`make eco-own-checks`: scan shift, flat timing, layout targets,
  four-state simulation with the ECO bank).
- Hand-off: `make handoff` collects GDS, partition abstracts and timing
  models, netlists, extractions, mode constraints and routed databases of
  both revisions, with a manifest; integration notes in
  `doc/integration.rst`.
- Own checks of the final databases, each seen to fail on a bad input
  (`doc/checks.rst`). The run history is in `runs/index.rst`.

## Open

- The top's hold miss of 1.6 ps at FF on one result register
  (`res_ready` into `res_data[63]`, r25). The flow's last ECO round read
  +0.9 ps there on its own extraction, and its delay-cell pass acts only
  below 0 ps on a port-launched path. Both revisions' tops carry it.
- Flat setup of -7.7 ps at SS on one array input path (`arr_sum` into
  `u_input.g_lane[3].u_lane.enq_sum[198]`, r25), which the top's final
  stage read at +4.6 ps on the partitions' views. The path runs through
  three HB4xp67 cells that hold repair put there after the tree, where it
  stopped 32.8 ps short (RSZ-0064) and its legalization moved cells up to
  94 um.
- A from-empty `make signoff` in one invocation has not been run; r23 to
  r25 continued one build folder at several commits.
- The duplicate finder pairs `net_pins` of `flow/lib/eco_revision.tcl`
  with the ECO round's. Folding them changes `flow/lib/eco.tcl`, an input
  of every level's ECO rounds, so it waits for the next rebuild.
- OpenROAD databases do not repeat in their bytes at 4 threads even where
  the design does (the drain's global route, r24), so a key that hashes a
  database can redo the next stage once.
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
and the floorplan and scan target check on the placed bank with its
failure on a turned SRAM. A run of `.ci/run` on a clean clone with an
empty HOME passed on commit c19ec89 (`ci: 11 passed, 0 failed`, 1,000 s)
with `CI_JOBS=5` and three or four cores for each sign-off run, on an
otherwise idle machine; the commits after it change only run records and
this README. The default of ten jobs has not been timed.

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
