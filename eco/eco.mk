# ----------------------------------------------------------------------------
#  eco.mk
#  Revision 1.2: metal-only change of the release 1.1 top
# ----------------------------------------------------------------------------

ECO      := build/eco1
ECO_RTL  := $(ECO)/rtl/xtc_top_sequencer.v

# ============================================================================
#  Patched RTL
# ============================================================================

# The released sequencer stays as it is, and the revision's copy is patched
# from it on every change of either file.
$(ECO)/rtl.stamp: rtl/xtc_top_sequencer.v eco/xtc_top_sequencer.patch FORCE
	$(stamp)
$(ECO_RTL): $(ECO)/rtl.stamp
	@mkdir -p $(@D)
	patch --quiet --output=- rtl/xtc_top_sequencer.v eco/xtc_top_sequencer.patch > $@.new
	mv $@.new $@

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL)

# ============================================================================
#  Resynthesis
# ============================================================================

$(ECO)/%: export LEVEL      := xtc_top
$(ECO)/%: export OUT        := $(ECO)
$(ECO)/%: export SDC        := constraints/xtc_top.sdc
$(ECO)/%: export BLACKBOXES := xtc_group
$(ECO)/%: export GROUP_OUT  := $(GROUP)

ECO_RTL_ALL := $(filter-out rtl/xtc_top_sequencer.v,$(RTL)) $(ECO_RTL)

# Equivalence compares the patched layout with this netlist
$(ECO)/synth.stamp: $(ECO_RTL_ALL) flow/synth.tcl flow/abc.script FORCE
	$(stamp)
$(ECO)/synth.v: $(ECO)/synth.stamp
	$(call run,synth,env RTL="$(ECO_RTL_ALL)" $(YOSYS) -l $(OUT)/synth.yosys.log -c flow/synth.tcl)

# ============================================================================
#  Spare connections and GDS
# ============================================================================

# The stage starts from release 1.1's routed top, its last ECO round. Its
# thread count is its own, since the detailed router's repair, and so the
# set of nets that it moves, changes with the thread count.
ECO_THREADS := 4

$(ECO)/eco.stamp: $(TOP)/eco.odb $(SETUP) eco/apply.tcl eco/fire_edge.eco constraints/xtc_top.sdc FORCE
	$(stamp)
$(ECO)/eco.odb $(ECO)/eco.def $(ECO)/eco.v &: $(ECO)/eco.stamp
	$(call run,eco,env THREADS=$(ECO_THREADS) ECO_START=$(TOP)/eco ECO_PATCH=eco/fire_edge.eco $(OPENROAD) eco/apply.tcl)

$(ECO)/gds.stamp: $(ECO)/eco.def flow/stream.py $(GROUP)/final.gds FORCE
	$(stamp)
$(ECO)/final.gds: $(ECO)/gds.stamp
	$(call run,gds,$(KLAYOUT) -r flow/stream.py)

.PHONY: eco-synth eco-layout
eco-synth:  $(ECO)/synth.v
eco-layout: $(ECO)/final.gds

# ============================================================================
#  Sign-off
# ============================================================================

# The revision follows the release's own runs, since both copy the
# partition's views into the folder that the top's sign-off reads.
.PHONY: signoff-revision signoff-eco1 ci-eco1
signoff-revision:
	@status=0; \
	$(MAKE) -k signoff-eco1 || status=1; \
	$(MAKE) -k signoff-eco1-scripts || status=1; \
	exit $$status

signoff-eco1: $(ECO)/final.gds $(ECO)/synth.v $(ECO_RTL) $(GROUP)/views/xtc_group.lef
	$(call top_views,$(GROUP)/views)
	$(SIGNOFF_RUN) signoff/xtc_top_eco1.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/xtc_top_eco1

ci-eco1: $(ECO_RTL)
	$(SIGNOFF_RUN) signoff/xtc_top_eco1.toml --only lock,design,bench,coverage,mutants --out $(CI)/xtc_top_eco1

# ============================================================================
#  Own scripts on the revision's layout
# ============================================================================

ECO_CHECKS := $(ECO)/checks

# The floorplan, spare, scan, flat timing, flat IR, macro-pin and SRAM-edge
# DRC checks of release 1.1, read on the patched top with the release 1.1
# partition, and the mask change list
ECO_SCRIPTS := check-final-eco1 check-scan check-scan-spare-bad check-scan-unchained-bad check-spares-used-bad \
    check-flat-timing check-flat-ir check-macro-reset check-macro-drc-top eco-masks check-masks

ECO_SCRIPT_SETTINGS = CHECKS=$(ECO_CHECKS) SCAN=$(ECO)/scan \
    SCAN_GROUP_DB=$(GROUP)/eco.odb SCAN_TOP_DB=$(ECO)/eco.odb \
    SCAN_CASE_DB=$(ECO)/eco.odb SCAN_CASE_LEVEL=xtc_top \
    SPARES_USED_DB=$(ECO)/eco.odb SPARES_USED_LEVEL=xtc_top \
    FLAT_TOP_NETLIST=$(ECO)/eco.v FLAT_TOP_SPEF=$(ECO)/eco_CORNER.spef \
    FLAT_TOP_DB=$(ECO)/eco.odb FLAT_TOP_REPORT=$(SIGNOFF_OUT)/xtc_top_eco1/report.json FLAT_IR_MAPS=$(ECO)/ir_maps \
    MACRO_NETLIST=$(ECO_CHECKS)/flat.v MACRO_DESIGN=xtc_top MACRO_DRC_TOP_GDS=$(ECO)/final.gds

.PHONY: signoff-eco1-scripts check-final-eco1
signoff-eco1-scripts: $(ECO_CHECKS)/flat.v
	$(MAKE) -k $(ECO_SCRIPTS) $(ECO_SCRIPT_SETTINGS)

check-final-eco1: export LEVEL := xtc_top
check-final-eco1: export OUT   := $(ECO)
check-final-eco1: export STAGE := eco
check-final-eco1: $(ECO)/eco.odb
	$(call run,check_final,$(OPENROAD) tests/check_floorplan.tcl)

# The macro-pin check reads both levels as one netlist
$(ECO_CHECKS)/flat.v: $(ECO)/eco.v $(GROUP)/eco.v
	@mkdir -p $(@D)
	cat $^ > $@

# ============================================================================
#  Pictures
# ============================================================================

# Copied to doc/pictures by hand after the run that they name
$(ECO)/west_before.png $(ECO)/west_after.png &: $(TOP)/final.gds $(ECO)/final.gds eco/west_picture.py
	$(call run,west_picture,$(PYTHON_EXE) eco/west_picture.py $(TOP)/final.gds $(ECO)/final.gds \
	    $(ECO)/west_before.png $(ECO)/west_after.png)

.PHONY: west-pictures
west-pictures: $(ECO)/west_before.png $(ECO)/west_after.png
