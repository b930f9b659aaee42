# ----------------------------------------------------------------------------
#  late.mk
#  Clock tree, routing, GDS and views for both levels
# ----------------------------------------------------------------------------

ROUTE_THREADS ?= 8
KLAYOUT       ?= klayout -b -zz

# Detailed routing runs on its own thread count, pinned to as many cores.
# Runs side by side each get their own ROUTE_CORES.
ROUTE_CORES   ?= 0-$(shell expr $(ROUTE_THREADS) - 1)

define route_run
	$(call run,$(1),env THREADS=$(ROUTE_THREADS) taskset -c $(ROUTE_CORES) $(2))
endef

# ============================================================================
#  Stages of one level
# ============================================================================

# The ECO rounds repair func, then shift, then func again, each from the
# extraction of the one before. The last round, eco, resizes and swaps pins
# and adds no net. In the partition a func round of that kind, eco_func,
# comes before it: after the third round's reroute one path was left at
# -0.061 ns of setup (g-route-22).
# $(1) build folder, $(2) constraints, $(3) the round after shift: eco, or
# eco_func for a fourth round
define late_stages
$(1)/cts.stamp: $(1)/placed.odb $(SETUP) flow/cts.tcl flow/macro_clock.tcl $(2) FORCE
	$$(stamp)
$(1)/cts.odb: $(1)/cts.stamp
	$$(call run,cts,$$(OPENROAD) flow/cts.tcl)

$(1)/grt.stamp: $(1)/cts.odb $(SETUP) flow/route.tcl flow/macro_clock.tcl $(2) FORCE
	$$(stamp)
$(1)/grt.odb: $(1)/grt.stamp
	$$(call run,grt,$$(OPENROAD) flow/route.tcl)

$(1)/route.stamp: $(1)/grt.odb $(SETUP) flow/detail_route.tcl FORCE
	$$(stamp)
$(1)/route.odb: $(1)/route.stamp
	$$(call route_run,route,$$(OPENROAD) flow/detail_route.tcl)

$(1)/final.stamp: $(1)/route.odb $(SETUP) flow/finish.tcl $(2) FORCE
	$$(stamp)
$(1)/final.odb $(1)/final.def $(1)/final.v &: $(1)/final.stamp
	$$(call run,final,$$(OPENROAD) flow/finish.tcl)

$(1)/eco.stamp: $(1)/final.odb $(SETUP) flow/eco.tcl flow/macro_clock.tcl $(2) FORCE
	$$(stamp)
$(1)/eco.odb $(1)/eco.def $(1)/eco.v &: $(1)/eco.stamp
	$$(call route_run,eco_first,env ECO_FROM=final ECO_TO=eco_first ECO_MODE=func $$(OPENROAD) flow/eco.tcl)
	$$(call route_run,eco_shift,env ECO_FROM=eco_first ECO_TO=eco_shift ECO_MODE=shift $$(OPENROAD) flow/eco.tcl)
	$$(call route_run,$(3),env ECO_FROM=eco_shift ECO_TO=$(3) ECO_MODE=func $$(OPENROAD) flow/eco.tcl)
	$(if $(filter eco_func,$(3)),$$(call route_run,eco,env ECO_FROM=eco_func ECO_TO=eco ECO_MODE=func $$(OPENROAD) flow/eco.tcl))

$(1)/gds.stamp: $(1)/eco.def flow/stream.py FORCE
	$$(stamp)
$(1)/final.gds: $(1)/gds.stamp
	$$(call run,gds,$$(KLAYOUT) -r flow/stream.py)
endef

$(eval $(call late_stages,$(GROUP),$(GROUP_SDC),eco_func))
$(eval $(call late_stages,$(TOP),$(TOP_SDC),eco))

# The top streams the partition's routed layout into its own
$(TOP)/gds.stamp: $(GROUP)/final.gds

# ============================================================================
#  Partition views for the top
# ============================================================================

# One corner per OpenROAD run
$(GROUP)/views.stamp: $(GROUP)/eco.odb $(SETUP) flow/views.tcl FORCE
	$(stamp)
$(GROUP)/views/xtc_group.lef: $(GROUP)/views.stamp
	$(call run,views_slow,env CORNERS=slow $(OPENROAD) flow/views.tcl)
	$(call run,views_typ,env CORNERS=typ $(OPENROAD) flow/views.tcl)
	$(call run,views_fast,env CORNERS=fast $(OPENROAD) flow/views.tcl)
$(GROUP)/views/xtc_group_%.lib: $(GROUP)/views/xtc_group.lef ;

.PHONY: cts-group grt-group route-group final-group gds-group views-group eco-group
cts-group:   $(GROUP)/cts.odb
grt-group:   $(GROUP)/grt.odb
route-group: $(GROUP)/route.odb
final-group: $(GROUP)/final.odb
gds-group:   $(GROUP)/final.gds
views-group: $(GROUP)/views/xtc_group.lef
eco-group:   $(GROUP)/eco.odb

.PHONY: cts-top grt-top route-top final-top gds-top eco-top
cts-top:   $(TOP)/cts.odb
grt-top:   $(TOP)/grt.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.odb
gds-top:   $(TOP)/final.gds
eco-top:   $(TOP)/eco.odb

# ============================================================================
#  Pictures of the routed top
# ============================================================================

$(TOP)/congestion.stamp: $(TOP)/grt.odb $(GROUP_VIEWS) $(SETUP) flow/congestion.tcl flow/congestion.py flow/drawing.py FORCE
	$(stamp)
$(TOP)/congestion.png: $(TOP)/congestion.stamp
	$(call run,congestion,$(OPENROAD) flow/congestion.tcl)

$(TOP)/routed.stamp: $(TOP)/eco.odb $(GROUP)/eco.odb $(GROUP_VIEWS) $(SETUP) flow/picture.tcl flow/picture.py flow/drawing.py FORCE
	$(stamp)
$(TOP)/routed.png: $(TOP)/routed.stamp
	$(call run,picture_routed,env PICTURE=routed $(OPENROAD) flow/picture.tcl)

.PHONY: congestion-top picture-routed-top
congestion-top:     $(TOP)/congestion.png
picture-routed-top: $(TOP)/routed.png
