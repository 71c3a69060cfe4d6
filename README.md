# ACCB: slice-partial accumulation buffer

ACCB is the accumulation buffer of an FP64-emulating matrix accelerator. It
takes rows of 32 INT32 slice partial sums from an INT8 tensor array, adds each
into a redundant 56-bit accumulator per output element and shift class, folds
the classes into four SRAM slots per element, and drains each finished 32 x 32
tile as FP64 results, two per transfer. It is built in ASAP7 for 1.125 GHz at
SS, 0.63 V, 100 C, as three hardened levels: the top (`accb_top`), a bank
partition placed four times (`accb_bank`, eight 128 x 64 SRAMs each) and a
drain partition (`accb_drain`). The chip carries 144 of these blocks.

![Floorplan of the whole block](runs/pictures/r22_top_floorplan.svg)

The picture is drawn from the top's final DEF of run r22
(`scripts/block_picture.py`): the four banks stacked on the west, the drain
below the keep-out on the east, the channels between them, the top's own
cells (shaded by density) in the west input strip and the vertical channel,
and the pins by edge: array rows on the west, exponents on the north, FP64
results on the east and the ring on the south.

## Status

The base revision was signed off at every level in r22, on databases kept
across script changes. The from-empty build that replaces them (r23,
`runs/r23_from_empty.rst`) was started on a clean clone with an empty
build folder and stages keyed on content. At landing it had signed off the
drain (SIGNOFF PASS, 27 checks) and the bank (SIGNOFF PASS, 29 checks).
The top was rebuilt to its detailed route (0 violations) but came out
442.3 ps short of setup at global route (r22: 53.8 ps), and was in its
first ECO round at landing. Its sign-off, the flat timing and the layout
and scan checks of the whole block had not run. Until they do, the top's
figures below are r22's.

The ECO revision (forced merge grant, specification section 9) has its
specification, RTL patch, reference model, bench cases and sign-off
configurations; its bench passes on the patched RTL (`fold_wait_max` 17,
911 rows per 1,000 cycles). Its layout stage has not yet reached a routed
database with positive slack, so the ECO revision is not signed off at
any level.

## Targets and results

Each figure names the run in `runs/` that made it and the commit of its
flow. r23 is the from-empty build of the base revision
(`runs/r23_from_empty.rst`); r22 is the last complete build of the top.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, drain | SIGNOFF PASS | PASS, 27 checks; setup +6.7 ps (SS), hold +3.9 ps (FF) | r23, ebabbc0 |
| Sign-off, bank | SIGNOFF PASS | PASS, 29 checks; setup +6.0 ps (SS), hold +0.7 ps (FF) | r23, ebabbc0 |
| Sign-off, top | SIGNOFF PASS | PASS, 29 checks; setup +14.0 ps, hold +3.4 ps (r23 not finished) | r22, 316bb31 |
| Port register skew, top (every corner) | <= 44.4 ps | 23.8 ps | r22, 316bb31 |
| Port register skew, partitions | <= 44.4 ps | bank 24.5 ps, drain 14.5 ps | r23 |
| Clock-pin slew at typical | <= 60 ps | bank 46.6 ps, drain 48.7 ps; top 26.9 ps | r23; r22 |
| Static IR drop | <= 3% (1% per partition, 2% top) | bank 0.93%, drain 0.31%; top 0.71% | r23; r22 |
| Routing violations, DRC, LVS | 0 | 0, 0, LVS passes at every level | r23 (partitions), r22 (top) |
| Flat timing across the levels | setup, hold >= 0 | +0.5 ps setup (SS), +3.4 ps hold (FF) | r22, 316bb31 |
| Slew at partition pins, flat | <= 320 ps | 503.9 ps at `u_bank3/drain_resume[3]`, 145 pins over at SS (miss, before the edge buffers of e60b02d) | r22 databases, check of e60b02d |
| Sustained throughput | >= 900 rows per 1,000 cycles | 912 | bench `workload`, r23 |
| Drain time | <= 560 cycles | 544 | bench `workload`, r23 |
| Coverage, lines and branches | >= 90% | 100%, 100% at every level | CI at a2df864 |
| Mutants | bars of each level | pass at every level (bank 90.0%, 85.0%; drain 93.3%, 95.0%) | CI at a2df864; r23 |
| Bank utilization, placed (final) | 52% +- 1 | 52.3% (58.2%) | r23 |
| Drain utilization, placed (final) | 58% +- 1 | 58.6% (64.3%) | r23 |
| Outline | bank <= 17,057, drain <= 7,609, die <= 98,725 um2 | 17,056.3, 7,608.7, 98,724.1 um2 | r23; r22 |
| Cells, synthesized | planned 194,000 (first estimate 121,000) | 193,983 | r23 |
| Scan chains | <= 395 flops (bank), <= 400 | every chain within its limit and shifting: bank 29 chains, drain 18, top 146 with the partitions' | `scan-shift` r23 (partitions), r22 (top) |
| SLVT share | <= 28% of cells | bank 0.1%, drain 2.3%, top 0.3% | r23; r22 |
| Channels between partitions | <= 12 um | 10.152 um | r22 |
| ECO merge wait, throughput | <= 17 cycles, >= 900 | 17, 911 on the patched RTL (layout not routed) | ECO bench, f2f2565 |
| ECO cells added or moved | <= 200 | 34 added, 0 moved, 1 removed (`make eco-check` passes: pins, clock tree, chains of at most 390 flops) | ECO stage on r23's bank, 09c9465 |
| ECO bank timing, final stage | setup, hold >= 0 | -77.1 ps setup (TNS -5,154.9 ps), -2.1 ps hold (miss: no repair after the ECO route) | ECO stage on r23's bank, 09c9465 |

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
- Stages keyed on the content of their inputs (r23, section 2).
- The ECO stage with one table of rounds, in which every round after the
  first keeps `repair_design` off nets over the slew limit on the
  extraction, at every level (5d6f447).
- Nets between partitions buffered in the top's vertical channel, and
  flat timing judging slew and capacitance at every cell pin
  (floorplan document, section 4.3).
- Own checks of the final databases, each seen to fail on a bad input
  (`doc/checks.rst`).
- The run history of every earlier item is in `runs/index.rst`.

## Open

- The from-empty top (r23): the cause of its setup miss at global route
  (an INVx1 driving 76.1 fF to `res_data[39]`'s pin), the rest of its
  build, `signoff run`, flat timing with the slew judgement, and the layout and scan checks of the whole block.
  The r22 top has no edge buffers, and flat timing's slew judgement fails
  on it (145 pins over 320 ps at SS); the buffers are tried only to global
  route (worst 246.7 ps there).
- The ECO revision's layout: the stage (`flow/lib/eco_revision.tcl`) took
  r23's signed-off bank to an ECO bank with GDS and views (0 routing
  violations), but its final stage misses setup by 77.1 ps and hold by
  2.1 ps, and the final SPEF names nets of the new flops that the timer
  does not find. The stage has no repair after its route. No ECO sign-off
  has run at any level, and `make handoff` and `doc/integration.rst` are
  not written. The top ECO configuration's coverage and mutants have not
  run. The ECO stage repeats procs of the ECO round and fill scripts
  (found by the duplicate finder, not folded).
- In r23's last invocation the drain's final stage ran again with an
  unchanged key (its DEF came out identical); the cause was not found.
- Hold buffers are 1.3 to 2.0 points of utilization, three quarters of
  them on scan links (r23 record, section 4).
- From earlier runs: flat timing read the `res_ready` paths 11.6 ps
  tighter than the top's final stage (r22, not examined); the cause of
  r21's 362 bank routing violations was not isolated.
- The three misses above (the r23 top's setup, the slew at partition
  pins on r22, the ECO bank's timing) stand in `signoff/pending` with
  their figures; no sign-off check fails on a signed-off level.

## Use

The project needs the installed `signoff` command (the sign-off judge),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3,
and the ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`.
`make model` also needs rumur.

The test command is `make ci` (`.ci/run`). It runs, side by side, the
model self-test, `signoff run --only lock,design,bench,mutants,coverage`
on each level, the bank's flow through placement with its constraint and
supply checks, `signoff run --early` on every level, and the floorplan and
scan target check on the placed bank with its failure on a turned SRAM.
A run of `.ci/run` on a clean clone with an empty HOME passed on commit
a2df864 (`ci: 10 passed, 0 failed`, 1,614 s) with `CI_JOBS=4` and three
and two cores for the sign-off runs, beside the r23 flow run; the commits
after it change only the README and the r23 record. On an idle machine
the default of ten jobs is expected to take about 16 minutes, which has
not been measured.

`make signoff` builds every level to GDS, writes the partitions' views one
corner a session, runs `signoff run` on each level, and runs the own checks
(`flat-timing`, `scan-shift`, `fourstate`, `check-layout`). A stage is
redone when the content of one of its inputs changes
(`build/LEVEL/keys/`); copy a build folder with its dates kept.
Other targets: `make LEVEL-place`, `make LEVEL-cts`, `make LEVEL-grt`,
`make LEVEL-route`, `make LEVEL-eco`, `make views`, `make early`,
`make model`, `make build/accb_top/block.svg`, and the `-fault` twin of each
own check. The ECO revision: `make eco-rtl`, `make eco-synth` and
`make eco-bank` (`mk/eco.mk`; the layout ECO script is
`flow/lib/eco_revision.tcl`).
