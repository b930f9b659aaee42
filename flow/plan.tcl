# ----------------------------------------------------------------------------
#  plan.tcl
#  Floorplan targets of both levels
# ----------------------------------------------------------------------------

# Utilization
set plan(group_util)        0.52
set plan(top_util)          0.54

# Routing layers
set plan(xtc_group_min_layer)   Metal2
set plan(xtc_group_max_layer)   TopMetal1
set plan(xtc_top_min_layer)     Metal2
set plan(xtc_top_max_layer)     TopMetal2

# Placement
set plan(place_density)     0.60

# Repair after placement
# The setup margin covers the skew and wire detour that the clock tree and
# routing add to the placed estimate.
set plan(slew_margin_pct)   20
set plan(cap_margin_pct)    20
set plan(setup_margin_ns)   0.10
set plan(xtc_group_max_util) 70

# Design rule margins on global-route estimates (percent). The top's long
# band nets came out of extraction at up to twice their estimated load, but
# at 60% the top's repair inserted 491 buffers, and its global route then
# overflowed in the south band (t-grt-22). The top keeps 20% there, and the
# first ECO round repairs design rules on the extracted parasitics.
set plan(xtc_group_route_margin_pct) 20
set plan(xtc_top_route_margin_pct)   20

# Legalizing may move a cell this far (x, y in um). At the top, buffers
# that repair drops over a partition must reach a band or a channel, up to
# half a partition away.
set plan(max_displacement)  {500 600}

# The partitions count as placed area at the top, where the fences bound
# the top's own cells instead.
set plan(xtc_top_max_util)  100

# Clock tree wire between buffers (um). The top's branches cross
# partitions, over which no buffer stands, so its spacing is wider.
set plan(xtc_group_clock_wire_um) 200
set plan(xtc_top_clock_wire_um)   600

# A clock buffer this close to a fence joins it, and one further away
# stays in a channel (um)
set plan(clock_fence_reach_um)   10.0

# Outline fixed at RTL freeze (die width and height, um). The floorplans
# still derive an outline from each netlist and report it, but build on
# these, since a netlist that maps a few hundred cells differently gave a
# partition one row taller and 3.36 um narrower (1479.36 x 1088.64 um).
set plan(group_die_um)      {1482.72 1084.86}
set plan(top_die_um)        {6180.48 1236.06}

# Partition macro stack
set plan(sram_master)       RM_IHPSG13_2P_256x32_c2_bm_bist
set plan(sram_count)        5
set plan(halo_pin_um)       15.0
set plan(halo_side_um)      5.0
# Macros that stand back to back keep this far apart. The SRAM's NWell
# reaches its edges, and on the edge away from its pins its Metal2 comes
# within 0.03 um of the edge, so two abutting macros break the kit's NW.b
# (0.62 um) and M2.b (0.21 um). The command's DRC reads the two NWells as
# different nets, for which NW.b1 wants 1.8 um of PWell between them. Under
# 2.0 um, macros 2 and 4 keep the rows that they have without the gap.
set plan(macro_pair_gap_um) 1.90
set plan(group_margin_um)   10.08

# Top regions
# Cell areas of the top's three regions, as the top's floorplan measures
# them from the netlist. They fix the partition outline, which is derived so
# that the top comes out 5:1 with every region at the top's utilization.
set plan(top_aspect)        5.0
set plan(top_north_um2)     212300.0
set plan(top_south_um2)     70600.0
set plan(top_west_um2)      38700.0
set plan(channel_um)        20.0

# The south band carries the input slices and the command chains to every
# partition along the whole die. Sized by cell area alone it was 22.68 um
# tall, and its few horizontal tracks spilled the top's global route over
# the partitions; at 45.36 um the overflow fell to a third (runs t-grt-2 and
# t-grt-5).
set plan(band_min_um)       45.36
set plan(top_margin_x_um)   5.28
set plan(top_margin_y_um)   7.56

# Top outline around four partitions abreast: the bands run the length of
# the partitions and channels, and the west block takes the full height.
proc top_outline {group_w group_h north south west} {
    global plan
    set row_h   3.78
    set site_w  0.48
    set channel [snap $plan(channel_um) $site_w]
    set length  [expr {4 * $group_w + 3 * $channel}]
    set north_h [snap [expr {$north / $plan(top_util) / $length}] $row_h]
    set south_h [expr {max([snap [expr {$south / $plan(top_util) / $length}] $row_h], $plan(band_min_um))}]
    set core_h  [expr {$group_h + $north_h + $south_h}]
    set west_w  [snap [expr {$west / $plan(top_util) / $core_h}] $site_w]
    set core_w  [expr {$west_w + 4 * ($channel + $group_w)}]
    set die_w   [expr {$core_w + 2 * $plan(top_margin_x_um)}]
    set die_h   [expr {$core_h + 2 * $plan(top_margin_y_um)}]
    return [dict create channel $channel north_h $north_h south_h $south_h west_w $west_w \
        core_w $core_w core_h $core_h die_w $die_w die_h $die_h aspect [expr {$die_w / $die_h}]]
}

# Spare clusters
# Every cluster holds the same cells, so that a metal-only patch can be
# planned cluster by cluster. Each entry gives the kind, the cell, the count
# and the tie that holds its inputs. The flop's reset input is tied high
# with the NAND and AOI inputs, which fills one tie-high cell to the kit's
# fanout limit of 8, and two tie-low cells take the other 15 inputs. The
# flop's clock pin is on the clock tree.
set plan(spare_mix) {
    nand2   sg13g2_nand2_1   2  high
    nor2    sg13g2_nor2_1    2  low
    inv     sg13g2_inv_1     2  low
    aoi21   sg13g2_a21oi_1   1  high
    oai21   sg13g2_o21ai_1   1  low
    mux2    sg13g2_mux2_1    1  low
    buf2    sg13g2_buf_2     1  low
    buf4    sg13g2_buf_4     1  low
    flop    sg13g2_dfrbpq_1  1  low
}
set plan(spare_tie_fanout)  8
set plan(spare_reach_um)    200.0
set plan(spare_drift_um)    10.0
set plan(spare_area_pct)    2.0
set plan(spare_spread_um)   20.0
set plan(spare_grid_um)     20.0

# Registers whose logic is first in line for a patch, covered in this order
# before the rest of each level
set plan(xtc_group_spare_units) {
    lms_update     {port_b_data* error_*}
    port_b         {u_port_b.*}
    update_base    {u_update.base*}
}
set plan(xtc_top_spare_units) {
    sequencer      {u_sequencer/*}
    register_decode {u_register_decoder/*}
    monitors       {*u_monitor/*}
    bist           {u_bist/*}
}

# ============================================================================
#  150 MHz grade
# ============================================================================

# The grade's data path spans the partition at the release's density of
# 0.60: each register class spread over the whole core, and the placed
# repair strung rebuffer chains of up to 41 cells on the victim sums, which
# ended at -1.13 ns. At 0.75 the same netlist placed with every class met
# (runs xp-d75 and xp-td of the grade's study), but the global route's
# repair then moved cells up to 140 um and its incremental route had not
# ended after 25 minutes (g150-grt-1). At 0.68 placement still met and the
# global route ended in 8 minutes at -0.767 ns (xp150-d68). The top keeps
# 0.60 in its fenced bands.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne "" && $::env(LEVEL) eq "xtc_group"} {
    set plan(place_density) 0.68
}

# The grade's study places as release 1.2 did
if {[info exists ::env(STUDY_DENSITY)]} {
    set plan(place_density) $::env(STUDY_DENSITY)
}

