# ----------------------------------------------------------------------------
#  route.tcl
#  Global route, timing repair and antenna repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]

set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal $plan(${level}_min_layer)-$plan(${level}_max_layer)

set block [ord::get_db_block]

# ============================================================================
#  Diodes at the partition boundary
# ============================================================================

# The top sees the partition through an abstract without antenna values, so
# wires that cross its edge go unchecked on either side. The partition puts
# a diode beside each input pin, and the top one beside each gate that a
# partition output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc place_diode {net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master boundary_diode_[incr ::diodes]]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

if {$level eq "xtc_group"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set box [$bterm getBBox]
        place_diode [$bterm getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xtc_group"} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} continue
            lassign [$load getAvgXY] found x y
            place_diode [$output getNet] $x $y
        }
    }
}
puts "route: $diodes boundary diodes"
legalize
check_placement -verbose
global_connect

# ============================================================================
#  Global route
# ============================================================================

routing_adjustments

global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $out/grt_congestion.rpt

estimate_parasitics -global_routing
report_stage grt_first

# ============================================================================
#  Repair on routed estimates
# ============================================================================

# Routed clock wires are longer than the placement estimate, so the macro
# offset is trimmed again before timing repair.
proc repair_routed {} {
    global plan level
    global_route -start_incremental
    estimate_parasitics -global_routing
    puts "route: [hold_crossing_nets 1] nets across the partitions held"
    repair_design -slew_margin $plan(${level}_route_margin_pct) -cap_margin $plan(${level}_route_margin_pct)
    hold_crossing_nets 0
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 \
        -max_utilization $plan(${level}_max_util)
    repair_timing -hold -hold_margin 0.05 \
        -max_utilization $plan(${level}_max_util)
    legalize
    global_route -end_incremental -congestion_report_file $::out/grt_congestion_repair.rpt
}

global_route -start_incremental
trim_macro_offset -global_routing
global_route -end_incremental
repair_routed

# ============================================================================
#  Antennas
# ============================================================================

# Diodes and layer changes load the nets that they touch, so timing is
# repaired once more and any antenna that the repair uncovers is mended.
# The partition mends with diodes alone: after its layer-change jumpers,
# repair_antennas stopped with GRT-0228 (an edge usage of 65535) as it
# rerouted the nets of its diodes, both with jumpers and diodes in one call
# and in two (g-route-20, g-grt-21), and with diodes alone it ended with no
# antenna left (g-route-22).
set antenna_repair [expr {$level eq "xtc_group" ? "-diode_only" : ""}]
repair_diodes 0 -iterations 5 -ratio_margin 30 {*}$antenna_repair
repair_routed
repair_diodes 0 -iterations 5 -ratio_margin 30 {*}$antenna_repair
check_placement -verbose
check_antennas -report_file $out/grt_antenna.rpt
global_connect
require_connected_supplies

# ============================================================================
#  Reports
# ============================================================================

estimate_parasitics -global_routing
report_clock_skew
report_macro_offset
report_stage grt
report_check_types -max_slew -violators
report_check_types -max_capacitance -violators
report_check_types -max_fanout -violators

save_stage grt
