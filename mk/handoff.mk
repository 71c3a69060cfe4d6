# ============================================================================
# handoff.mk : hand-off views of the base and ECO revisions
# ============================================================================

HANDOFF           := build/handoff
HANDOFF_REVISIONS := base eco

.PHONY: handoff clean-handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))

# ----------------------------------------------------------------------------
# Files of each revision
# ----------------------------------------------------------------------------

# Each word is a hand-off file, named within its revision's folder, and
# its source, joined by '='.

# level_files LEVEL FOLDER
level_files = \
  gds/$(1).gds=$(2)/6_final.gds \
  odb/$(1).odb=$(2)/6_final.odb \
  verilog/$(1).v=$(2)/6_final.v \
  spef/$(1)_ss.spef=$(2)/6_final_ss.spef \
  spef/$(1)_ff.spef=$(2)/6_final_ff.spef \
  sdc/$(1).func.sdc=constraints/$(1).func.sdc \
  sdc/$(1).shift.sdc=constraints/$(1).shift.sdc \
  sdc/$(1).final.sdc=$(2)/6_final.sdc

# view_files PARTITION FOLDER
view_files = \
  lef/$(1).lef=$(2)/views/$(1).lef \
  $(foreach corner,ss tt ff,lib/$(1)_$(corner).lib=$(2)/views/$(1)_$(corner).lib)

HANDOFF_DRAIN := $(call level_files,accb_drain,build/accb_drain) $(call view_files,accb_drain,build/accb_drain)

HANDOFF_FILES_base := \
  $(call level_files,accb_top,build/accb_top) \
  $(call level_files,accb_bank,build/accb_bank) \
  $(call view_files,accb_bank,build/accb_bank) \
  $(HANDOFF_DRAIN)

# The ECO keeps the bank's outline, pins and abstract, so the ECO top is the
# base top's database, netlist, parasitics and constraints. Only its GDS is
# streamed again, around the ECO bank's layout.
HANDOFF_FILES_eco := \
  $(filter-out gds/%,$(call level_files,accb_top,build/accb_top)) \
  gds/accb_top.gds=build/accb_top_eco/6_final.gds \
  $(call level_files,accb_bank,build/accb_bank_eco) \
  $(call view_files,accb_bank,build/accb_bank_eco) \
  $(HANDOFF_DRAIN) \
  script/accb_bank_merge_grant.patch=eco/accb_bank_merge_grant.patch \
  script/eco_revision.tcl=flow/lib/eco_revision.tcl \
  script/eco_patch.py=flow/lib/eco_patch.py

handoff_name   = $(word 1,$(subst =, ,$(1)))
handoff_source = $(word 2,$(subst =, ,$(1)))

$(foreach revision,$(HANDOFF_REVISIONS),$(eval HANDOFF_NAMES_$(revision) := README \
  $(foreach file,$(HANDOFF_FILES_$(revision)),$(call handoff_name,$(file)))))

# The Makefile treats every file as secondary, and make would then leave a
# deleted copy missing behind a newer MANIFEST.
.NOTINTERMEDIATE: $(foreach revision,$(HANDOFF_REVISIONS),\
  $(addprefix $(HANDOFF)/$(revision)/,$(HANDOFF_NAMES_$(revision)) MANIFEST))

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# An empty source stops the hand-off as a missing one does.
define handoff_copy
$(HANDOFF)/$(1)/$(call handoff_name,$(2)): $(call handoff_source,$(2))
	@test -s $$< || { echo "handoff: $$< is missing or empty"; exit 1; }
	@mkdir -p $$(@D)
	cp --reflink=auto $$< $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach file,$(HANDOFF_FILES_$(revision)),\
  $(eval $(call handoff_copy,$(revision),$(file)))))

# ----------------------------------------------------------------------------
# README of each revision
# ----------------------------------------------------------------------------

define HANDOFF_FOLDERS
gds/      GDS of each level; the top's holds both partitions' layouts
lef/      abstracts of the two partitions
lib/      timing models of the partitions at SS, TT and FF
verilog/  final netlists (6_final.v), without fill and tap cells
spef/     LEVEL_ss.spef is the SS corner's extraction, LEVEL_ff.spef the FF corner's
sdc/      LEVEL.func.sdc and LEVEL.shift.sdc for the two modes; LEVEL.final.sdc is
          the flow's 6_final.sdc, the functional mode with propagated clocks
odb/      routed OpenROAD databases (6_final.odb)
endef

define HANDOFF_NOTES
MANIFEST  sha256 of every other file (sha256sum -c MANIFEST)

The kit has one extraction rule set, so LEVEL_ss.spef and LEVEL_ff.spef hold
the same extraction. The TT timing models were written on the SS extraction.
The mode SDCs source the sign-off command's SDC helper (at_mean_arrival)
when it is not loaded. The kit has no layout of the SRAM, so the
fakeregfile_128x64 cells in the bank's and the top's GDS are empty.
endef

define HANDOFF_README_base
ACCB hand-off, base revision

accb_top holds four instances of accb_bank (u_bank0 to u_bank3) and one of
accb_drain (u_drain). The integration notes are doc/integration.rst of the
repository.

$(HANDOFF_FOLDERS)
$(HANDOFF_NOTES)
endef

define HANDOFF_README_eco
ACCB hand-off, ECO revision (forced merge grant)

accb_top holds four instances of accb_bank (u_bank0 to u_bank3) and one of
accb_drain (u_drain). The integration notes are doc/integration.rst of the
repository.

$(HANDOFF_FOLDERS)
script/   the ECO's RTL patch, its patch finder and layout script
$(HANDOFF_NOTES)

The accb_bank files are the ECO bank's. accb_drain is the base revision's
drain. The ECO keeps the bank's outline, pins and abstract, so the database,
netlist, parasitics and SDCs of accb_top are the base top's. Only
gds/accb_top.gds is streamed again, with the ECO bank's layout.
endef

$(HANDOFF)/base/README: export HANDOFF_TEXT = $(HANDOFF_README_base)
$(HANDOFF)/eco/README:  export HANDOFF_TEXT = $(HANDOFF_README_eco)

# Rewritten only when its text or the commit changes, so that the MANIFEST
# stands otherwise.
$(HANDOFF)/%/README: FORCE
	@mkdir -p $(@D)
	@commit=$$(git describe --always --dirty --abbrev=12) || exit 1; \
	{ printf '%s\n' "$$HANDOFF_TEXT"; printf '\nCollected at commit %s.\n' "$$commit"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: wrote $@"; fi

# ----------------------------------------------------------------------------
# MANIFEST of each revision
# ----------------------------------------------------------------------------

$(HANDOFF)/%/MANIFEST: $$(addprefix $(HANDOFF)/$$*/,$$(HANDOFF_NAMES_$$*))
	cd $(@D) && sha256sum $(HANDOFF_NAMES_$*) > MANIFEST

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Every source must still be there after the copies, because a secondary
# source that has gone leaves its copy standing without a word. A file
# that is not on the list would go out without a MANIFEST line, so it
# stops the hand-off too. clean-handoff clears it.
define handoff_target
handoff-$(1): $(HANDOFF)/$(1)/MANIFEST
	@for source in $(foreach file,$(HANDOFF_FILES_$(1)),$(call handoff_source,$(file))); do \
	  test -s $$$$source || { echo "handoff: $$$$source is missing or empty"; exit 1; }; \
	done
	@extra=$$$$(cd $(HANDOFF)/$(1) && find . -type f ! -name MANIFEST -printf '%P\n' | sort | \
	  comm -23 - <(printf '%s\n' $(HANDOFF_NAMES_$(1)) | sort)); \
	if [ -n "$$$$extra" ]; then echo "handoff: $(HANDOFF)/$(1) holds files outside its list:" $$$$extra; exit 1; fi
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_target,$(revision))))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

clean-handoff:
	rm -rf $(HANDOFF)
