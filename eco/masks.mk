# ----------------------------------------------------------------------------
#  masks.mk
#  Masks that revision 1.2 re-cuts
# ----------------------------------------------------------------------------

CHECKS         ?= build/checks
ECO            ?= build/eco1
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

MASKS_REFERENCE ?= build/xtc_top/final.gds
MASKS_REVISION  ?= $(ECO)/final.gds
MASKS_OUT       ?= $(ECO)/masks
MASKS_TIMEOUT   ?= 3600

.PHONY: eco-masks check-masks check-masks-good check-masks-bad
check-masks: check-masks-good check-masks-bad

# $(1) reference, $(2) revision, $(3) top cell, $(4) output folder, $(5) seconds
define mask_changes
timeout $(5) $(KLAYOUT_PYTHON) eco/mask_changes.py $(1) $(2) --top $(3) --out $(4)
endef

# ============================================================================
#  Release 1.1 against the revision
# ============================================================================

eco-masks: $(MASKS_REFERENCE) $(MASKS_REVISION) eco/mask_changes.py
	@mkdir -p $(MASKS_OUT)
	$(call mask_changes,$(MASKS_REFERENCE),$(MASKS_REVISION),xtc_top,$(MASKS_OUT),$(MASKS_TIMEOUT)) \
	    > $(MASKS_OUT)/mask_changes.log 2>&1; status=$$?; cat $(MASKS_OUT)/mask_changes.log; exit $$status

# ============================================================================
#  Small pairs
# ============================================================================

MASKS_CASES   := $(CHECKS)/mask_changes
MASKS_CASE    := mask_changes_case
MASKS_SECONDS := 60

MASKS_PAIRS := $(addprefix $(MASKS_CASES)/,reference.gds moved.gds rerouted.gds)

$(MASKS_PAIRS) &: tests/cases/mask_changes_pairs.py
	$(KLAYOUT_PYTHON) tests/cases/mask_changes_pairs.py $(MASKS_CASES)

# A Metal2 reroute with a renamed label passes and re-cuts Metal2 alone
check-masks-good: $(MASKS_PAIRS) eco/mask_changes.py
	$(call mask_changes,$(MASKS_CASES)/reference.gds,$(MASKS_CASES)/rerouted.gds,$(MASKS_CASE),$(MASKS_CASES)/good,$(MASKS_SECONDS)) \
	    > $(MASKS_CASES)/good.log 2>&1; status=$$?; cat $(MASKS_CASES)/good.log; exit $$status
	grep -qx "Masks to re-cut: Metal2" $(MASKS_CASES)/good/masks.txt
	grep -q "^Metal2,text,10/25,metal,0.000000,1,1," $(MASKS_CASES)/good/changes.csv
	grep -qx "CHECK PASS mask_changes" $(MASKS_CASES)/good.log

# One nand2 moved by a site fails on every base layer it draws, and a
# missing revision fails as unchecked
check-masks-bad: $(MASKS_PAIRS) eco/mask_changes.py
	! $(call mask_changes,$(MASKS_CASES)/reference.gds,$(MASKS_CASES)/moved.gds,$(MASKS_CASE),$(MASKS_CASES)/bad,$(MASKS_SECONDS)) \
	    > $(MASKS_CASES)/bad.log 2>&1
	cat $(MASKS_CASES)/bad.log
	grep -q "^FAIL base layer Activ.drawing 1/0 differs by 2.361600 um2" $(MASKS_CASES)/bad.log
	grep -q "^FAIL base layer NWell.drawing 31/0 differs" $(MASKS_CASES)/bad.log
	grep -qx "CHECK FAIL mask_changes 6" $(MASKS_CASES)/bad.log
	! $(call mask_changes,$(MASKS_CASES)/reference.gds,$(MASKS_CASES)/missing.gds,$(MASKS_CASE),$(MASKS_CASES)/missing,$(MASKS_SECONDS)) \
	    > $(MASKS_CASES)/missing.log 2>&1
	cat $(MASKS_CASES)/missing.log
	grep -q "^FAIL no layout $(MASKS_CASES)/missing.gds" $(MASKS_CASES)/missing.log
	grep -qx "CHECK FAIL mask_changes unchecked" $(MASKS_CASES)/missing.log
