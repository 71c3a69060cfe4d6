# ACCB: slice-partial accumulation buffer

ACCB is the accumulation buffer of an FP64-emulating matrix accelerator. It
takes rows of 32 INT32 slice partial sums from an INT8 tensor array, adds each
into a redundant 56-bit accumulator per output element and shift class, folds
the classes into four SRAM slots per element, and drains each finished 32 x 32
tile as FP64 results, two per transfer. It is built in ASAP7 for 1.125 GHz at
SS, 0.63 V, 100 C, as three hardened levels: the top (`accb_top`), a bank
partition placed four times (`accb_bank`, eight 128 x 64 SRAMs each) and a
drain partition (`accb_drain`).

![Final bank partition](runs/pictures/r20_bank_final.png)

The picture shows the bank's final database (run r20): eight SRAMs in one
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
`signoff run` gives SIGNOFF PASS with the same figures as r16 (r18).

The bank was rebuilt from its tree stage in r20 (commits 1a578cc to
8739cae). Its leaf buffers now stay on one side of each SRAM, and its
sign-off run meets the clock-pin slew limit that r18 missed. It misses
setup by 6.5 ps on one input path and the slew limit by 5 ps (0.325 ns on
3 pins at SS): SIGNOFF FAIL with 24 checks passed (r20).

The top was taken to GDS in r19 and rebuilt from its tree stage in r20
with two ECO rounds. Its r19 sign-off run gave SIGNOFF FAIL with 26
checks passed (setup -5.1 ps behind `res_ready`, one pin at 0.3499 ns
against 0.32 ns, levels open). On the r20 top the sign-off command ran
its timing checks alone (slack, clocks, electrical, parasitics), which
is no sign-off: setup +5.8 ps, hold +5.2 ps, port register skew 29.7 ps
against 44.4 ps, but slew over 0.32 ns on 4 pins (worst 0.4094 ns). The
ECO stage's router left 2 routing violations (78 in r19). Flat timing across the
hierarchy was last run on the r19 levels: setup -16.8 ps (SS), hold
-5.0 ps at a bank input register fed from the top (FF); its shift
sessions now clock every register (r20).

Targets against measured results are given below. Each figure names the run
in `runs/` that made it and the commit of its flow.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, drain, routed (sign-off, all modes and corners) | setup and hold >= 0 | +6.7 ps setup, +3.9 ps hold | r16, f381409; rebuilt in r18, same figures |
| Drain routing violations, DRC, LVS | 0 | 0, 0, LVS passes | r16, f381409 |
| Drain slew | <= 0.32 ns | 0.2835 ns (0.3935 ns in r12) | r16, f381409 |
| Core clock at SS, bank, placed | WNS >= 0 (milestone -44 ps) | +5.8 ps | r15, f381409 |
| Core clock at SS, bank, global route (estimate) | WNS >= 0 | -10.4 ps, hold +1.1 ps (-6.8 ps and +6.0 ps in r18) | r20, ac0c2f7 |
| Bank global route overflow | 0 | 383 after five rounds (365 in r18), cleared by the detailed router | r20, ac0c2f7 |
| Core clock, bank, routed (sign-off, all modes and corners) | setup and hold >= 0 | -6.5 ps setup on one input path (miss), hold met (r18: +5.6 ps and +5.6 ps) | r20, 8739cae |
| Clock-pin slew, bank (sign-off, typical) | <= 60 ps | met (71.3 ps on 21 pins in r18) | r20, 8739cae |
| Slew, bank (sign-off) | <= 0.32 ns | 0.325 ns on 3 pins at SS, 0.3219 ns on 10 at FF (miss; met in r18) | r20, 8739cae |
| Core clock at SS, top, after tree and repair (estimate) | WNS >= 0 | -14.0 ps at `u_bank0/fold_class[0]`, hold +5.9 ps (repaired after routing) | r20, 8739cae |
| Top global route overflow | 0 | 0 after 35 of fifty rounds (26,247 in r17) | r20, 8739cae |
| Hold at FF, top, global route (estimate) | >= 0 | -14.7 ps, repaired in the ECO stage (-26.7 ps in r19, -133.8 ps in r18) | r20, 8739cae |
| Top routing violations | 0 | 1 after detailed route, 2 after the ECO stage (miss; 78 in r19) | r20, 8739cae |
| Core clock, top, routed (sign-off timing checks, all modes and corners) | setup and hold >= 0 | +5.8 ps setup, +5.2 ps hold (r19: -5.1 ps setup on 10 result registers) | r20, 8739cae |
| Port register skew, top (sign-off, every corner) | <= 44.4 ps from the mean | 29.7 ps at SS (r19: 18.6 ps, 55.6 ps before its rebalance) | r20, 8739cae |
| Slew, top (sign-off timing checks) | <= 0.32 ns | 0.4094 ns on 4 pins (miss; 0.3499 ns on one pin in r19) | r20, 8739cae |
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
- The bank's clock-pin slew (r20): each leaf buffer on one side of an
  SRAM, sign-off met at typical (71.3 ps on 21 pins in r18).
- The ECO stage's port budgets, read again over the extraction (r20).
- Own checks, each seen to fail on a bad input (`doc/checks.rst`): scan
  shift through every chain of every level, four-state simulation in
  Icarus, layout checks (utilization on the placed partition, SLVT share,
  channels, keep-out, aspect) and flat timing across the hierarchy.

## Open

- The bank's sign-off misses (r20): setup -6.5 ps on one input path
  (`in_sum[222]` through a hold buffer and a BUFx2 driving 23 fF), which
  the ECO stage's second round timed at +5.3 ps on the estimates of the
  nets that it touched, and slew 0.325 ns on 3 pins at SS and 0.3219 ns
  on 10 at FF. The ECO stage still times every net that it touches by
  placement estimates, which came out 5 to 15 ps optimistic at both
  levels in r20.
- The top (r20): rebuilt with two ECO rounds; only the timing checks
  of the sign-off command ran on it. Setup and hold are met (+5.8 ps,
  +5.2 ps), slew misses on 4 pins (`wire990/A` 0.4094 ns on the net
  across the drain, `place1525/A` 0.3951 ns on the `res_ready` tree),
  and 2 routing violations remain. The whole sign-off run, scan shift
  and flat timing are still to be run on the r20 levels. The check of
  the levels stays open while the bank is.
- Flat timing across the levels (r19 levels): setup -16.8 ps at the
  result registers (SS), hold -5.0 ps at a bank input register launched
  by the top (FF, both modes). The top's ECO stage now keeps 12 ps of
  hold at partition inputs for it; not yet run on the r20 levels.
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
run of `.ci/run` on a clean clone passed on commit 8739cae (about 25
minutes, `ci: 7 passed, 0 failed`), which holds every stage script of
r20, and on d90788b, which moves the ECO round settings into the Makefile
(about 30 minutes, `ci: 7 passed, 0 failed`); the commit after d90788b changes only this file.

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
