# ----------------------------------------------------------------------------
#  eco.tcl
#  Timing repair on the routed database, incremental reroute
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]

# Each round repairs one mode against that mode's own constraints, since the
# flow's merged mode times clk_reg as a clock of its own and never saw the
# shift clock through the test clock mux (shift hold -0.673 ns at the
# register port, t-signoff-1). A later round starts from the earlier one's
# extraction, because the reroute moves slack by up to 0.2 ns against the
# estimate that the repair saw.
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "final"}]
set to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
# The closing rounds, eco_func and the last one, eco, add no net
set design_repair [expr {$to ni {eco_func eco}}]
puts "eco: round $to from $from in mode $mode"

set ::clock_tree_built 1
load_stage $from $mode
set_routing_layers -signal $plan(${level}_min_layer)-$plan(${level}_max_layer)

set block [ord::get_db_block]

# ============================================================================
#  Extracted start
# ============================================================================

foreach corner $corners {
    read_spef -corner $corner $out/${from}_$corner.spef
}
report_stage eco_start

# ============================================================================
#  Repair
# ============================================================================

# Every cell and connection before the repair, so that only new and resized
# cells move and only the nets whose pins changed lose their wires
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

set start_master {}
set start_place  {}
set start_pins   {}
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_place  [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [net_pins $net]
}

routing_adjustments
global_route -start_incremental

# Unchanged nets keep their extracted parasitics, but a net that the repair
# builds has no wire in its estimate, because estimates and extracted
# parasitics cannot be mixed in one run (EST-0104). Design rules are
# therefore repaired in every round but the closing ones, so that each later
# round sees the new buffers' wires: after one round a band net still drove
# 1.26 pF (t-eco-3). The smallest buffer is kept out, because on routed
# loads of up to 0.16 pF sg13g2_buf_1 cost 0.46 ns. Setup is repaired by
# resizing and pin swaps alone, which keep every net. Rerouting the changed
# nets cost up to 0.19 ns against the estimate that the repair saw (run
# g-eco-2), so the repair aims that far above zero.
if {$design_repair} {
    set_dont_use sg13g2_buf_1
    puts "eco: [hold_crossing_nets 1] nets across the partitions held"
    repair_design -slew_margin $plan(slew_margin_pct) -cap_margin $plan(cap_margin_pct)
    hold_crossing_nets 0
}
set setup_margin_ns 0.20
set hold_margin_ns  0.05

# The partition's timing views read hold at its input pins up to 0.07 ns
# better than flat timing of both netlists: at the fast corner the slice
# register into u_group3/smp_data[15] had +0.061 ns through the view and
# -0.010 ns flat (t-eco-7). The top therefore repairs hold with 0.07 ns
# more margin.
if {$level eq "xtc_top"} {
    set hold_margin_ns 0.12
}
# Slow drivers on failing setup paths
# Setup repair here only resizes, and its buffering fails on extracted nets
# (RSZ-0075). So a gate whose output slews over 1.0 ns on a path short of
# the margin at the round's start grows one size after the repair, and one
# that cannot grow gets a buffer beside it that takes all its loads.
# Resizing alone left an o21ai_1 on 0.14 pF at 2.1 ns of slew, and the
# partition -0.149 ns short after the last round (g-route-16). Drivers
# picked after the repair missed one that the reroute took to -0.011 ns.
# The last round adds no net, since no later round would see its wire.
set slow_drivers {}
if {$mode eq "func" && $design_repair} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
            set pin [get_pins [$iterm getName]]
            if {[get_property $pin slew_max] <= 1.0 || [get_property $pin slack_max] >= $setup_margin_ns} continue
            lappend slow_drivers $iterm
        }
    }
}
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -max_utilization $plan(${level}_max_util)
}
repair_timing -hold -hold_margin $hold_margin_ns \
    -max_utilization $plan(${level}_max_util)

# Slew and load misses left by routing are a few picoseconds or femtofarads
# over, so a one-step change of size mends them without new nets. A driver
# grows; behind a macro output, which cannot grow, its largest load shrinks.
proc next_size {master step} {
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size]} { return "" }
    set sizes {}
    foreach cell [get_lib_cells ${stem}*] {
        set tail [string range [get_name $cell] [string length $stem] end]
        if {[string is digit -strict $tail]} {
            lappend sizes $tail
        }
    }
    set sizes [lsort -unique -integer $sizes]
    set index [expr {[lsearch $sizes $size] + $step}]
    if {$index < 0 || $index >= [llength $sizes]} { return "" }
    return [[ord::get_db] findMaster $stem[lindex $sizes $index]]
}

# A buffer beside a driver pin that takes every load of its net. Without
# its own names insert_buffer crashed (signal 11 in makeNewInstName).
proc buffer_loads {driver name} {
    set loads {}
    foreach load [[$driver getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [get_pins [$load getName]]
        }
    }
    if {![llength $loads]} { return 0 }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {$x / double([um 1.0])}] [expr {$y / double([um 1.0])}]] \
        -buffer_name $name -net_name ${name}_net
    return 1
}

proc design_rule_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

set resized       0
set macro_buffers 0
foreach pin_name [design_rule_pins] {
    # The timer prints names as written, the database keeps the brackets of
    # instance names escaped
    set slash     [string last / $pin_name]
    set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 $slash-1]]
    set inst      [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin_name $slash+1 end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net    [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} continue
    if {![[$driver getMaster] isBlock]} {
        set larger [next_size [$driver getMaster] 1]
        if {$larger ne ""} {
            $driver swapMaster $larger
            incr resized
        }
        continue
    }
    # A macro output that drives more than its limit gets a buffer beside
    # its pin, because shrinking a load left macro 2's B_DOUT[3] at 64.38 fF
    # against 64 (g-signoff-9).
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            incr macro_buffers [buffer_loads $other ${to}_macro_output_[expr {$macro_buffers + 1}]]
        }
    }
}
# The SRAM inputs allow 0.595 ns at the slow corner, and the reroute after
# this step added up to 0.05 ns there (run g-signoff-4), so a driver of a
# macro data input above 0.5 ns grows one size. A driver that comes in one
# size only, such as o21ai, gets a buffer beside the macro pin instead.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set pin [get_pins [$iterm getName]]
        if {[get_property $pin slew_max] <= 0.5} continue
        foreach other [[$iterm getNet] getITerms] {
            set driver [$other getInst]
            if {![$other isOutputSignal] || [[$driver getMaster] isBlock]} continue
            set larger [next_size [$driver getMaster] 1]
            if {$larger ne ""} {
                $driver swapMaster $larger
                incr resized
                continue
            }
            lassign [$iterm getAvgXY] found x y
            # Without its own names insert_buffer crashed (signal 11 in
            # makeNewInstName).
            incr macro_buffers
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
                -location [list [expr {$x / double([um 1.0])}] [expr {$y / double([um 1.0])}]] \
                -buffer_name ${to}_macro_input_$macro_buffers -net_name ${to}_macro_input_net_$macro_buffers
        }
    }
}

# Macro output loads
# report_check_types -violators left out macro 4's A_DOUT[22] at 64.99 fF
# against the SRAM's 64 fF, which sign-off then failed (g-route-16). Every
# macro output is therefore read from its net, and one above 90% of the
# limit gets a buffer beside its pin.
foreach pin [get_pins -quiet -hierarchical *u_macro/?_DOUT*] {
    sta::redirect_string_begin
    report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects $pin]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> load]} {
        error "eco: no load read for [get_full_name $pin]"
    }
    if {$load > 0.9 * 0.064} {
        set name  [get_full_name $pin]
        set slash [string last / $name]
        set inst  [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 $slash-1]]]
        set iterm [$inst findITerm [string range $name $slash+1 end]]
        incr macro_buffers [buffer_loads $iterm ${to}_macro_output_[expr {$macro_buffers + 1}]]
    }
}
puts "eco: $macro_buffers buffers at macro pins"

# Slow drivers found at the start
set slow_buffers 0
foreach iterm $slow_drivers {
    set driver [$iterm getInst]
    set larger [next_size [$driver getMaster] 1]
    if {$larger ne ""} {
        $driver swapMaster $larger
        incr resized
        continue
    }
    incr slow_buffers [buffer_loads $iterm ${to}_slow_driver_[expr {$slow_buffers + 1}]]
}
puts "eco: [llength $slow_drivers] slow drivers on failing paths, $slow_buffers buffered"

puts "eco: $resized cells resized for slew and load"
report_stage eco_repair

# Only new and resized cells are legalized, on free sites. Every other cell
# is held where it was routed, so that no routed wire loses its pin.
set moved {}
set held  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    } else {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
        lappend moved $inst
    }
}
join_fences
detailed_placement -max_displacement $plan(max_displacement)
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
    if {[dict get $start_place [$inst getName]] ne [$inst getLocation]} {
        error "eco: held cell [$inst getName] moved"
    }
}

# ============================================================================
#  Reroute
# ============================================================================

set changed {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $moved] new or resized cells, [dict size $changed] nets rerouted"

# The incremental route of the first round's repair buffers at the top had
# not ended after 40 minutes of maze routing (t-eco-2), so its congestion
# rounds are bounded and the detailed router takes what remains.
global_route -end_incremental -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $out/${to}_congestion.rpt

if {[dict size $changed]} {
    detailed_route \
        -output_drc       $out/${to}_drc.rpt \
        -save_guide_updates \
        -verbose          1
} else {
    close [open $out/${to}_drc.rpt w]
}

# Antenna repair in the router's loop
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $out/${to}_antenna.rpt] == 0} break
    repair_diodes 1 -iterations 1 -ratio_margin 10
    detailed_route \
        -output_drc       $out/${to}_drc.rpt \
        -save_guide_updates \
        -verbose          1
}
check_antennas -report_file $out/${to}_antenna.rpt

filler_placement $fillers
check_placement -verbose
global_connect
require_connected_supplies

# ============================================================================
#  Views
# ============================================================================

save_stage $to
write_def $out/$to.def
write_verilog -remove_cells $fillers $out/$to.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$to.spef
write_corner_spefs $out/$to
require_routed

# ============================================================================
#  Reports
# ============================================================================

set handle [open $out/${to}_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco: $markers router violations"

report_clock_skew
report_macro_offset
report_stage eco
report_check_types -max_slew -violators
report_check_types -max_capacitance -violators
report_check_types -max_fanout -violators
