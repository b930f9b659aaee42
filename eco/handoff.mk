# ----------------------------------------------------------------------------
#  handoff.mk
#  Views and reports of top revision 1.2
# ----------------------------------------------------------------------------

HANDOFF_ECO := $(HANDOFF)/xtc_top_eco1

# ============================================================================
#  Settings
# ============================================================================

# The macros of flow/handoff.mk name the hand-off folder after LEVEL, so
# LEVEL is the folder's name here. Each run sets LEVEL=xtc_top again after
# the macro's own, and env keeps the last, so the tool sees the top.
$(HANDOFF_ECO)/%: private LEVEL := xtc_top_eco1
$(HANDOFF_ECO)/%: private OUT   := $(ECO)
$(HANDOFF_ECO)/%: private SDC   := constraints/xtc_top.sdc

# ============================================================================
#  Views
# ============================================================================

# handoff_level names both the folder and the files after the level. The
# revision's views keep the name xtc_top in a folder of their own, so their
# rules are written out here.
$(HANDOFF_ECO)/xtc_top.gds: $(ECO)/final.gds
	$(handoff_copy)

# Netlists
$(ECO)/handoff_netlists.stamp: $(ECO)/eco.odb $(GROUP_VIEWS) $(SETUP) flow/handoff.tcl FORCE
	$(stamp)
$(HANDOFF_ECO)/xtc_top.v $(HANDOFF_ECO)/xtc_top_power.v $(HANDOFF_ECO)/xtc_top_spares.csv &: $(ECO)/handoff_netlists.stamp
	$(call handoff_run,handoff_netlists,HANDOFF_STEP=netlists LEVEL=xtc_top)

# Abstract, timing models and parasitics, one corner per run
ECO_VIEW_FILES := $(HANDOFF_ECO)/xtc_top.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO)/xtc_top_$(corner).lib $(HANDOFF_ECO)/xtc_top_$(corner).spef)

$(ECO)/handoff_views.stamp: $(ECO)/eco.odb $(GROUP_VIEWS) $(SETUP) flow/handoff.tcl constraints/xtc_top.sdc FORCE
	$(stamp)
$(ECO_VIEW_FILES) &: $(ECO)/handoff_views.stamp
	$(call handoff_run,handoff_views_slow,HANDOFF_STEP=views CORNERS=slow LEVEL=xtc_top)
	$(call handoff_run,handoff_views_typ,HANDOFF_STEP=views CORNERS=typ LEVEL=xtc_top)
	$(call handoff_run,handoff_views_fast,HANDOFF_STEP=views CORNERS=fast LEVEL=xtc_top)

# Constraints of each mode
$(ECO)/handoff_constraints.stamp: $(ECO)/eco.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO)/xtc_top_$(corner).spef) \
        $(GROUP_VIEWS) $(SETUP) flow/handoff.tcl constraints/xtc_top.sdc FORCE
	$(stamp)
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ECO)/xtc_top_$(mode).sdc) &: $(ECO)/handoff_constraints.stamp
	$(call handoff_run,handoff_func,HANDOFF_STEP=constraints MODE=func LEVEL=xtc_top)
	$(call handoff_run,handoff_shift,HANDOFF_STEP=constraints MODE=shift LEVEL=xtc_top)

$(HANDOFF_ECO)/integration_note.md: eco/integration_note.md
	$(handoff_copy)

# ============================================================================
#  Sign-off output
# ============================================================================

ECO_SIGNOFF := $(HANDOFF_SIGNOFF)/xtc_top_eco1

# As for the release, a missing report gets its sign-off run, and hand-off
# goes on from a failing run whose report was written.
$(ECO_SIGNOFF)/report.json: | $(ECO)/final.gds $(GROUP)/views/xtc_group.lef
	$(MAKE) --no-print-directory signoff-eco1 || test -s $@

$(addprefix $(ECO_SIGNOFF)/,$(SIGNOFF_REPORTS)): $(ECO_SIGNOFF)/report.json ;

$(HANDOFF_ECO)/signoff/%: $(ECO_SIGNOFF)/%
	$(handoff_copy)

# ============================================================================
#  Manifest
# ============================================================================

# No IR maps are handed off. The flat solve of tests/flat.mk reads the
# release 1.1 layouts, and no folder is set for maps of the revision.
ECO_HANDOFF := \
    $(call handoff_entries,xtc_top.gds,flow/stream.py,eco-layout) \
    $(call handoff_entries,xtc_top.lef xtc_top.v xtc_top_power.v xtc_top_spares.csv $(foreach corner,$(HANDOFF_CORNERS),xtc_top_$(corner).lib xtc_top_$(corner).spef) \
        $(foreach mode,$(HANDOFF_MODES),xtc_top_$(mode).sdc),flow/handoff.tcl,handoff-eco1) \
    $(call handoff_entries,$(addprefix signoff/,report.json $(SIGNOFF_REPORTS)),signoff,signoff-eco1) \
    $(call handoff_entries,integration_note.md,eco/integration_note.md,handoff-eco1)

# The revision's sign-off configuration reads build/eco1 by name, so the
# second alias holds its report to the build folder that is handed off.
$(HANDOFF_ECO)/MANIFEST: $(call handoff_views,xtc_top_eco1,$(ECO_HANDOFF)) flow/manifest.py FORCE
	@$(HANDOFF_PYTHON) flow/manifest.py $(@D) --report signoff/report.json \
	    --alias $(TOP_VIEWS)=$(GROUP)/views --alias build/eco1=$(ECO) $(ECO_HANDOFF)

.PHONY: handoff-eco1
handoff-eco1: $(HANDOFF_ECO)/MANIFEST
