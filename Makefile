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
# Stages of one level
# ----------------------------------------------------------------------------

# run_openroad LEVEL SCRIPT STAGE
run_openroad = mkdir -p build/$(1)/logs build/$(1)/reports && \
  DESIGN=$(1) STAGE=$(3) $(OPENROAD) flow/lib/$(2).tcl 2>&1 | tee build/$(1)/logs/$(3).log

# Each level depends only on the sources that its setup.tcl reads, so that a
# change in the top's RTL leaves the partitions' databases standing.
RTL_COMMON     := rtl/accb_pkg.sv rtl/accb_clk_gate.sv rtl/accb_sync2.sv
RTL_accb_bank  := $(RTL_COMMON) rtl/accb_sram_128x64.sv $(wildcard rtl/accb_bank*.sv)
RTL_accb_drain := $(RTL_COMMON) $(wildcard rtl/accb_drain*.sv)
RTL_accb_top   := $(RTL)

.SECONDEXPANSION:
build/%/1_synth.v: flow/lib/synth.tcl flow/%/setup.tcl $$(RTL_$$*) $(KIT)
	mkdir -p $(@D)/logs $(@D)/reports
	DESIGN=$* $(YOSYS) -q -l $(@D)/logs/1_synth.log -c flow/lib/synth.tcl

build/%/2_1_floorplan.odb: build/%/1_synth.v flow/lib/floorplan.tcl flow/%/setup.tcl flow/%/floorplan.tcl constraints/%.func.sdc $(FLOW_LIB)
	$(call run_openroad,$*,floorplan,2_1_floorplan)

build/%/2_2_scan.odb: build/%/2_1_floorplan.odb flow/lib/scan.tcl
	$(call run_openroad,$*,scan,2_2_scan)

build/%/2_3_macros.odb: build/%/2_2_scan.odb flow/lib/macros.tcl
	$(call run_openroad,$*,macros,2_3_macros)

build/%/2_4_pins.odb: build/%/2_3_macros.odb flow/lib/pins.tcl
	$(call run_openroad,$*,pins,2_4_pins)

build/%/2_5_tap.odb: build/%/2_4_pins.odb flow/lib/tap.tcl
	$(call run_openroad,$*,tap,2_5_tap)

build/%/2_floorplan.odb: build/%/2_5_tap.odb flow/lib/pdn.tcl
	$(call run_openroad,$*,pdn,2_floorplan)

build/%/3_1_gplace.odb: build/%/2_floorplan.odb flow/lib/gplace.tcl
	$(call run_openroad,$*,gplace,3_1_gplace)

build/%/3_2_chains.odb: build/%/3_1_gplace.odb flow/lib/chains.tcl
	$(call run_openroad,$*,chains,3_2_chains)

build/%/3_3_resize.odb: build/%/3_2_chains.odb flow/lib/resize.tcl
	$(call run_openroad,$*,resize,3_3_resize)

build/%/3_place.odb: build/%/3_3_resize.odb flow/lib/dplace.tcl
	$(call run_openroad,$*,dplace,3_place)

build/%/4_1_cts.odb: build/%/3_place.odb flow/lib/cts.tcl
	$(call run_openroad,$*,cts,4_1_cts)

# The top's own clock plan is part of its tree stage.
build/accb_top/4_1_cts.odb: flow/accb_top/clock.tcl

build/%/4_2_repair.odb: build/%/4_1_cts.odb flow/lib/repair.tcl
	$(call run_openroad,$*,repair,4_2_repair)

build/%/5_1_grt.odb: build/%/4_2_repair.odb flow/lib/grt.tcl
	$(call run_openroad,$*,grt,5_1_grt)

build/%/5_2_route.odb: build/%/5_1_grt.odb flow/lib/drt.tcl
	$(call run_openroad,$*,drt,5_2_route)

build/%/5_2_route.spef: build/%/5_2_route.odb flow/lib/extract.tcl
	$(call run_openroad,$*,extract,5_2_extract)

# Repair of the last setup and slew misses on the routed database
build/%/5_3_eco.odb: build/%/5_2_route.odb build/%/5_2_route.spef flow/lib/eco.tcl
	$(call run_openroad,$*,eco,5_3_eco)

# The top rebalances its own clock plan in the ECO stage.
build/accb_top/5_3_eco.odb: flow/accb_top/eco.tcl

# The ECO stage times the nets that it touches on placement estimates,
# which came out optimistic at the top (r19) and in the bank (r20). These
# levels run it again on the previous round's extraction: the bank twice,
# the top three times, since its second round split a net on its estimate
# and left two pins over the slew limit (r22).
ECO_ROUNDS_accb_bank  := 2
ECO_ROUNDS_accb_drain := 1
ECO_ROUNDS_accb_top   := 3
eco_round_1 := 5_3_eco
eco_round_2 := 5_4_eco
eco_round_3 := 5_5_eco
eco_last     = $(eco_round_$(ECO_ROUNDS_$(1)))

build/%/5_3_eco.spef: build/%/5_3_eco.odb flow/lib/extract.tcl
	$(call run_openroad,$*,extract,5_3_extract)

build/%/5_4_eco.odb: build/%/5_3_eco.odb build/%/5_3_eco.spef flow/lib/eco.tcl
	$(call run_openroad,$*,eco,5_4_eco)

build/%/5_4_eco.spef: build/%/5_4_eco.odb flow/lib/extract.tcl
	$(call run_openroad,$*,extract,5_4_extract)

build/%/5_5_eco.odb: build/%/5_4_eco.odb build/%/5_4_eco.spef flow/lib/eco.tcl
	$(call run_openroad,$*,eco,5_5_eco)

build/accb_top/5_4_eco.odb build/accb_top/5_5_eco.odb: flow/accb_top/eco.tcl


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
