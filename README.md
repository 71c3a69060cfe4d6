# ACCB: slice-partial accumulation buffer

ACCB is the accumulation buffer of an FP64-emulating matrix accelerator. It
takes rows of 32 INT32 slice partial sums from an INT8 tensor array, adds each
into a redundant 56-bit accumulator per output element and shift class, folds
the classes into four SRAM slots per element, and drains each finished 32 x 32
tile as FP64 results, two per transfer. It is built in ASAP7 for 1.125 GHz at
SS, 0.63 V, 100 C, as three hardened levels: the top (`accb_top`), a bank
partition placed four times (`accb_bank`, eight 128 x 64 SRAMs each) and a
drain partition (`accb_drain`).

![Routed bank partition](runs/pictures/r11_bank_route.png)

The picture shows the routed bank partition (run r11): eight SRAMs in one
row along the north edge, as facing pairs around their input-register
channels, with the lanes, the input band and the drain read mux in the
band below them.

## Status

The design is **not signed off**. This landing holds all three levels
through the first pass of the back end, with the changes that its runs
asked for: the bank's SRAMs in one row (r11), power straps clear of the
partition edges, an SRAM clock spine, and the top's clock plan (r10). The
drain and the bank are routed with no violation to GDS and have had their
whole sign-off runs (r12, r11), and the top's ports are now registered
at their pins, which its first tree asked for (r13). RTL freeze is not yet
declared.

Targets against measured results are given below. Each figure names the run
in `runs/` that made it and the commit of its flow.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, bank, placed | WNS >= 0 (milestone -44 ps) | +12.9 ps | r11, f477211 |
| Core clock at SS, drain, placed | WNS >= 0 (milestone -44 ps) | -12.4 ps | r12, c104ba9 |
| Core clock at SS, bank, global route (estimate) | WNS >= 0 | -25.3 ps, hold -3.8 ps (one endpoint each) | r11, f477211 |
| Core clock at SS, drain, global route (estimate) | WNS >= 0 | -8.8 ps, hold +6.0 ps | r12, c104ba9 |
| Core clock, drain, routed (sign-off, all modes and corners) | setup and hold >= 0 | -6.4 ps setup at SS on six endpoints (open), hold passes | r12, c104ba9 |
| Drain routing violations | 0 | 0 after seven rounds | r12, c104ba9 |
| Bank global route overflow | 0 | 385 after five rounds (10,127 with two SRAM rows, r07) | r11, f477211 |
| Core clock, bank, routed (sign-off, all modes and corners) | setup and hold >= 0 | -29.4 ps setup at SS on 29 endpoints (open), hold passes | r11, 8dfa2a2 |
| Bank routing violations and DRC | 0 | 0 and 0; LVS passes | r11, 8dfa2a2 |
| Core clock at SS, top, after tree and repair (estimate) | WNS >= 0 | -0.2 ps, hold +6.0 ps, 5 hold buffers, with every port registered (-351.9 ps in r08) | r14, 81bcb2a |
| Sustained throughput | >= 900 rows per 1,000 cycles | 912 | bench `+test=workload`, 81bcb2a |
| Drain time | <= 560 cycles | 544 | bench `+test=workload`, 81bcb2a |
| Coverage, lines and branches, every level | >= 90% | 100% and 100% (reasoned exclusions) | sign-off runs r11, r12 and `signoff --only coverage` on the top, 81bcb2a |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 (one new survivor, open) | `signoff --only mutants`, 81bcb2a |
| Bank utilization, placed | 52% +- 1 | 52.2% (57% after tree and hold repair) | r11, f477211 |
| Drain utilization, placed | 58% +- 1 | 58.6% (64% after tree and hold repair) | r12, c104ba9 |
| Cells, all levels | about 121,000 | 191,700 synthesized (miss, see below) | r01, 4400acb |
| Scan chains | <= 395 flops (bank), <= 400 | bank 29 x <= 385, drain 18 x <= 316, top 10 own | `make scan-shift` on tree netlists |
| SLVT share | <= 28% of cells | 0.2% bank, 2.3% drain at global route | r11, r12 flow reports |
| Channels between partitions | <= 12 um | 10.152 um widest | `make check-layout-accb_top` on the placed top |
| Static IR drop | <= 3% (1% per partition, 2% top) | drain 0.31%; bank 1.34% with its spine nets renamed by hand (miss); top not run | r12, r11 |
| ECO: merge wait, throughput | <= 17 cycles, >= 900 | not started | open |

The cell count is 58% above the estimate. The bank's remainder file, which
keeps the three newest fold remainders and a sticky bit of every element so
that results keep 56 bits below a normalized product (design review case 16),
adds about 6,400 flops and their read multiplexer to each bank. The drain's
107-bit conversion lanes are wider than planned for the same reason.
`DRAIN_LANES` = 1 would bring the total nearer 121,000, but it drains in
about 1,060 cycles against the limit of 560, so it stays at 2.

Utilization is a floorplan target and is judged on the placed partition,
as the CI check does. The clock tree's gate copies and the hold buffers add
about five points after placement. Of the bank's 2,302 hold buffers,
1,466 drive scan inputs between registers of different clock gate copies
(r11).

## Closed

- Specification, interface, review table with 22 cases, floorplan
  derivation, protocol models (`doc/`).
- Murphi models of the link and of the bank pipeline pass (`make model`).
- Reference model self-test passes (18 tests).
- All bench runs pass on every level, with 100% line and branch coverage
  at every level and the mutant check passed (`doc/verification.rst`).
- RTL assertions judge only after their reset has been seen, so gate-level
  simulation from random starts no longer fires them before reset.
- Placed timing within the milestone at every level, and both partitions
  at their utilization targets when placed (r11, r12).
- The bank's global route congestion: one SRAM row along the north edge,
  14 um channels and every pin below the row (r11).
- The SRAMs' clock pins on a spine of their own, clocked with their input
  registers instead of 220 ps after them (r11).
- Power straps clear of the partitions' edge pins: the drain now routes
  with no violation and passes routing, DRC and LVS (r12).
- Every top port registered next to its pin (r13).
- Own checks, each seen to fail on a bad input (`doc/checks.rst`): scan
  shift through every chain of every level, four-state simulation in
  Icarus, layout checks (utilization on the placed partition, SLVT share,
  channels, keep-out, aspect) and flat timing across the hierarchy.

## Open

- The top's route, GDS and whole sign-off run. With every port registered
  it reaches -0.2 ps and +6.0 ps hold after tree and repair on the current
  floorplan, on placement parasitics and early partition views (r14); the
  result port's head register has no margin left.
- The top's clock plan (r10) balances the partitions' pins against their
  insertion; it has run on placement parasitics only.
- One new mutant survives the result-port change (a stuck count that only
  slows a full-rate drain); it needs a drain-rate check in the bench.
- The drain's whole sign-off run in both modes (r12) passes routing, DRC,
  LVS, IR drop, gate-level simulation, equivalence, crossings, clocks and
  the rest, and misses setup by 6.4 ps on six endpoints and the scan_en
  slew limit (0.39 ns against 0.32 ns) on 62 clock gate copies. Both are
  for an ECO stage on the routed database, which is being written.
- The bank's whole sign-off run (r11) passes routing, DRC, LVS, placement,
  grid, macros, coverage and bench. It misses setup by 29.4 ps on the
  drain read mux and the slew limit on 175 pins after routing (for the
  ECO stage), clock slew on 21 channel registers and the parasitics of
  eight SRAM spine nets (both fixed in the tree stage by d5eb732, not yet
  rerun), and one mutant over the bar. Equivalence, crossings, power, IR
  and the final netlist's gate-level simulation could not read the
  netlist, whose spine nets shared their drivers' names (fixed likewise).
  With those nets renamed by hand they pass, and the static IR drop reads
  1.34% against the partition's 1% at the SRAM clock drivers in the
  channels, which needs more straps over the channels.
- Flat timing and the scan shift on final netlists, IR drop of the bank
  and the top.
- RTL freeze and the outline figures, after the top's run.
- The ECO revision.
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
run of `.ci/run` on a clean clone of commit e8883ac passed in about 29
minutes (`ci: 7 passed, 0 failed`).

Other targets: `make place`, `make LEVEL-place`, `make LEVEL-cts`,
`make LEVEL-grt`, `make LEVEL-route`, `make LEVEL-eco` (repair on the
routed database, not yet in the chain to fill), `make views`, `make signoff` (every
level to its GDS and `signoff run` on each), `make early`, `make model`,
`make scan-shift`, `make fourstate`, `make check-layout`,
`make flat-timing`, and the `-fault` twin of each own check.
