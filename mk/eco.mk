# ============================================================================
# eco.mk : ECO revision RTL and testbench, patched copies
# ============================================================================

ECO_DIR        := build/eco
ECO_PATCHES    := eco/accb_bank_merge_grant.patch
ECO_RTL_SRC    := $(wildcard rtl/*.sv)
ECO_TB_PATCHES := eco/accb_tb_merge_grant.patch
ECO_TB_SRC     := $(wildcard tb/*.sv)

.PHONY: eco-rtl eco-tb eco-synth

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# The frozen RTL stays as it is. Every patch goes onto a fresh copy without
# fuzz, and a hunk that does not apply exactly stops the build.
$(ECO_DIR)/rtl.done: $(ECO_DIR)/keys/rtl.key
	rm -rf $(ECO_DIR)/rtl $@
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- < $$patch || exit 1; \
	done
	touch $@

$(ECO_DIR)/keys/rtl.key: $(ECO_RTL_SRC) $(ECO_PATCHES) FORCE
	@scripts/stage_key.sh $@ $(filter-out FORCE,$^)

# ----------------------------------------------------------------------------
# Patched testbench
# ----------------------------------------------------------------------------

# The ECO sign-off configurations read the testbench from this copy, so
# eco-rtl builds it too.
$(ECO_DIR)/tb.done: $(ECO_DIR)/keys/tb.key
	rm -rf $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	for patch in $(ECO_TB_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- < $$patch || exit 1; \
	done
	touch $@

$(ECO_DIR)/keys/tb.key: $(ECO_TB_SRC) $(ECO_TB_PATCHES) FORCE
	@scripts/stage_key.sh $@ $(filter-out FORCE,$^)

eco-tb: $(ECO_DIR)/tb.done

eco-rtl: $(ECO_DIR)/rtl.done $(ECO_DIR)/tb.done

# ----------------------------------------------------------------------------
# Synthesis of the patched bank
# ----------------------------------------------------------------------------

# synth.tcl reads rtl/, flow/ and build/kit/ from its working directory, so
# it runs inside the ECO folder, with links back to the flow and the kit.
$(ECO_DIR)/build/accb_bank/1_synth.v: $(ECO_DIR)/keys/1_synth.key | $(ECO_DIR)/rtl.done
	mkdir -p $(@D)/logs $(@D)/reports
	ln -sfn $(CURDIR)/flow $(ECO_DIR)/flow
	ln -sfn ../../kit $(ECO_DIR)/build/kit
	cd $(ECO_DIR) && DESIGN=accb_bank $(YOSYS) -q -l build/accb_bank/logs/1_synth.log -c flow/lib/synth.tcl

# The patched copies are keyed by the sources and patches they come from.
$(ECO_DIR)/keys/1_synth.key: $(ECO_RTL_SRC) $(ECO_PATCHES) flow/lib/synth.tcl flow/accb_bank/setup.tcl $(KIT) FORCE
	@STAGE_VARS="threads=$(THREADS_accb_bank)" scripts/stage_key.sh $@ $(filter-out FORCE,$^)

eco-synth: $(ECO_DIR)/build/accb_bank/1_synth.v

# ----------------------------------------------------------------------------
# Layout of the ECO bank
# ----------------------------------------------------------------------------

# The ECO starts from the signed-off base bank, whose folder may be set to
# another build of the same checkout. Its result is a level folder of its
# own with the base level's file names.
ECO_BASE_DIR ?= build/accb_bank
ECO_BANK     := build/accb_bank_eco
# The ECO bank runs beside the top's stages, so it takes four threads.
ECO_THREADS  ?= 4
# Expanded when the patch's recipe runs: in a build folder that starts
# empty, the kit's views are copied only after make has read this file, and
# an immediate expansion left the patch finder without Liberty (r26).
ECO_LIBERTY   = $(foreach vt,LVT RVT,$(wildcard build/kit/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib))
ECO_BASE     := $(addprefix $(ECO_BASE_DIR)/,6_final.odb 6_final_ss.spef 6_final_ff.spef)

# eco_openroad SCRIPT STAGE [ENVIRONMENT]: one OpenROAD session on the ECO bank
eco_openroad = mkdir -p $(ECO_BANK)/logs $(ECO_BANK)/reports && \
  $(3) DESIGN=accb_bank BUILD_DIR=$(ECO_BANK) STAGE=$(2) THREADS=$(ECO_THREADS) \
  openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/lib/$(1).tcl 2>&1 | \
  tee $(ECO_BANK)/logs/$(2).log

eco_key = @STAGE_VARS="threads=$(ECO_THREADS) $(1)" scripts/stage_key.sh $@ $(filter-out FORCE,$^)

.PHONY: eco-bank eco-views

# Logic patch: the base netlist's cells that the change rewires, and the
# patched netlist's cells that it adds
$(ECO_BANK)/eco_patch.txt: $(ECO_BANK)/keys/eco_patch.key
	mkdir -p $(ECO_BANK)/logs
	$(PYTHON) flow/lib/eco_patch.py \
	  --base    $(ECO_BASE_DIR)/1_synth.v \
	  --eco     $(ECO_DIR)/build/accb_bank/1_synth.v \
	  --liberty $(ECO_LIBERTY) \
	  --output  $@ 2>&1 | tee $(ECO_BANK)/logs/eco_patch.log

$(ECO_BANK)/keys/eco_patch.key: $(ECO_BASE_DIR)/1_synth.v $(ECO_DIR)/build/accb_bank/1_synth.v flow/lib/eco_patch.py $(KIT) FORCE
	$(call eco_key)

# Patched, placed and routed database
$(ECO_BANK)/5_2_route.odb: $(ECO_BANK)/keys/5_2_route.key
	$(call eco_openroad,eco_revision,5_2_route,ECO_BASE=$(ECO_BASE_DIR) ECO_PATCH=$(ECO_BANK)/eco_patch.txt)

$(ECO_BANK)/keys/5_2_route.key: $(ECO_BANK)/eco_patch.txt $(ECO_BASE) flow/lib/eco_revision.tcl \
  $(call level_inputs,accb_bank) FORCE
	$(call eco_key)

# Repair rounds on the extraction, as in the base bank (ECO_ROUNDS_accb_bank)
# eco_bank_round ROUND DATABASE REPAIRED
define eco_bank_round
$(ECO_BANK)/$(2).odb: $(ECO_BANK)/keys/$(2).key
	$$(call eco_openroad,eco,$(2),ECO_INPUT=$(3) ECO_ROUND=$(1))

$(ECO_BANK)/keys/$(2).key: $(ECO_BANK)/$(3).odb $(ECO_BANK)/$(3).spef flow/lib/eco.tcl \
  $(call level_inputs,accb_bank) FORCE
	$$(call eco_key,round=$(1) input=$(3))

$(ECO_BANK)/$(3).spef: $(ECO_BANK)/keys/$(call extract_stage,$(3)).key
	$$(call eco_openroad,extract,$(call extract_stage,$(3)),EXTRACT_INPUT=$(3))

$(ECO_BANK)/keys/$(call extract_stage,$(3)).key: $(ECO_BANK)/$(3).odb flow/lib/extract.tcl \
  $(call level_inputs,accb_bank) FORCE
	$$(call eco_key,input=$(3))
endef
$(foreach round,$(shell seq $(ECO_ROUNDS_accb_bank)),$(eval $(call eco_bank_round,$(round),$(word 1,$(ECO_ROUND_$(round))),$(word 2,$(ECO_ROUND_$(round))))))

ECO_BANK_LAST := $(call eco_last,accb_bank)

$(ECO_BANK)/6_1_fill.odb: $(ECO_BANK)/keys/6_1_fill.key
	$(call eco_openroad,fill,6_1_fill,ECO_LAST=$(ECO_BANK_LAST))

$(ECO_BANK)/keys/6_1_fill.key: $(ECO_BANK)/$(ECO_BANK_LAST).odb flow/lib/fill.tcl $(call level_inputs,accb_bank) FORCE
	$(call eco_key,last=$(ECO_BANK_LAST))

# Final database, netlist, parasitics and constraints, as at every level
$(ECO_BANK)/6_final.odb: $(ECO_BANK)/keys/6_final.key
	$(call eco_openroad,final,6_final)

$(foreach file,$(final_extra),$(eval $(call final_file,$(ECO_BANK),$(file))))

$(ECO_BANK)/keys/6_final.key: $(ECO_BANK)/6_1_fill.odb flow/lib/final.tcl $(call level_inputs,accb_bank) FORCE
	$(call eco_key)

$(ECO_BANK)/6_final.gds: $(ECO_BANK)/keys/6_final_gds.key
	$(PYTHON) flow/lib/gds.py \
	  --design      accb_bank \
	  --def         $(ECO_BANK)/6_final.def \
	  --tech        $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef         $(KIT_LEFS) $(macro_lefs_accb_bank) \
	  --gds         $(KIT_GDS) \
	  --allow-empty fakeregfile_128x64 \
	  --output      $@ 2>&1 | tee $(ECO_BANK)/logs/6_final_gds.log

$(ECO_BANK)/keys/6_final_gds.key: $(ECO_BANK)/6_final.def flow/lib/gds.py $(KIT_LEFS) $(KIT_GDS) $(macro_lefs_accb_bank) FORCE
	$(call eco_key)

# Abstract and timing views, one corner a session as for the base bank
ECO_VIEWS := $(addprefix $(ECO_BANK)/views/accb_bank,.lef _ss.lib _tt.lib _ff.lib)

# eco_view_rule FILE STAGE SPEF_CORNER
define eco_view_rule
$(ECO_BANK)/views/accb_bank$(1): $(ECO_BANK)/keys/$(2).key
	mkdir -p $$(@D)
	$$(call eco_openroad,views,$(2),VIEW_SOURCE=6_final)

$(ECO_BANK)/keys/$(2).key: $(ECO_BANK)/6_final.odb $(if $(3),$(ECO_BANK)/6_final_$(3).spef) flow/lib/views.tcl \
  $(call level_inputs,accb_bank) FORCE
	$$(call eco_key)
endef
$(eval $(call eco_view_rule,.lef,abstract,))
$(foreach corner,ss tt ff,$(eval $(call eco_view_rule,_$(corner).lib,timing_$(corner),$(if $(filter ff,$(corner)),ff,ss))))

eco-bank: $(addprefix $(ECO_BANK)/,$(FINAL_FILES) 6_final.gds) $(ECO_VIEWS)
eco-views: $(ECO_VIEWS)

# ----------------------------------------------------------------------------
# Top of the ECO revision
# ----------------------------------------------------------------------------

# The base top's routed database holds the ECO bank as it is, because the
# ECO keeps the bank's outline, pins and abstract. Only the GDS is streamed
# again, with the ECO bank's layout, and a changed abstract stops it.
ECO_TOP := build/accb_top_eco

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/keys/6_final_gds.key
	mkdir -p $(@D)/logs
	cmp $(ECO_BANK)/views/accb_bank.lef build/accb_bank/views/accb_bank.lef
	$(PYTHON) flow/lib/gds.py \
	  --design      accb_top \
	  --def         build/accb_top/6_final.def \
	  --tech        $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef         $(KIT_LEFS) $(ECO_BANK)/views/accb_bank.lef build/accb_drain/views/accb_drain.lef \
	  --gds         $(KIT_GDS) $(ECO_BANK)/6_final.gds build/accb_drain/6_final.gds \
	  --allow-empty fakeregfile_128x64 \
	  --output      $@ 2>&1 | tee $(@D)/logs/6_final_gds.log

$(ECO_TOP)/keys/6_final_gds.key: build/accb_top/6_final.def $(ECO_BANK)/views/accb_bank.lef build/accb_bank/views/accb_bank.lef \
  build/accb_drain/views/accb_drain.lef $(ECO_BANK)/6_final.gds build/accb_drain/6_final.gds flow/lib/gds.py \
  $(KIT_LEFS) $(KIT_GDS) FORCE
	$(call eco_key)

.PHONY: eco-top
eco-top: $(ECO_TOP)/6_final.gds

# ----------------------------------------------------------------------------
# Own checks of the ECO bank
# ----------------------------------------------------------------------------

ECO_CHECK_DIR := build/eco_check
ECO_CHECK     = BASE=$(ECO_BASE_DIR)/6_final.odb ECO=$(1) $(OPENROAD) scripts/check_eco.tcl

.PHONY: eco-check eco-check-fault

eco-check: $(ECO_BANK)/6_final.odb
	mkdir -p $(ECO_CHECK_DIR)
	$(call ECO_CHECK,$<) 2>&1 | tee $(ECO_CHECK_DIR)/check_eco.log

# Each generator breaks one rule on a copy of the ECO bank, and the check
# must fail on it with every message listed after the generator. Dots
# stand for spaces.
ECO_FAULTS := eco_move_cells:cells.added.or.moved eco_move_macro:macro \
  eco_move_pin:pin.in_ready eco_clock_leaf:lost.sink,gained.sink \
  eco_unchain_flop:is.in.no.chain eco_join_chains:over.the.limit

# eco_fault GENERATOR MESSAGES
define eco_fault
.PHONY: eco-check-fault-$(1)
eco-check-fault: eco-check-fault-$(1)
eco-check-fault-$(1): $(ECO_BANK)/6_final.odb
	mkdir -p $(ECO_CHECK_DIR)
	ODB=$$< OUT=$(ECO_CHECK_DIR)/$(1).odb $(OPENROAD) tests/faults/$(1).tcl
	if $$(call ECO_CHECK,$(ECO_CHECK_DIR)/$(1).odb) > $(ECO_CHECK_DIR)/$(1).log 2>&1; then \
	  echo "check_eco passed after $(1)"; exit 1; fi
	grep "^FAIL" $(ECO_CHECK_DIR)/$(1).log
	for message in $(subst $(comma), ,$(2)); do \
	  grep -q "^FAIL.*$$$$message" $(ECO_CHECK_DIR)/$(1).log || { echo "no FAIL line with $$$$message"; exit 1; }; done
endef
$(foreach fault,$(ECO_FAULTS),$(eval $(call eco_fault,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault))))))

# ----------------------------------------------------------------------------
# Own checks of the ECO revision, as for the base
# ----------------------------------------------------------------------------

# The base's rules run again with the ECO bank's netlist, parasitics and
# database in place of the base bank's, each into a folder of its own.
ECO_CHECKS_DIR  := build/eco_checks
ECO_CHECK_SWAPS := BANK_NETLIST=$(ECO_BANK)/6_final.v SIM_CHECKS_DIR=$(ECO_CHECKS_DIR)/sim \
  FLAT_NETLIST_accb_bank=$(ECO_BANK)/6_final.v FLAT_SPEF_accb_bank=$(ECO_BANK)/6_final_%.spef \
  LAYOUT_DIR=$(ECO_CHECKS_DIR)/layout LAYOUT_ODB_accb_bank=$(ECO_BANK)/6_final.odb

.PHONY: eco-own-checks eco-fourstate

eco-own-checks: $(addprefix $(ECO_BANK)/,$(FINAL_FILES)) $(FINAL_OF_ALL) eco-fourstate
	$(MAKE) $(ECO_CHECK_SWAPS) scan-shift-accb_bank scan-shift-accb_top flat-timing check-layout-accb_bank

eco-fourstate: $(ECO_DIR)/rtl.done tb/fourstate_tb.sv $(SRAM_MODEL) $(KIT)
	$(call fourstate,$(ECO_CHECKS_DIR)/fourstate,$(addprefix $(ECO_DIR)/rtl/,$(notdir $(RTL))))
	grep -q '^FOURSTATE PASS' $(ECO_CHECKS_DIR)/fourstate/sim.log

# ----------------------------------------------------------------------------
# Sign-off of the ECO revision
# ----------------------------------------------------------------------------

.PHONY: signoff-eco signoff-accb_bank_eco signoff-accb_top_eco

signoff-accb_bank_eco: $(addprefix $(ECO_BANK)/,$(FINAL_FILES) 6_final.gds) $(ECO_DIR)/build/accb_bank/1_synth.v \
  $(ECO_DIR)/rtl.done $(ECO_DIR)/tb.done
	$(SIGNOFF) run signoff/accb_bank_eco.toml -j $(SIGNOFF_JOBS_accb_bank)

# The ECO top's check of its levels needs the ECO bank's and the drain's own
# passing runs.
signoff-accb_top_eco: signoff-accb_bank_eco signoff-accb_drain $(ECO_TOP)/6_final.gds $(ECO_VIEWS) \
  build/accb_top/6_final.odb
	$(SIGNOFF) run signoff/accb_top_eco.toml -j $(SIGNOFF_JOBS_accb_top)

signoff-eco: signoff-accb_bank_eco signoff-accb_top_eco eco-check eco-own-checks

signoff: signoff-eco
