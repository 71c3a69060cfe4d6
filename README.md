# ACCB: slice-partial accumulation buffer

ACCB is the accumulation buffer of an FP64-emulating matrix accelerator. It
takes rows of 32 INT32 slice partial sums from an INT8 tensor array, adds each
into a redundant 56-bit accumulator per output element and shift class, folds
the classes into four SRAM slots per element, and drains each finished 32 x 32
tile as FP64 results, two per transfer. It is built in ASAP7 for 1.125 GHz at
SS, 0.63 V, 100 C, as three hardened levels: the top (`accb_top`), a bank
partition placed four times (`accb_bank`, eight 128 x 64 SRAMs each) and a
drain partition (`accb_drain`).

![Final bank partition](runs/pictures/r18_bank_final.png)

The picture shows the bank's final database (run r18): eight SRAMs in one
row along the north edge, as facing pairs around their input-register
channels, the lanes, the input band and the drain read mux in the band
below them, and along the east edge the 12 um route strip that the bank
leaves to the top on M5 and M6.

## Status

The design is **not signed off**. RTL freeze is declared at commit
ae7d54a (specification, section 10), with the outline that the
utilization targets give: bank 178.956 x 95.31 um (17,056.3 um2), drain
45.306 x 167.94 um (7,608.7 um2), die 248.4 x 397.44 um (98,724.9 um2).

The drain is signed off: rebuilt from a clean build folder, its
`signoff run` gives SIGNOFF PASS with the same figures as r16 (r18). The
bank keeps a route strip along its east edge for the top's drain buses;
its sign-off run is open only on clock-pin slew (21 pins, worst 71.3 ps
against 60 ps at typical), which the tree stage must fix (r18).

The top goes to GDS for the first time (r19, commit 6802091): zero
global route overflow, detailed route to zero violations, the ECO stage
(which now rebalances the top's clock feeds on the routed parasitics),
fill, final database and GDS. Its first complete sign-off run, in both
modes, gives SIGNOFF FAIL, with 26 checks passed. Missed there: setup -5.1 ps on 10 result
registers behind `res_ready` (functional mode, SS), one pin at 0.3499 ns
against the 0.32 ns slew limit, and the check of the levels, open while
the bank is. The ECO stage's router left 78 routing violations, which the
sign-off DRC, run on 200 of the die's 1,000 windows, did not meet. Flat
timing across the hierarchy misses setup by 16.8 ps on the same result
registers and hold by 5.0 ps at a bank input register fed from the top
(FF), and is listed as a miss (r19).

Targets against measured results are given below. Each figure names the run
in `runs/` that made it and the commit of its flow.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, drain, routed (sign-off, all modes and corners) | setup and hold >= 0 | +6.7 ps setup, +3.9 ps hold | r16, f381409; rebuilt in r18, same figures |
| Drain routing violations, DRC, LVS | 0 | 0, 0, LVS passes | r16, f381409 |
| Drain slew | <= 0.32 ns | 0.2835 ns (0.3935 ns in r12) | r16, f381409 |
| Core clock at SS, bank, placed | WNS >= 0 (milestone -44 ps) | +5.8 ps | r15, f381409 |
| Core clock at SS, bank, global route (estimate) | WNS >= 0 | -6.8 ps, hold +6.0 ps, with the route strip | r18, 9a0446f |
| Bank global route overflow | 0 | 365 after five rounds with the route strip (22 in r15), cleared by the detailed router | r18, 9a0446f |
| Core clock, bank, routed (sign-off, all modes and corners) | setup and hold >= 0 | +5.6 ps setup, +5.6 ps hold (+1.6 ps and +5.6 ps in the first run) | r18, a7e6ed8 |
| Clock-pin slew, bank (sign-off, typical) | <= 60 ps | 71.3 ps on 21 pins (miss; 74.1 ps on 25 before the ECO stage's sizing) | r18, a7e6ed8 |
| Slew, bank (sign-off) | <= 0.32 ns | met (0.3377 ns on 3 pins of one net before the ECO stage's sizing) | r18, a7e6ed8 |
| Core clock at SS, top, after tree and repair (estimate) | WNS >= 0 | +2.0 ps, hold -12.2 ps at `res_data[38]` (repaired after routing) | r19, 6802091 |
| Top global route overflow | 0 | 0 after 32 of fifty rounds (26,247 in r17) | r19, 6802091 |
| Hold at FF, top, global route (estimate) | >= 0 | -26.7 ps, repaired in the ECO stage (-133.8 ps on 841 endpoints in r18) | r19, 6802091 |
| Top routing violations | 0 | 0 after detailed route; 78 after the ECO stage (miss) | r19, 6802091 |
| Core clock, top, routed (sign-off, all modes and corners) | setup and hold >= 0 | -5.1 ps setup on 10 result registers (miss), hold met | r19, 6802091 |
| Port register skew, top (sign-off, every corner) | <= 44.4 ps from the mean | met (55.6 ps at SS before the ECO stage's rebalance) | r19, 6802091 |
| Slew, top (sign-off) | <= 0.32 ns | 0.3499 ns on one pin (miss) | r19, 6802091 |
| Flat timing across the levels (`make flat-timing`) | setup and hold >= 0 | -16.8 ps setup (SS), -5.0 ps hold (FF) (miss) | r19, 6802091 |
| Sustained throughput | >= 900 rows per 1,000 cycles | 912, now checked by the bench | bench `+test=workload`, f381409 |
| Drain time | <= 560 cycles | 544, now checked by the bench | bench `+test=workload`, f381409 |
| Coverage, lines and branches, every level | >= 90% | 100% and 100% (reasoned exclusions) | sign-off runs r16, r18 |
| Mutants | 26 of 30, 14 of 20 | bank 27 of 30 and 17 of 20, top 27 of 30 and 19 of 20 | `signoff --only mutants`, f381409 |
| Bank utilization, placed | 52% +- 1 | 52% (58% routed) | r18, 9a0446f |
| Drain utilization, placed | 58% +- 1 | 58.6% (64.3% routed) | r12, r16 |
| Cells, all levels | about 121,000 | 191,700 synthesized (miss, see below) | r01, 4400acb |
| Scan chains | <= 395 flops (bank), <= 400 | bank 29 x <= 385, drain 18 x <= 316, top 12 own x <= 379 (10 x <= 463 in r17, a miss) | chain stage logs (r18); scan shift through every chain of the bank's and the drain's r18 final netlists (`make scan-shift-accb_bank scan-shift-accb_drain`), and through all 146 chains of the top's r19 final netlist with the partitions' (`make scan-shift-accb_top`) |
| SLVT share | <= 28% of cells | 0.1% bank at global route, drain 2.3% | r15, r12 |
| Channels between partitions | <= 12 um | 10.152 um widest | `make check-layout-accb_top` on the placed top |
| Static IR drop | <= 3% (1% per partition, 2% top) | drain 0.31%; bank 0.82%; top 0.64% on VDD and 0.60% on VSS (static, each fed at its 24 pin shapes on M7) | r16, r18, r19 |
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
about five points after placement.

## Closed

- Specification, interface, review table with 23 cases, floorplan
  derivation, protocol models (`doc/`).
- Murphi models of the link and of the bank pipeline pass (`make model`).
- Reference model self-test passes (18 tests).
- All bench runs pass on every level, with 100% line and branch coverage
  at every level and the mutant check passed (`doc/verification.rst`).
  The workload run fails below 900 rows per 1,000 cycles or above 560
  drain cycles, and every run times the drain's start behind the marker.
- RTL assertions judge only after their reset has been seen.
- The drain: routed, ECO on the routed database, GDS, and SIGNOFF PASS in
  both modes at SS, TT and FF (r16), with the scan shift through its final
  netlist and its views written one corner a session; rebuilt from a clean
  build folder in r18 with the same figures.
- The top's global route (design review case 23): each bank keeps a 12 um
  route strip on M5 and M6 along its east edge, open to the top in its
  abstract, and the top keeps its cells out of the channels between banks
  and beside the drain's north end; zero overflow after 38 of fifty
  rounds (r18); 32 rounds with the clock plan of r19.
- The top to GDS (r19): clock feeds on one side of the drain each, each
  from a tap buffer of its own; detailed route to zero violations; the
  ECO stage's rebalance of the top's clock feeds on the routed parasitics
  (port register skew met at every corner), hold repair after routing
  with delay cells on the hold path's input with the most setup slack;
  fill, final database, GDS, and a complete sign-off run in both modes.
- The top's sign-off configuration: crossing entries in the netlist's
  names (crossings passes).
- The bank's setup, hold and static IR drop at sign-off (r18).
- The top's own scan chains under 400 flops (twelve chains, r18).
- RTL freeze and the outline figures (specification, section 10).
- The ECO stage in the chain (`route`, `extract`, `eco`, `fill`): repair
  of setup, hold and slew on the routed database's own parasitics,
  legalization of the changed cells alone and an incremental route (r16);
  drivers sized up on extracted slew and clock-pin slew, and the pin
  without access (DRT-1231) read from the router's log (r18).
- The bank's global route congestion: one SRAM row, 14 um channels, every
  pin below the row (r11), and repair buffers kept in the channels (r15).
- The SRAM clock spine, repeated so that the SRAMs are no longer clocked
  after their input registers at FF (r15).
- Power straps clear of the partitions' edge pins (r12), in every SRAM
  channel and over the SRAMs (r15).
- Every top port registered next to its pin (r13).
- Own checks, each seen to fail on a bad input (`doc/checks.rst`): scan
  shift through every chain of every level, four-state simulation in
  Icarus, layout checks (utilization on the placed partition, SLVT share,
  channels, keep-out, aspect) and flat timing across the hierarchy.

## Open

- The top's sign-off misses (r19): setup -5.1 ps on 10 result registers
  behind `res_ready` at SS, which the ECO stage timed at +13.0 ps on the
  placement estimates of the nets it touched; one pin over the slew limit
  (`wire990/A`, 0.3499 ns), driven across the drain by a buffer that the
  ECO stage's `repair_design` added; 78 routing violations that the ECO
  stage's router left in pin-dense rows of the staging strip and below
  the drain, which its second route did not clear; and the check of the
  levels, open while the bank is. Wider ECO margins (25 ps, 25%) were
  tried and not kept: -2.9 ps setup, but 0.378 ns on that pin and 112
  routing violations (r19, section 7). The next step is a second repair
  round inside the ECO stage on its own extraction.
- Flat timing across the levels (r19): setup -16.8 ps at the same result
  registers (SS), hold -5.0 ps at a bank input register launched by the
  top (FF). Its shift-mode sessions fail because 52,020 register clock
  pins have no clock arrival in OpenSTA there (clock gates held open by
  `scan_en`), so gated registers are not judged flat in that mode.
- The bank's clock-pin slew: 21 pins over 60 ps at typical, worst
  71.3 ps, on two leaf buffers whose registers stand on both sides of an
  SRAM channel (r18); the tree stage must keep each leaf on one side.
- The cell count: 191,700 synthesized cells against about 121,000 (see
  above).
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
run of `.ci/run` on a clean clone passed on commits 6802091 (about 23
minutes), e52622d (about 26 minutes) and f0ba6b8 (about 30 minutes),
each with `ci: 7 passed, 0 failed`; the commit after f0ba6b8 changes
only README.md and the r19 record.

Other targets: `make place`, `make LEVEL-place`, `make LEVEL-cts`,
`make LEVEL-grt`, `make LEVEL-route`, `make LEVEL-eco` (repair on the
routed database, part of the chain to fill), `make views`, `make signoff`
(every level to its GDS and `signoff run` on each), `make early`, `make model`,
`make scan-shift`, `make fourstate`, `make check-layout`,
`make flat-timing`, and the `-fault` twin of each own check.

Floorplan trials outside the flow: `scripts/grt_trial.tcl` routes a
level's repaired database globally with congestion allowed after a given
number of rounds (`DESIGN`, `ITERATIONS`, `OUT`; `TIMING=1` adds the worst
paths on the global route's parasitics), and `scripts/guide_cut.py` counts
from its guides the nets that cross a line, by layer and net group (r18).
