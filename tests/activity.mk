# ----------------------------------------------------------------------------
#  activity.mk
#  Power-virus activity of the final netlists
# ----------------------------------------------------------------------------

CHECKS           ?= build/checks
GROUP            ?= build/xtc_group
ACTIVITY_PYTHON  ?= python3
ACTIVITY_EXCERPT ?= runs/activity.rst

# Each level's power check runs alone in LEVEL.activity beside that level's
# whole sign-off run. The top counts every partition at the power of the
# partition's whole run beside it. Beside a partial partition run it takes
# their power from the Liberty views alone, which gave the top 32.08 mW in
# place of 388.58 mW.
ACTIVITY_OUT ?= $(or $(SIGNOFF_OUT),build/signoff-full)

# Whole runs of the layouts in build/, named in the excerpt. Set them anew
# after every whole sign-off run.
ACTIVITY_RUNS ?= xtc_group=g-signoff-15 xtc_top=t-signoff-7

.PHONY: activity activity-excerpt activity-bad

# ============================================================================
#  Activity
# ============================================================================

activity:
	$(SIGNOFF_RUN) signoff/xtc_group.toml --only power --out $(ACTIVITY_OUT)/xtc_group.activity
	$(call top_views,$(GROUP)/views)
	$(SIGNOFF_RUN) signoff/xtc_top.toml --only power --out $(ACTIVITY_OUT)/xtc_top.activity
	$(MAKE) activity-excerpt

activity-excerpt: tests/activity.py
	ACTIVITY=$(ACTIVITY_OUT) EXCERPT=$(ACTIVITY_EXCERPT) RUNS="$(ACTIVITY_RUNS)" \
	    $(ACTIVITY_PYTHON) tests/activity.py

# ============================================================================
#  Bad input
# ============================================================================

# The top's activity file cut in half, with the other inputs linked from the
# last make activity. No excerpt may be written.
ACTIVITY_BAD := $(CHECKS)/activity_bad

activity-bad: tests/activity.py
	rm -rf $(ACTIVITY_BAD); mkdir -p $(ACTIVITY_BAD)
	for level in xtc_group xtc_top; do \
	    for run in $$level $$level.activity; do \
	        mkdir -p $(ACTIVITY_BAD)/$$run/activity $(ACTIVITY_BAD)/$$run/power; \
	        for file in report.json activity/run.log activity/run.log.cmd activity/activity.tcl power/instances.tsv; do \
	            test ! -e $(ACTIVITY_OUT)/$$run/$$file || ln -s $(abspath $(ACTIVITY_OUT))/$$run/$$file $(ACTIVITY_BAD)/$$run/$$file; \
	        done; \
	    done; \
	done
	rm $(ACTIVITY_BAD)/xtc_top.activity/activity/activity.tcl
	full=$(ACTIVITY_OUT)/xtc_top.activity/activity/activity.tcl; \
	    head -c $$(( $$(stat -c %s $$full) / 2 )) $$full > $(ACTIVITY_BAD)/xtc_top.activity/activity/activity.tcl
	! ACTIVITY=$(ACTIVITY_BAD) EXCERPT=$(ACTIVITY_BAD)/activity.rst RUNS="$(ACTIVITY_RUNS)" \
	    $(ACTIVITY_PYTHON) tests/activity.py > $(ACTIVITY_BAD).log 2>&1
	cat $(ACTIVITY_BAD).log
	grep -q "^activity: xtc_top: .*/activity.tcl is cut short, with no closing loop after line [0-9]*$$" $(ACTIVITY_BAD).log
	test ! -e $(ACTIVITY_BAD)/activity.rst
