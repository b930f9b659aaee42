# ----------------------------------------------------------------------------
#  layout.mk
#  TopMetal2 spacing, the SRAMs' edges and SRAM clock branch of the layouts
# ----------------------------------------------------------------------------

CHECKS         ?= build/checks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TM2_TOP_GDS    ?= $(TOP)/final.gds

.PHONY: check-tm2 check-tm2-top check-tm2-bad
check-tm2: check-tm2-top check-tm2-bad

# ============================================================================
#  TopMetal2 wide-line spacing
# ============================================================================

# $(1) layout, $(2) log, $(3) options
define tm2_check
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) tests/tm2_spacing.py $(1) $(3) > $(2) 2>&1; status=$$?; cat $(2); exit $$status
endef

check-tm2-top: $(TM2_TOP_GDS) tests/tm2_spacing.py
	$(call tm2_check,$(TM2_TOP_GDS),$(CHECKS)/tm2_top.log)

# ============================================================================
#  Bad input
# ============================================================================

check-tm2-bad: tests/cases/tm2_spacing_bad.py tests/tm2_spacing.py
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) tests/cases/tm2_spacing_bad.py $(CHECKS)/tm2_bad.gds
	! $(KLAYOUT_PYTHON) tests/tm2_spacing.py $(CHECKS)/tm2_bad.gds > $(CHECKS)/tm2_bad.log 2>&1
	cat $(CHECKS)/tm2_bad.log
	grep -q "^TM2.bR 3.000 um apart over 100.000 um at (0.000, 10.000)" $(CHECKS)/tm2_bad.log
	grep -qx "CHECK FAIL tm2_spacing 1" $(CHECKS)/tm2_bad.log

# ============================================================================
#  The kit's decks on the SRAMs' edges
# ============================================================================

# The command's DRC holds the kit's SRAMs as black boxes, so this check cuts
# the band along every SRAM edge out of a GDS and runs the kit's main deck
# and its extra rules on it.
MACRO_DRC_MASTER    := $(shell sed -n 's/^set plan(sram_master) *//p' flow/plan.tcl)
MACRO_DRC_GROUP_GDS ?= $(GROUP)/final.gds
MACRO_DRC_TOP_GDS   ?= $(TOP)/final.gds
MACRO_DRC_JOBS      ?= 8

.PHONY: check-macro-drc check-macro-drc-group check-macro-drc-top check-macro-drc-bad
check-macro-drc: check-macro-drc-group check-macro-drc-top check-macro-drc-bad

# $(1) layout, $(2) SRAM instances, $(3) folder
define macro_drc
	@mkdir -p $(3)
	$(KLAYOUT_PYTHON) tests/macro_drc.py $(1) --master $(MACRO_DRC_MASTER) --macros $(2) --out $(3) \
	    --jobs $(MACRO_DRC_JOBS) > $(3).log 2>&1; status=$$?; cat $(3).log; exit $$status
endef

check-macro-drc-group: $(MACRO_DRC_GROUP_GDS) tests/macro_drc.py
	$(call macro_drc,$(MACRO_DRC_GROUP_GDS),5,$(CHECKS)/macro_drc_group)

check-macro-drc-top: $(MACRO_DRC_TOP_GDS) tests/macro_drc.py
	$(call macro_drc,$(MACRO_DRC_TOP_GDS),20,$(CHECKS)/macro_drc_top)

# Bad input: two SRAMs back to back with no gap
check-macro-drc-bad: tests/cases/macro_drc_bad.py tests/macro_drc.py
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) tests/cases/macro_drc_bad.py $(CHECKS)/macro_drc_bad.gds
	! $(KLAYOUT_PYTHON) tests/macro_drc.py $(CHECKS)/macro_drc_bad.gds --master $(MACRO_DRC_MASTER) --macros 2 \
	    --out $(CHECKS)/macro_drc_bad --jobs $(MACRO_DRC_JOBS) > $(CHECKS)/macro_drc_bad.log 2>&1
	cat $(CHECKS)/macro_drc_bad.log
	grep -q "^NW.b main [0-9]* at .*136.970" $(CHECKS)/macro_drc_bad.log
	grep -q "^M2.b main [0-9]* at .*136.970" $(CHECKS)/macro_drc_bad.log
	grep -qx "CHECK FAIL macro_drc [0-9]*" $(CHECKS)/macro_drc_bad.log

# ============================================================================
#  SRAM clock branch
# ============================================================================

CLOCK_BRANCH_DB   ?= $(GROUP)/eco.odb
CLOCK_BRANCH_SPEF ?= $(basename $(CLOCK_BRANCH_DB))_slow.spef
CLOCK_BRANCH_OUT  ?= $(CHECKS)/clock_branch

.PHONY: clock-branch
clock-branch: export LEVEL   := xtc_group
clock-branch: export OUT     := $(CLOCK_BRANCH_OUT)
clock-branch: export SDC     := constraints/xtc_group.sdc
clock-branch: export CORNERS := slow
clock-branch: export DB      := $(CLOCK_BRANCH_DB)
clock-branch: export SPEF    := $(CLOCK_BRANCH_SPEF)
clock-branch: tests/clock_branch.tcl flow/setup.tcl flow/macro_clock.tcl
	@mkdir -p $(OUT)
	$(call run,clock_branch,$(OPENROAD) tests/clock_branch.tcl)
	cat $(OUT)/clock_branch.txt
