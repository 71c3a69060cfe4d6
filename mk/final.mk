# ============================================================================
# final.mk : fill, final database, GDS, partition views and sign-off
# ============================================================================

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------

# The fill takes the last ECO round of its level (ECO_ROUNDS_*, Makefile).
build/%/6_1_fill.odb: build/%/keys/6_1_fill.key
	$(call run_openroad,$*,fill,6_1_fill,ECO_LAST=$(call eco_last,$*))

build/%/keys/6_1_fill.key: build/%/$$(call eco_last,$$*).odb flow/lib/fill.tcl $$(wildcard flow/$$*/rail_feeds.tcl) $$(call level_inputs,$$*) FORCE
	$(call stage_key,$*,last=$(call eco_last,$*))

FINAL_FILES := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final_ss.spef 6_final_ff.spef

build/%/6_final.odb: build/%/keys/6_final.key
	$(call run_openroad,$*,final,6_final)

# The final stage writes its other files with its database, so each of them
# stands on the database alone. As targets of one pattern rule with the
# database, they made make run the stage again on an unchanged key (r23,
# r24), whose extraction then carried a new date.
final_extra = $(filter-out 6_final.odb,$(FINAL_FILES))
define final_file
$(1)/$(2): $(1)/6_final.odb
	@test -f $$@ || { echo "$$@ is missing: remove $$< to redo the final stage"; exit 1; }
endef
$(foreach file,$(final_extra),$(eval $(call final_file,build/%,$(file))))

build/%/keys/6_final.key: build/%/6_1_fill.odb flow/lib/final.tcl $$(call level_inputs,$$*) FORCE
	$(call stage_key,$*)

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

build/%/6_final.gds: build/%/keys/6_final_gds.key
	$(PYTHON) flow/lib/gds.py \
	  --design      $* \
	  --def         build/$*/6_final.def \
	  --tech        $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef         $(KIT_LEFS) $(macro_lefs_$*) \
	  --gds         $(KIT_GDS) $(macro_gds_$*) \
	  --allow-empty fakeregfile_128x64 \
	  --output      $@ 2>&1 | tee build/$*/logs/6_final_gds.log

build/%/keys/6_final_gds.key: build/%/6_final.def flow/lib/gds.py $(KIT_LEFS) $(KIT_GDS) \
  $$(macro_lefs_$$*) $$(macro_gds_$$*) FORCE
	$(call stage_key,$*)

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

view_spef = $(if $(and $(filter 6_final,$(VIEW_SOURCE)),$(2)),build/$(1)/6_final_$(2).spef)

# view_rule LEVEL FILE STAGE SPEF_CORNER
define view_rule
build/$(1)/views/$(1)$(2): build/$(1)/keys/$(3).key
	mkdir -p $$(@D)
	$$(call run_openroad,$(1),views,$(3))

build/$(1)/keys/$(3).key: build/$(1)/$(VIEW_SOURCE).odb $(call view_spef,$(1),$(4)) flow/lib/views.tcl \
  $(call level_inputs,$(1)) FORCE
	$$(call stage_key,$(1),source=$(VIEW_SOURCE))
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rule,$(level),.lef,abstract)))
$(foreach level,$(PARTITIONS),$(foreach corner,ss tt ff,\
  $(eval $(call view_rule,$(level),_$(corner).lib,timing_$(corner),$(if $(filter ff,$(corner)),ff,ss)))))

VIEWS := $(foreach level,$(PARTITIONS),$(addprefix build/$(level)/views/$(level),.lef _ss.lib _tt.lib _ff.lib))

views: $(VIEWS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level))

$(foreach level,$(LEVELS),$(eval signoff-$(level): build/$(level)/6_final.odb build/$(level)/6_final.gds))

# The top's check of its levels needs each partition's own passing run.
signoff-accb_top: $(foreach part,$(PARTITIONS),signoff-$(part))

# The top's run waits for the partitions', so it takes more cores.
SIGNOFF_JOBS_accb_bank  := 4
SIGNOFF_JOBS_accb_drain := 4
SIGNOFF_JOBS_accb_top   := 8

$(foreach level,$(LEVELS),signoff-$(level)):
	$(SIGNOFF) run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS_$(@:signoff-%=%))

# The project's own checks of the final databases run beside the sign-off
# command's.
OWN_CHECKS := flat-timing scan-shift fourstate check-layout

FINAL_OF_ALL := $(foreach level,$(LEVELS),$(addprefix build/$(level)/,$(FINAL_FILES)))
flat-timing scan-shift: $(FINAL_OF_ALL)
$(foreach level,$(LEVELS),$(eval check-layout-$(level): $(addprefix build/$(level)/,$(FINAL_FILES))))

signoff: $(foreach level,$(LEVELS),signoff-$(level)) $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Floorplan picture of the whole block
# ----------------------------------------------------------------------------

build/accb_top/block.svg: build/accb_top/6_final.def $(macro_lefs_accb_top) scripts/block_picture.py
	python3 scripts/block_picture.py $< $(macro_lefs_accb_top) --output $@
