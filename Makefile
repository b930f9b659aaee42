# ----------------------------------------------------------------------------
#  Makefile
#  Build, test and sign-off targets of the canceller
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := all

include flow/flow.mk
include flow/late.mk
include flow/layout_picture.mk
include tests/checks.mk
include tests/scan.mk
include tests/flat.mk
include tests/layout.mk
include flow/handoff.mk
include tests/activity.mk
include eco/eco.mk
include eco/handoff.mk
include eco/masks.mk

SIGNOFF_RUN ?= signoff run -j $(THREADS)

# A release run records its main figures in runs/signoff.csv (--record)
SIGNOFF_FLAGS ?=
CI          := build/ci

.PHONY: all bench ci ci-signoff ci-early ci-checks
all: place-group place-top

# ============================================================================
#  Bench
# ============================================================================

bench:
	tb/run.sh

# ============================================================================
#  Continuous integration
# ============================================================================

# Each sign-off run gets its own folder, since a run empties its folder
ci: ci-signoff ci-eco1 ci-150 ci-flow ci-early ci-checks

ci-signoff:
	$(SIGNOFF_RUN) signoff/xtc_top.toml   --only lock,design,bench,coverage,mutants --out $(CI)/xtc_top
	$(SIGNOFF_RUN) signoff/xtc_group.toml --only lock,design,bench,coverage,mutants --out $(CI)/xtc_group

# The 150 MHz grade's RTL at both levels. Its coverage and mutants run in
# its sign-off runs, which CI's time leaves out.
.PHONY: ci-150
ci-150:
	$(SIGNOFF_RUN) signoff/xtc_top_150.toml   --only lock,design,bench --out $(CI)/xtc_top_150
	$(SIGNOFF_RUN) signoff/xtc_group_150.toml --only lock,design,bench --out $(CI)/xtc_group_150

ci-early: $(GROUP)/gpl.odb $(GROUP)/xtc_group.lef $(TOP)/synth.v
	$(call top_views,$(GROUP))
	$(SIGNOFF_RUN) signoff/xtc_group.toml --early $(GROUP)/gpl.odb --out $(CI)/early_xtc_group
	$(SIGNOFF_RUN) signoff/xtc_top.toml   --early $(TOP)/synth.v   --out $(CI)/early_xtc_top

ci-checks: check-macro-reset check-macro-reset-bad check-xstate check-xstate-bad check-floorplan-bad check-spares-bad \
    check-spares-used-bad check-scan-bad check-scan-spare-bad check-scan-unchained-bad check-tm2-bad check-masks

# Chains are stitched at global placement, which is as far as CI places
ci-checks: SCAN_GROUP_DB = $(GROUP)/gpl.odb

# ============================================================================
#  Sign-off
# ============================================================================

# The top's sign-off reads the partition's abstract and timing views from
# one folder: the routed views for a full run, and the placed abstract for
# the early run in CI, which routes nothing. The placed abstract's clock
# latency comes from ideal clocks, so a full run never reads it.
TOP_VIEWS := $(GROUP)/signoff_views
define top_views
	rm -rf $(TOP_VIEWS); mkdir -p $(TOP_VIEWS)
	cp $(1)/xtc_group.lef $(1)/xtc_group_slow.lib $(1)/xtc_group_typ.lib $(1)/xtc_group_fast.lib $(TOP_VIEWS)/
endef

# Every level from a clean checkout to GDS, the command on each, the
# project's own scripts, and then the same for revision 1.2. Hours long and outside CI; make -k runs every part
# and reports each failure, which is the next work.

# The own scripts read the layouts and the sign-off reports of both levels,
# so they follow the level runs, whose failures do not stop them.
.PHONY: signoff signoff-levels signoff-layout signoff-group signoff-top signoff-scripts check-final-group check-final-top
signoff:
	@status=0; \
	$(MAKE) -k signoff-levels || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	$(MAKE) -k signoff-revision || status=1; \
	exit $$status

signoff-levels: signoff-group signoff-top

signoff-layout: $(GROUP)/final.gds $(GROUP)/views/xtc_group.lef $(TOP)/final.gds

signoff-group: $(GROUP)/final.gds
	$(SIGNOFF_RUN) $(GROUP_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/xtc_group

signoff-top: $(TOP)/final.gds $(GROUP)/views/xtc_group.lef
	$(call top_views,$(GROUP)/views)
	$(SIGNOFF_RUN) $(TOP_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/xtc_top

# Scan chains are traced on the routed layouts
SIGNOFF_SCRIPTS := check-final-group check-final-top check-scan check-scan-bad check-scan-spare-bad check-scan-unchained-bad \
    check-macro-reset check-macro-reset-bad check-xstate check-xstate-bad check-floorplan-bad check-spares-bad check-spares-used-bad \
    check-flat-timing check-flat-timing-bad check-flat-ir check-flat-ir-bad check-clock-tree check-clock-tree-bad \
    check-tm2-top check-tm2-bad check-macro-drc-group check-macro-drc-top check-macro-drc-bad

signoff-scripts:
	$(MAKE) -k $(SIGNOFF_SCRIPTS) SCAN_GROUP_DB=$(GROUP)/eco.odb SCAN_TOP_DB=$(TOP)/eco.odb

# ============================================================================
#  150 MHz grade
# ============================================================================

# Both levels of the grade, then the own scripts on its layouts, from its
# own folders (make GRADE=150). The scripts' bad cases test the scripts,
# not a layout, and run with release 1.2's.
GRADE_SCRIPTS := check-final-group check-final-top check-scan check-macro-reset check-xstate \
    check-flat-timing check-flat-ir check-clock-tree check-tm2-top check-macro-drc-group check-macro-drc-top

.PHONY: signoff-150 grade-scripts products
signoff-150:
	@status=0; \
	$(MAKE) -k GRADE=150 signoff-levels || status=1; \
	$(MAKE) -k GRADE=150 grade-scripts || status=1; \
	exit $$status

# The grade's partition netlist starts at 54.6% of release 1.2's outline
# (g150-route-1), which the floorplan check takes as its target in place of
# the 52% that fixed the outline.
grade-scripts:
	$(MAKE) -k $(GRADE_SCRIPTS) SCAN_GROUP_DB=$(GROUP)/eco.odb SCAN_TOP_DB=$(TOP)/eco.odb GROUP_UTIL_TARGET=0.55

# Both products from one command: release 1.2 with its revision, and the
# 150 MHz grade. make -j2 runs them side by side.
products: signoff signoff-150

# The routed layouts against the floorplan targets: utilization, pins,
# macros, routing layers and spare clusters
check-final-group: export LEVEL := xtc_group
check-final-group: export OUT   := $(GROUP)
check-final-group: export STAGE := eco
check-final-group: $(GROUP)/eco.odb
	$(call run,check_final,$(OPENROAD) tests/check_floorplan.tcl)

check-final-top: export LEVEL := xtc_top
check-final-top: export OUT   := $(TOP)
check-final-top: export STAGE := eco
check-final-top: $(TOP)/eco.odb
	$(call run,check_final,$(OPENROAD) tests/check_floorplan.tcl)
