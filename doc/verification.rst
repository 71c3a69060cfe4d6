.. ===========================================================================
.. verification.rst : testbench, models, mutants and open items
.. ===========================================================================

========================
ACCB Verification Status
========================

1 Testbench
===========

The self-checking testbench ``accb_tb`` drives the top ports only and checks
every result transfer against a bit-exact reference model in SystemVerilog
(``tb/accb_ref_pkg.sv``). The directed numeric cases in ``tests/cases`` are
written by the Python model (``model/accb_model.py``) through
``scripts/gen_cases.py``, so both models must agree on them. The sign-off
command runs the bench with Verilator from the repository root.

The runs and what each covers are given below.

==========================  ====================================================
Run                         Covers
==========================  ====================================================
``+test=workload``          two 13-class tiles of 8 K-chunks (12,544 rows each),
                            source always valid; prints the throughput and drain
                            figures
``+test=hazard``            updates to one accumulator at distances 1 to 4
``+test=folds``             folds under traffic with source gaps, the first row
                            of every class
``+test=boundary``          next tile's rows and exponents offered at once,
                            short tiles ending with a fold pending
``+test=backpressure``      random and long ``res_ready`` low, drain drop and
                            resume
``+test=protocol``          class jumps of 2 and 5, a lower class, a rise off
                            row 0, ``arr_last`` on a dropped row
``+test=numeric``           the ten directed cases of ``tests/cases``
``+test=core_reset``        core reset alone in mid-traffic at 30 ns, BUSY and
                            ABORTED, an access right after release
``+test=ring_reset``        ring reset in each cycle of a crossing
``+test=resets_together``   both resets from a random state, then a full tile
``+test=ring``              every register, BAD_ADDR, back-to-back BUSY
``+test=random +seed=7``    a random mix over two short tiles
==========================  ====================================================

The first-row latency limit (8 cycles) cannot be seen at the ports. It is
held by assertions in the RTL: a row reaches every bank within two edges of
its transfer (``accb_top_lane``), and an operation waits at most one cycle in
S1 (``accb_bank_arbiter``), after which the pipeline to the SRAM write has a
fixed depth of four edges.

2 Mutants
=========

The mutant check passed on commit ``232b472`` and again in the landing's CI
run on commit ``1bd60b7`` (the sign-off command on ``signoff/accb_top.toml``
with ``--only lock,design,bench,mutants``; 1,113 s for the mutants). Each run
drew 30 mutants over all modules and 20 more in control logic, and set aside
some by the command's rules (idle SRAM pins, unused reads, scan mode). The
survivors of both runs are listed below with what was done about each.

====  ==========================================  ==================================================
No.   Survivor                                    Answer
====  ==========================================  ==================================================
8     ``in_ready`` stuck at 1 in the bank's       The S1 skid is an ECO provision, reached only in
      transfer condition                          the ECO revision. Open until the ECO bench runs.
21    S1 load enable stuck at 1                   The S1 register then loads idle inputs, which the
                                                  valid bit hides. No port shows it; open.
28    drain ``finished`` flag not cleared at      The drain partition's index check drops the extra
      ``drain_start``                             beats. No port shows it; open.
30    remainder read of an odd lane takes the     Caught since the case ``sticky_columns`` was added
      even lane's sticky bit                      (not a survivor of the second run).
96    bit 1 of the element queue's ``tail - 1``   Drawn in the second run only. Not analysed yet;
      stuck at 0                                  open.
101   bit 13 of ``TILES`` stuck at 0              Needs 8,192 tiles, beyond a short run.
110   even quotient register of the merge         Needs an injection held back by updates while two
      engine also loaded on odd rows              rows are outstanding; not reached yet, open.
111   drain read request ignores ``drain_go``     First run only. The drain partition drops the
                                                  extra beats by index; open.
====  ==========================================  ==================================================

3 Not yet run
=============

Coverage, gate-level simulation, the scan shift simulation, the four-state
simulation in Icarus and the ECO revision's bench have not been run. They
belong to the first full pass and stand open in the README.
