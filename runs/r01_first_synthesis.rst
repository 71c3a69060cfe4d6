.. ===========================================================================
.. r01_first_synthesis.rst : cell counts and the choice of DRAIN_LANES
.. ===========================================================================

==================================
r01: First synthesis of each level
==================================

Each level was synthesized with ``make LEVEL-synth`` (Yosys with
``read_slang``, ASAP7 LVT at SS, commit ``4400acb`` plus the flow of
``1bd60b7``). The counts from ``build/LEVEL/reports/synth_stat.txt`` are
given below.

==========  ===========  ===================  =========================
Level       Cells        Std-cell area (um2)  Copies
==========  ===========  ===================  =========================
accb_bank   38,108       7,858                4
accb_drain  29,623       3,814                1
accb_top    9,645        1,463                1
Total       191,700      n/a                  n/a
==========  ===========  ===================  =========================

The total is 58% above the estimate of about 121,000. Most of the excess is
the bank's remainder file, 6,144 remainder flops and 256 sticky flops with
their read multiplexer, which the fix of design review cases 16 and 22
added. Without it, results would keep only about 33 significant bits.

``DRAIN_LANES`` is set to 2. With 1, a generic Yosys count of the drain fell
from 24,313 to 15,111 cells (scratch runs of the drain RTL, not ASAP7-mapped,
so the figure is an estimate), which brings the total nearer 121,000, but the
drain then takes 1,043 cycles (the drain RTL's own scratch bench) against the
limit of 560. 3 is not supported (specification section 1).
