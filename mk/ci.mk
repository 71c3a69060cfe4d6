# ============================================================================
# ci.mk : landing checks, run by .ci/run
# ============================================================================

CI_DIR  := build/ci
SIGNOFF_CI = $(SIGNOFF) run -j 4

.PHONY: ci ci-model ci-bench-top ci-bench-partitions ci-early ci-targets ci-targets-fault

# ----------------------------------------------------------------------------
# Reference model self-test
# ----------------------------------------------------------------------------

ci-model:
	python3 -m unittest tests/test_model.py
	python3 scripts/gen_cases.py --check

# ----------------------------------------------------------------------------
# Bench, mutants and coverage through the sign-off command
# ----------------------------------------------------------------------------

ci-bench-top:
	$(SIGNOFF_CI) signoff/accb_top.toml --only lock,design,bench,mutants --out $(CI_DIR)/accb_top

ci-bench-partitions:
	$(SIGNOFF_CI) signoff/accb_bank.toml --only lock,design,bench --out $(CI_DIR)/accb_bank
	$(SIGNOFF_CI) signoff/accb_drain.toml --only lock,design,bench --out $(CI_DIR)/accb_drain

# ----------------------------------------------------------------------------
# Constraints of every level, before routing
# ----------------------------------------------------------------------------

# The bank is judged on the database that ci-place makes; the drain and the
# top, which CI does not place, on their synthesized netlists.
ci-early: build/accb_bank/3_place.odb build/accb_drain/1_synth.v build/accb_top/1_synth.v
	$(SIGNOFF_CI) signoff/accb_bank.toml --early build/accb_bank/3_place.odb --out $(CI_DIR)/early_bank
	$(SIGNOFF_CI) signoff/accb_drain.toml --early build/accb_drain/1_synth.v --out $(CI_DIR)/early_drain
	$(SIGNOFF_CI) signoff/accb_top.toml --early build/accb_top/1_synth.v --out $(CI_DIR)/early_top

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed bank
# ----------------------------------------------------------------------------

ci-targets: build/accb_bank/3_place.odb scripts/check_targets.tcl
	DESIGN=accb_bank ODB=$< $(OPENROAD) scripts/check_targets.tcl

# The same check must fail on a copy with one SRAM turned from its pair.
ci-targets-fault: build/accb_bank/3_place.odb scripts/check_targets.tcl tests/faults/turn_sram.tcl
	mkdir -p $(CI_DIR)
	ODB=$< OUT=$(CI_DIR)/turned_sram.odb $(OPENROAD) tests/faults/turn_sram.tcl
	if DESIGN=accb_bank ODB=$(CI_DIR)/turned_sram.odb $(OPENROAD) scripts/check_targets.tcl > $(CI_DIR)/turned_sram.log 2>&1; then \
	  echo "check_targets passed a turned SRAM"; exit 1; fi
	grep -q "has no facing partner" $(CI_DIR)/turned_sram.log

# ----------------------------------------------------------------------------
# All of it, with the bank's placement beside the benches
# ----------------------------------------------------------------------------

CI_STEPS_FIRST := ci-model ci-bench-top ci-bench-partitions
CI_STEPS_LAST  := ci-early ci-targets ci-targets-fault

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	$(MAKE) --no-print-directory ci-place > $(CI_DIR)/place.log 2>&1 & place=$$!; \
	for step in $(CI_STEPS_FIRST); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	if wait $$place; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); tail -40 $(CI_DIR)/place.log; echo "ci: ci-place failed"; fi; \
	for step in $(CI_STEPS_LAST); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
