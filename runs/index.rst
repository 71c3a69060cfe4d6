.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

=========
ACCB Runs
=========

1 Table of runs
===============

Every run that decided something is listed below, with its record. Timing
is setup at SS after the named stage, with 5% OCV derates, 27 ps
uncertainty and the parasitics of that stage (placement or global route
estimates), as the flow's own report gives it: ideal clocks up to
placement, the built tree after it. Hold is at FF. Overflow is the global
route's total after its last round.

======  ==========  ===================  ==========  ===========  ======  ========  =====  ==================
Run     Level       Stage reached        WNS (ps)    TNS (ps)     Hold    Overflow  DRC    Area (um2), util
======  ==========  ===================  ==========  ===========  ======  ========  =====  ==================
r01     all         synthesis            n/a         n/a          n/a     n/a       n/a    191,700 cells     
r02     drain       global placement     -1,414.6    -448,475.8   n/a     n/a       n/a    n/a
r03     bank        detailed placement   -2.0        -2.0         n/a     n/a       n/a    8,776, 52%
r04     drain       detailed placement   -44.6       -3,913.0     n/a     n/a       n/a    4,332, 59%
r05     top         detailed placement   -590.7      -4,176.7     n/a     n/a       n/a    77,642, 79%
r06     bank        global route         -26.0       -222.9       -3.3    10,127    n/a    9,882, 58%
r06     drain       global route         -2.0        -5.9         +5.7    0         n/a    4,834, 64%
r07     bank        global route         n/a         n/a          n/a     30,196    n/a    first round only
r08     top         tree and repair      -351.9      -40,031.4    -16.0   n/a       n/a    78,790, 80%
r09     drain       sign-off run         +0.5        0.0          +3.6    0         238    4,834, 64%
r10     top         tree and repair      -103.4      -18,962.6    +6.0    n/a       n/a    78,404, 80%
r11     bank        sign-off run         -29.4       -403.6       +3.2    385       0      9,763, 58%
r12     drain       sign-off run         -6.4        -19.8        +3.6    0         0      4,797, 64%
r13     top         tree and repair      +1.7        0.0          +6.0    n/a       n/a    trial floorplan
r14     top         tree and repair      -0.2        -0.3         +6.0    n/a       n/a    78,892, 80%
r15     bank        global route         +0.7        0.0          -6.6    22        n/a    9,734, 57%
r16     drain       signed off           +6.7        0.0          +3.9    0         0      4,879, 64%
r17     top         global route failed  +8.2        0.0          -1.4    26,247    n/a    78,901, 80%
r18     bank        sign-off run         +5.6        0.0          +5.6    365       0      7,524, 58%
r18     top         global route         +0.6        0.0          -133.8  0         n/a    16,812 cells
r19     top         sign-off run         -5.1        -25.8        met     0         78     17,344 cells
r20     bank        sign-off run         -6.5        -6.5         +1.2    383       0      9,865, 58%
r20     top         final stage          +6.0        0.0          +5.2    0         2      78,954, 80%
r21     bank        signed off           +6.2        0.0          +0.7    383       0      9,869, 58%
r21     drain       signed off           +6.7        0.0          +3.9    0         0      4,879, 64%
r21     top         final stage          +6.0        0.0          +4.6    0         2      78,978, 80%
r22     top         signed off           +14.0       0.0          +3.4    0         0      78,972, 80%
r23     bank        signed off           +6.0        0.0          +0.7    383       0      7,541, 58%
r23     drain       signed off           +6.7        0.0          +3.9    0         0      4,834, 64%
r23     top         global route         -442.3      n/a          -14.7   0         n/a    first ECO round at landing
r24     top         second ECO round     -49.6       -2,689.6     +3.2    0         0      stopped, ``res_ready`` paths
r24     ECO bank    sign-off run         +6.1        0.0          +1.6    0         0      frozen tree and clock slew fail
r25     top         sign-off run         +3.2        0.0          -1.6    0         0      79,129, 80%
r25     ECO bank    signed off           +5.1        0.0          +0.7    0         0      51 cells added, 1 removed
r25     ECO top     sign-off run         +3.2        0.0          -1.6    0         0      open on the base top's hold
r26     bank        signed off           +6.0        0.0          +0.7    0         0      9,869, 58%, from empty
r26     drain       signed off           +6.7        0.0          +3.9    0         0      4,879, 64%, from empty
r26     top         signed off           +9.9        0.0          +5.3    0         0      79,034, 80%, 944 cells trimmed
r26     ECO bank    signed off           +5.1        0.0          +0.7    0         0      51 cells added, 1 removed
r26     ECO top     signed off           +9.9        0.0          +5.3    0         0      base top with the ECO bank
r27     bank        signed off           +6.0        0.0          +0.7    0         0      r26's database, new shift SDC
r27     drain       signed off           +6.7        0.0          +3.9    0         0      r26's database, new shift SDC
r27     ECO bank    signed off           +5.1        0.0          +0.7    0         0      r26's database, new shift SDC
r27     top         first ECO round      +15.1       0.0          -36.5   14        302    stopped twice, slew relief
r27     top         signed off           +13.5       0.0          +5.8    14        0      79,003, 80%, fourth layout
r27     ECO top     signed off           +13.5       0.0          +5.8    14        0      base top with the ECO bank
======  ==========  ===================  ==========  ===========  ======  ========  =====  ==================

The records are ``r01_first_synthesis.rst`` to
``r27_ring_abort.rst``. The r23 rows of the partitions give their
from-empty build's sign-off runs.
For r19 the DRC column gives the routing violations that the ECO stage's
router left; the sign-off DRC, run on 200 of the die's 1,000 windows,
passed.

2 Closure history
=================

The items below were closed run by run before the from-empty build, in the
order in which they were closed.

- Specification, interface, review table with 23 cases, floorplan
  derivation, protocol models (``doc/``).
- Murphi models of the link and of the bank pipeline pass (``make model``).
- Reference model self-test passes (18 tests).
- All bench runs pass on every level, with 100% line and branch coverage
  at every level and the mutant check passed (``doc/verification.rst``).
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
- The ECO stage in the chain (``route``, ``extract``, ``eco``, ``fill``): repair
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
- The bank's sign-off (r21): the ECO stage's second round sizes on the
  extraction, read again after each pass; cells that only change Vt keep
  their wires; slew is held to 300 ps on extracted nets; and the fill
  stage takes the last ECO round (it had taken the first at the bank).
- The drain's sign-off under the r21 scripts (SIGNOFF PASS, r21).
- The partitions' timing views without the ports' driving cells, one
  corner a session (r22).
- The top rebuilt by ``make`` from its floorplan on the r22 views (r22):
  ``res_ready``'s pin beside ``res_valid``'s; the last M3 track along the
  keep-out closed, which ends the M2 spacing violations against it
  (routing violations 0 after every route); relief buffers round a
  partition or bank; 12 ps of hold kept at top registers launched from a
  partition, which clears flat timing's hold miss of r21; a third ECO
  round that clears the slew pins.
- Own checks, each seen to fail on a bad input (``doc/checks.rst``): scan
  shift through every chain of every level, four-state simulation in
  Icarus, layout checks (utilization on the placed partition, SLVT share,
  channels, keep-out, aspect) and flat timing across the hierarchy.
