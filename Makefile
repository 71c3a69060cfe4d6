# ============================================================================
# Makefile : ACCB implementation flow
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.SECONDARY:

# ----------------------------------------------------------------------------
# Tools and kit
# ----------------------------------------------------------------------------

THREADS      ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD     := openroad -threads $(THREADS) -no_init -no_splash -exit
YOSYS        := yosys
SIGNOFF      := signoff

# The SDCs source the sign-off helper only outside a sign-off run.
SIGNOFF_SDC  := $(realpath $(dir $(realpath $(shell command -v $(SIGNOFF))))../sdc.tcl)

export THREADS PLATFORM_DIR SIGNOFF_SDC

PARTITIONS := accb_bank accb_drain
LEVELS     := $(PARTITIONS) accb_top
RTL        := $(wildcard rtl/*.sv)
FLOW_LIB   := flow/lib/common.tcl
KIT        := build/kit/.done

# ----------------------------------------------------------------------------
# Kit Liberty, unpacked once for Yosys and ABC
# ----------------------------------------------------------------------------

$(KIT):
	@if [ -z "$(FLOW_HOME)" ]; then echo "FLOW_HOME is not set"; exit 1; fi
	mkdir -p $(@D)
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_{SS,TT,FF}_nldm_*; do \
	  case $$file in *_FAKE*|*_250407*) continue ;; esac; \
	  name=$$(basename $$file .gz); \
	  if [ "$${file%.gz}" != "$$file" ]; then gunzip -c $$file > $(@D)/$$name; else cp $$file $(@D)/$$name; fi; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Stage keys and threads
# ----------------------------------------------------------------------------

# A stage is redone when the content of an input or a setting changes, and
# kept when only a date does, so that a new checkout keeps a finished build
# folder. Each stage depends on a key file in build/LEVEL/keys that holds a
# hash of its inputs and is rewritten only when that hash changes. A stage's
# output is an input of the next stage's key, so a stage that is redone
# with the same result leaves the stages after it standing.
.PHONY: FORCE

# Results repeat exactly only at a fixed thread count, so each level has
# its own, and it is part of every key of that level.
THREADS_accb_bank  ?= 8
THREADS_accb_drain ?= 4
THREADS_accb_top   ?= 8
level_threads = $(or $(THREADS_$(1)),$(THREADS))

# stage_key LEVEL SETTINGS
stage_key = @STAGE_VARS="threads=$(call level_threads,$(1)) $(2)" scripts/stage_key.sh $@ $(filter-out FORCE,$^)

# Every OpenROAD stage reads the common procs, the level's setup and its
# functional constraints, and the top also the partitions' views.
level_inputs = flow/lib/common.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc \
  $(if $(filter accb_top,$(1)),$(VIEWS))

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# run_openroad LEVEL SCRIPT STAGE [ENVIRONMENT]
run_openroad = mkdir -p build/$(1)/logs build/$(1)/reports && \
  $(4) DESIGN=$(1) STAGE=$(3) THREADS=$(call level_threads,$(1)) \
  openroad -threads $(call level_threads,$(1)) -no_init -no_splash -exit flow/lib/$(2).tcl 2>&1 | \
  tee build/$(1)/logs/$(3).log

# Each level depends only on the sources that its setup.tcl reads, so that a
# change in the top's RTL leaves the partitions' databases standing.
RTL_COMMON     := rtl/accb_pkg.sv rtl/accb_clk_gate.sv rtl/accb_sync2.sv
RTL_accb_bank  := $(RTL_COMMON) rtl/accb_sram_128x64.sv $(wildcard rtl/accb_bank*.sv)
RTL_accb_drain := $(RTL_COMMON) $(wildcard rtl/accb_drain*.sv)
RTL_accb_top   := $(RTL)

.SECONDEXPANSION:

# Synthesis
build/%/1_synth.v: build/%/keys/1_synth.key
	mkdir -p $(@D)/logs $(@D)/reports
	DESIGN=$* THREADS=$(call level_threads,$*) $(YOSYS) -q -l $(@D)/logs/1_synth.log -c flow/lib/synth.tcl

build/%/keys/1_synth.key: flow/lib/synth.tcl flow/%/setup.tcl $$(RTL_$$*) $(KIT) FORCE
	$(call stage_key,$*)

# stage_rule OUTPUT SCRIPT STAGE INPUT [FILES]: one OpenROAD stage of every
# level, on the output of the stage before it and the files it reads
define stage_rule
build/%/$(1): build/%/keys/$(3).key
	$$(call run_openroad,$$*,$(2),$(3))

build/%/keys/$(3).key: build/%/$(4) flow/lib/$(2).tcl $(5) $$$$(call level_inputs,$$$$*) FORCE
	$$(call stage_key,$$*)
endef

# Floorplan
$(eval $(call stage_rule,2_1_floorplan.odb,floorplan,2_1_floorplan,1_synth.v))
$(eval $(call stage_rule,2_2_scan.odb,scan,2_2_scan,2_1_floorplan.odb))
$(eval $(call stage_rule,2_3_macros.odb,macros,2_3_macros,2_2_scan.odb,flow/%/floorplan.tcl))
$(eval $(call stage_rule,2_4_pins.odb,pins,2_4_pins,2_3_macros.odb,flow/%/floorplan.tcl))
$(eval $(call stage_rule,2_5_tap.odb,tap,2_5_tap,2_4_pins.odb))
$(eval $(call stage_rule,2_floorplan.odb,pdn,2_floorplan,2_5_tap.odb,flow/%/floorplan.tcl))

# Placement
$(eval $(call stage_rule,3_1_gplace.odb,gplace,3_1_gplace,2_floorplan.odb))
$(eval $(call stage_rule,3_2_chains.odb,chains,3_2_chains,3_1_gplace.odb))
$(eval $(call stage_rule,3_3_resize.odb,resize,3_3_resize,3_2_chains.odb,$$$$(edge_plan_$$$$*)))
$(eval $(call stage_rule,3_place.odb,dplace,3_place,3_3_resize.odb))
edge_plan_accb_top := flow/accb_top/edge_buffers.tcl

# Clock tree, with the top's own clock plan
$(eval $(call stage_rule,4_1_cts.odb,cts,4_1_cts,3_place.odb,$$$$(clock_plan_$$$$*)))
$(eval $(call stage_rule,4_2_repair.odb,repair,4_2_repair,4_1_cts.odb))
clock_plan_accb_top := flow/accb_top/clock.tcl flow/accb_top/floorplan.tcl

# Routing
$(eval $(call stage_rule,5_1_grt.odb,grt,5_1_grt,4_2_repair.odb))
$(eval $(call stage_rule,5_2_route.odb,drt,5_2_route,5_1_grt.odb))

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------

# Each round repairs the database before it on that database's extraction.
# The ECO stage times the nets that it touches on placement estimates,
# which came out optimistic at the top (r19) and in the bank (r20), so some
# levels repair their own result again. This table is the only list of the
# rounds: the round's database, then the database that it repairs.
ECO_ROUND_1 := 5_3_eco 5_2_route
ECO_ROUND_2 := 5_4_eco 5_3_eco
ECO_ROUND_3 := 5_5_eco 5_4_eco

ECO_ROUNDS_accb_bank  := 2
ECO_ROUNDS_accb_drain := 1
ECO_ROUNDS_accb_top   := 3
eco_last = $(firstword $(ECO_ROUND_$(ECO_ROUNDS_$(1))))

# The top rebalances its own clock plan in each round.
eco_plan_accb_top := flow/accb_top/eco.tcl

# extraction DATABASE: its parasitics, written beside it
empty :=
space := $(empty) $(empty)
extract_stage = $(subst $(space),_,$(wordlist 1,2,$(subst _, ,$(1))))_extract
define extraction
build/%/$(1).spef: build/%/keys/$(call extract_stage,$(1)).key
	$$(call run_openroad,$$*,extract,$(call extract_stage,$(1)),EXTRACT_INPUT=$(1))

build/%/keys/$(call extract_stage,$(1)).key: build/%/$(1).odb flow/lib/extract.tcl $$$$(call level_inputs,$$$$*) FORCE
	$$(call stage_key,$$*,input=$(1))
endef

# eco_round ROUND DATABASE REPAIRED
define eco_round
build/%/$(2).odb: build/%/keys/$(2).key
	$$(call run_openroad,$$*,eco,$(2),ECO_INPUT=$(3) ECO_ROUND=$(1))

build/%/keys/$(2).key: build/%/$(3).odb build/%/$(3).spef flow/lib/eco.tcl $$$$(eco_plan_$$$$*) \
  $$$$(call level_inputs,$$$$*) FORCE
	$$(call stage_key,$$*,round=$(1) input=$(3))
endef

$(foreach round,1 2 3,$(eval $(call eco_round,$(round),$(word 1,$(ECO_ROUND_$(round))),$(word 2,$(ECO_ROUND_$(round))))))
$(foreach round,1 2 3,$(eval $(call extraction,$(word 2,$(ECO_ROUND_$(round))))))


# ----------------------------------------------------------------------------
# Named targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place views early ci-place clean-place
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-early)

synth:     $(foreach level,$(LEVELS),build/$(level)/1_synth.v)
floorplan: $(foreach level,$(LEVELS),build/$(level)/2_floorplan.odb)
place:     $(foreach level,$(LEVELS),build/$(level)/3_place.odb)
views:     $(VIEWS)
early:     $(foreach level,$(LEVELS),$(level)-early)

$(foreach level,$(LEVELS),$(eval $(level)-synth: build/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: build/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-cts: build/$(level)/4_2_repair.odb))
$(foreach level,$(LEVELS),$(eval $(level)-grt: build/$(level)/5_1_grt.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: build/$(level)/5_2_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-eco: build/$(level)/$(call eco_last,$(level)).odb))

# Constraints and taps of each placed level, judged by the sign-off command
define early_rule
$(1)-early: build/$(1)/3_place.odb
	$(SIGNOFF) run signoff/$(1).toml --early build/$(1)/3_place.odb
endef
$(foreach level,$(LEVELS),$(eval $(call early_rule,$(level))))

# CI: the bank through global placement, held to its constraints and grid
ci-place: build/accb_bank/3_place.odb flow/lib/check_place.tcl
	$(call run_openroad,accb_bank,check_place,check_place)
	! grep -E '^\[WARNING STA-[0-9]+\].* not found' build/accb_bank/logs/check_place.log

clean-place:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

include mk/final.mk
include mk/sim_checks.mk
include mk/layout_checks.mk
include model/model.mk
include mk/ci.mk
include mk/eco.mk
include mk/handoff.mk
