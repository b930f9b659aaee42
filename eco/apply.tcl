# ----------------------------------------------------------------------------
#  apply.tcl
#  Spare connections on the routed top, metal only
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
puts "eco: $patch on $start"

set ::clock_tree_built 1
read_db $start.odb
read_constraints func
set_routing_layers -signal $plan(${level}_min_layer)-$plan(${level}_max_layer)
set block [ord::get_db_block]

# ============================================================================
#  Start
# ============================================================================

foreach corner $corners {
    read_spef -corner $corner ${start}_$corner.spef
}

# The reset route to the fourth partition is the top's thinnest setup path
set reset_pin u_group3/rst_core_n
proc report_reset_route {when} {
    foreach corner $::corners {
        set path [find_timing_paths -to $::reset_pin -path_delay max -corner $corner]
        puts [format "eco: %s, reset route to %s, %s setup slack %.3f ns" $when $::reset_pin $corner [get_property $path slack]]
    }
}
report_reset_route before
report_stage eco_start

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set start_place {}
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# ============================================================================
#  Connections
# ============================================================================

# The router must know every changed net before the first edit
routing_adjustments
global_route -start_incremental

set touched {}
set handle [open $patch]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    if {[llength $line] != 4 || [lindex $line 0] ne "connect"} {
        error "eco: $patch line $number is not 'connect INSTANCE PIN NET'"
    }
    lassign $line -> inst_name pin_name net_name

    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin_name" }

    # Spares are dont_touch, which odb enforces on every pin edit
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0

    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isSpecial]} { error "eco: $inst_name/$pin_name is on supply net [$old getName]" }
        dict set touched [$old getName] $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "eco: new net $net_name"
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set touched $net_name $net
    puts "eco: $inst_name/$pin_name from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}
close $handle

# A net left with only its driver is a tie that lost its last load
dict for {name net} $touched {
    if {[llength [$net getITerms]] < 2} {
        error "eco: net $name is left with [llength [$net getITerms]] pin"
    }
}

# ============================================================================
#  Reroute
# ============================================================================

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted: [lsort [dict keys $touched]]"

global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route \
    -output_drc       $out/eco_drc.rpt \
    -save_guide_updates \
    -verbose          1

# A diode would be a new cell, so an antenna here stops the stage
if {[check_antennas -report_file $out/eco_antenna.rpt]} {
    error "eco: antenna violations, listed in $out/eco_antenna.rpt"
}

# ============================================================================
#  Cells unchanged
# ============================================================================

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} {
        puts "eco: new cell $name"
        incr changed
    } elseif {[dict get $start_place $name] ne [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: cell $name changed"
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_place]} {
    error "eco: $changed cells new, moved or resized, [llength [$block getInsts]] against [dict size $start_place]"
}
puts "eco: every cell of the start is kept in place, fill included"
check_placement -verbose
require_connected_supplies

# ============================================================================
#  Views
# ============================================================================

write_db $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells $fillers $out/eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/eco.spef
write_corner_spefs $out/eco
require_routed

# ============================================================================
#  Reports
# ============================================================================

set handle [open $out/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco: $markers router violations"
if {$markers} { error "eco: $markers router violations, listed in $out/eco_drc.rpt" }

report_reset_route after
report_stage eco
foreach net {u_sequencer/fire_q u_sequencer/fire_prev u_sequencer/fire_q_n u_sequencer/fire_rise} {
    report_net -corner slow $net
}
report_checks -path_delay min -through [get_nets {u_sequencer/fire_q u_sequencer/fire_prev u_sequencer/fire_rise}] -corner fast -digits 3
report_checks -path_delay max -through [get_nets {u_sequencer/fire_prev u_sequencer/fire_rise}] -corner slow -digits 3
report_check_types -max_slew -violators
report_check_types -max_capacitance -violators
report_check_types -max_fanout -violators
