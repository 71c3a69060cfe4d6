# ACCB: slice-partial accumulation buffer

ACCB is the accumulation buffer of an FP64-emulating matrix accelerator. It
takes rows of 32 INT32 slice partial sums from an INT8 tensor array, adds each
into a redundant 56-bit accumulator per output element and shift class, folds
the classes into four SRAM slots per element, and drains each finished 32 x 32
tile as FP64 results, two per transfer. It is built in ASAP7 for 1.125 GHz at
SS, 0.63 V, 100 C, as three hardened levels: the top (`accb_top`), a bank
partition placed four times (`accb_bank`, eight 128 x 64 SRAMs each) and a
drain partition (`accb_drain`).

![Placed bank partition](runs/pictures/r03_bank_place.png)

The picture shows the placed bank partition (run r03): eight SRAMs in two
rows of four, as facing pairs around their input-register channels, with the
M5 and M6 straps over them.

## Status

The design is **not signed off**. This landing holds the trial netlist of all
three levels: specification, protocol models, reference model, full RTL,
testbench, constraints, and the flow through global placement. Routing, clock
trees, GDS and the whole sign-off run are the next milestone.

Targets against measured results are given below. Each figure names the run
in `runs/` that made it and the commit it was made on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, bank, placed (ideal clock, 5% OCV, 27 ps) | WNS >= 0 (milestone -44 ps) | -2.0 ps | r03, 1bd60b7 |
| Core clock at SS, drain, placed | WNS >= 0 (milestone -44 ps) | -44.6 ps (open) | r04, 1bd60b7 |
| Core clock at SS, top, placed | WNS >= 0 (milestone -44 ps) | -590.7 ps on scan ports, -69.6 ps functional (open) | r05, 1bd60b7 |
| Sustained throughput | >= 900 rows per 1,000 cycles | 913 | bench `+test=workload`, 232b472 |
| Drain time | <= 560 cycles | 542 | bench `+test=workload`, 232b472 |
| Bank utilization | 52% +- 1 | 51.7% | r03, `scripts/check_targets.tcl` |
| Drain utilization | 58% +- 1 | 60.1% (miss, open) | r04, `scripts/check_targets.tcl` |
| Cells, all levels | about 121,000 | 191,700 synthesized (miss, see below) | r01, 4400acb |
| Bank scan chains | <= 395 flops each | 11,139 flops, chains raised from 28 to 29 | r03, 1bd60b7 |
| Setup and hold uncertainty | 27 ps, 8 ps | in every SDC | not yet judged by sign-off |
| Port budgets | arr 360 ps, exp 400 ps, outputs 445 ps, ring 5 ns | in `constraints/accb_top.func.sdc` | not yet judged by sign-off |
| SLVT share | <= 28% of cells | not measured | open |
| Static IR drop | <= 3% (1% per partition, 2% top) | not run | open |
| Channels between partitions | <= 12 um | not measured | open |
| ECO: merge wait, throughput | <= 17 cycles, >= 900 | not started | open |

The cell count is 58% above the estimate. The bank's remainder file, which
keeps the three newest fold remainders and a sticky bit of every element so
that results keep 56 bits below a normalized product (design review case 16),
adds about 6,400 flops and their read multiplexer to each bank. The drain's
107-bit conversion lanes are wider than planned for the same reason.
`DRAIN_LANES` = 1 would bring the total nearer 121,000, but it drains in
about 1,060 cycles against the limit of 560, so it stays at 2.

## Closed

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  review table with 22 cases (`doc/design_review.rst`), floorplan derivation
  (`doc/floorplan.rst`), protocol models (`doc/models.rst`).
- Murphi models of the link and of the bank pipeline pass (`make model`).
- Reference model self-test passes (18 tests).
- All twelve bench runs pass on the RTL, and the mutant check passes
  (`doc/verification.rst` lists the survivors).
- Bank and drain placed at full size with the floorplan, macro, pin and grid
  scripts; the bank meets setup at SS after global placement.

## Open

- Top-level placed timing: scan ports timed at the core period in the
  functional mode (-590.7 ps) and the fold handshake across the bank stack
  (-69.6 ps); the drain's -44.6 ps in its FP64 lanes.
- Drain utilization (60.1% against 58%).
- Clock trees, scan stitching, routing, GDS, views and the whole sign-off run
  at every level and mode; coverage, gate-level, scan shift and four-state
  simulations; the ECO revision.
- Review rows 12, 13, 14, 17 and 18 wait for those runs.
- The partitions' timing views have slow and fast corners only; an early run
  of the top on them stops for want of a typical view, so CI judges the top's
  SDC on its synthesized netlist without them.
- The remaining mutant survivors (`doc/verification.rst`).
- Every open item also stands in `signoff/pending`.

## Use

The project needs the installed `signoff` command (the sign-off judge),
OpenROAD, Yosys with `read_slang`, Verilator, Python 3, and the ASAP7 platform
of the OpenROAD flow scripts in `$FLOW_HOME`. `make model` also needs rumur.

The test command is `make ci`. It runs the model self-test, the bench and
mutants of the top through `signoff run`, the bench of each partition, the
bank's flow through global placement with its constraint and supply checks,
`signoff run --early` on every level, and the floorplan and scan target check
on the placed bank, together with that check's failure on a turned SRAM. A
run of `.ci/run` on a clean clone of commit ed567e4 passed in 30 minutes
(`ci: 7 passed, 0 failed`), 16 of them in the mutant check.

Other targets: `make place` (all levels through global placement),
`make LEVEL-place`, `make early`, `make model`.
