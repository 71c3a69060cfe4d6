# ============================================================================
# final.mk : fill, final database, GDS, partition views and sign-off
# ============================================================================

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------

# The fill takes the last ECO round of its level (ECO_ROUNDS_*, Makefile). The
# variable is exported for the whole recipe: set in front of run_openroad it
# reached only its first command (mkdir), and the bank's fill took the first
# round's database in r21's first build.
build/%/6_1_fill.odb: build/%/$$(call eco_last,$$*).odb flow/lib/fill.tcl
	export ECO_LAST=$(call eco_last,$*) && $(call run_openroad,$*,fill,6_1_fill)

FINAL_FILES := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final_ss.spef 6_final_ff.spef

$(addprefix build/%/,$(FINAL_FILES)): build/%/6_1_fill.odb flow/lib/final.tcl
	$(call run_openroad,$*,final,6_final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PYTHON   := $(or $(PYTHON_EXE),python3)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Macros of each level, by LEF for the DEF and by GDS where one exists. The
# kit ships no layout of the SRAM, so its cell is allowed to stay empty.
macro_lefs_accb_bank := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
macro_lefs_accb_top  := $(foreach part,$(PARTITIONS),build/$(part)/views/$(part).lef)
macro_gds_accb_top   := $(foreach part,$(PARTITIONS),build/$(part)/6_final.gds)

build/%/6_final.gds: build/%/6_final.def flow/lib/gds.py
	$(PYTHON) flow/lib/gds.py \
	  --design      $* \
	  --def         $< \
	  --tech        $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef         $(KIT_LEFS) $(macro_lefs_$*) \
	  --gds         $(KIT_GDS) $(macro_gds_$*) \
	  --allow-empty fakeregfile_128x64 \
	  --output      $@ 2>&1 | tee build/$*/logs/6_final_gds.log

build/accb_top/6_final.gds: $(macro_gds_accb_top) $(macro_lefs_accb_top)

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Each timing view is written in a session of its own, because a second
# corner in the same session gives the fast view the slow clock-to-output.
# The views read the functional SDC, which leaves the ports' drivers out
# while they are written.
# VIEW_SOURCE names an earlier stage for early views, which take placement
# estimates in place of the final parasitics.
VIEW_SOURCE ?= 6_final
export VIEW_SOURCE

view_spef = $(if $(filter 6_final,$(VIEW_SOURCE)),build/$(1)/6_final_$(2).spef)

define view_rules
build/$(1)/views/$(1).lef: build/$(1)/$(VIEW_SOURCE).odb flow/lib/views.tcl
	mkdir -p $$(@D)
	$$(call run_openroad,$(1),views,abstract)

build/$(1)/views/$(1)_ss.lib: build/$(1)/$(VIEW_SOURCE).odb $(call view_spef,$(1),ss) flow/lib/views.tcl constraints/$(1).func.sdc
	mkdir -p $$(@D)
	$$(call run_openroad,$(1),views,timing_ss)

build/$(1)/views/$(1)_tt.lib: build/$(1)/$(VIEW_SOURCE).odb $(call view_spef,$(1),ss) flow/lib/views.tcl constraints/$(1).func.sdc
	mkdir -p $$(@D)
	$$(call run_openroad,$(1),views,timing_tt)

build/$(1)/views/$(1)_ff.lib: build/$(1)/$(VIEW_SOURCE).odb $(call view_spef,$(1),ff) flow/lib/views.tcl constraints/$(1).func.sdc
	mkdir -p $$(@D)
	$$(call run_openroad,$(1),views,timing_ff)
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

VIEWS := $(foreach level,$(PARTITIONS),$(addprefix build/$(level)/views/$(level),.lef _ss.lib _tt.lib _ff.lib))

views: $(VIEWS)

build/accb_top/2_1_floorplan.odb: $(VIEWS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level))

$(foreach level,$(LEVELS),$(eval signoff-$(level): build/$(level)/6_final.odb build/$(level)/6_final.gds))

# The top's check of its levels needs each partition's own passing run.
signoff-accb_top: $(foreach part,$(PARTITIONS),signoff-$(part))

$(foreach level,$(LEVELS),signoff-$(level)):
	$(SIGNOFF) run signoff/$(@:signoff-%=%).toml -j 4

signoff: $(foreach level,$(LEVELS),signoff-$(level))
