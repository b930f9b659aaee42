# ----------------------------------------------------------------------------
#  clock_branch.tcl
#  SRAM clock branch of the routed partition
# ----------------------------------------------------------------------------

set database   $::env(DB)
set parasitics $::env(SPEF)
foreach file [list $database $parasitics $::env(SDC)] {
    if {![file readable $file]} {
        error "clock branch: missing $file"
    }
}

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join $flow_dir macro_clock.tcl]
if {$level ne "xtc_group" || $corners ne "slow"} {
    error "clock branch: needs LEVEL xtc_group and CORNERS slow, not $level and $corners"
}
file mkdir $out

# ============================================================================
#  Routed partition
# ============================================================================

set ::clock_tree_built 1
read_db $database
read_constraints func
read_spef -corner slow $parasitics
require_routed

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
#  Tracing
# ============================================================================

# Antenna diodes sit on the clock nets but end no branch
proc loads_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        error "clock branch: no net on [get_full_name $pin]"
    }
    return [net_loads $net]
}

proc net_loads {net} {
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property [$load instance] ref_name] ne "sg13g2_antennanp"} {
            lappend loads $load
        }
    }
    return $loads
}

proc output_of {inst} {
    set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[llength $pins] != 1} {
        error "clock branch: [get_full_name $inst] has [llength $pins] outputs"
    }
    return [lindex $pins 0]
}

# A branch root and the trim copies that stand behind it, in order
proc trim_chain {root pattern} {
    set chain [list $root]
    while 1 {
        set loads [loads_of [output_of [lindex $chain end]]]
        set next  [lindex $loads 0]
        if {[llength $loads] != 1 || ![string match $pattern [get_full_name [$next instance]]]} break
        lappend chain [$next instance]
    }
    return $chain
}

# ============================================================================
#  Places
# ============================================================================

# Macro stack, south to north
set macros {}
foreach inst [get_cells -quiet -filter "ref_name == $sram" *] {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    if {![regexp {macro\[([0-9]+)\]} [get_full_name $inst] -> index]} {
        error "clock branch: no macro index in [get_full_name $inst]"
    }
    lappend macros [list $index [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macros]} {
    error "clock branch: no $sram macros"
}
set macros      [lsort -integer -index 2 $macros]
set stack_west  [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
set stack_east  [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]

proc centre_of {inst} {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Beside the stack by side and height, in it by the macros around the gap
proc place_of {inst} {
    lassign [centre_of $inst] x y
    set height [format %.0f [expr {$y / $::dbu}]]
    if {$x > $::stack_east} {
        return "east, y $height um"
    }
    if {$x < $::stack_west} {
        return "west, y $height um"
    }
    set below ""
    set above ""
    foreach macro $::macros {
        lassign $macro index x1 y1 x2 y2
        if {$y >= $y1 && $y <= $y2} {
            return "over macro $index"
        }
        if {$y2 <= $y} {
            set below $index
        } elseif {$above eq ""} {
            set above $index
        }
    }
    if {$below eq ""} {
        return "below macro $above"
    }
    if {$above eq ""} {
        return "above macro $below"
    }
    return "between macros $below and $above"
}

# A leaf driver stands at the pin edge of its own macro
proc leaf_place {inst macro} {
    set y    [lindex [centre_of $inst] 1]
    set box  [[sta::sta_to_db_inst $macro] getBBox]
    set side [expr {$y < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
    return "macro [macro_index $macro], $side side"
}

proc macro_index {macro} {
    regexp {macro\[([0-9]+)\]} [get_full_name $macro] -> index
    return $index
}

proc arrival_of {pin} {
    return [get_property $pin arrival_max_rise]
}

proc cell_of {inst} {
    return [string map {sg13g2_ ""} [get_property $inst ref_name]]
}

# A drawing node is label, cell, place, arrival and children
proc stage_node {inst {place ""}} {
    if {$place eq ""} {
        set place [place_of $inst]
    }
    set arrival [format "%.2f ns" [arrival_of [output_of $inst]]]
    return [list [get_full_name $inst] [cell_of $inst] $place $arrival {}]
}

# Stages in a chain, each the child of the one before
proc chain_node {chain children} {
    set nodes $children
    foreach inst [lreverse $chain] {
        set nodes [list [lreplace [stage_node $inst] 4 4 $nodes]]
    }
    return [lindex $nodes 0]
}

# ============================================================================
#  Roots
# ============================================================================

set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock branch: no port clk_core"
}
set port_loads [lmap pin [net_loads [get_nets [[$port getNet] getName]]] {get_full_name [$pin instance]}]
if {[lsort $port_loads] ne {clock_macro_root clock_register_root}} {
    error "clock branch: clk_core drives [lsort $port_loads], not the two branch roots"
}
set register_chain [trim_chain [get_cells clock_register_root] clock_register_delay_*]
set macro_chain    [trim_chain [get_cells clock_macro_root] clock_macro_delay_*]

# ============================================================================
#  Register tree
# ============================================================================

# Every register clock pin of the partition must lie in the cone of the
# register branch, which is walked through buffers and clock gates. The
# tree builder's balancing loads have no output net and end the walk.
set register_pins [dict create]
foreach pin [register_clock_pins] {
    dict set register_pins [get_full_name $pin] $pin
}
set reached {}
set visited [dict create]
set front   [list [output_of [lindex $register_chain end]]]
while {[llength $front]} {
    set next {}
    foreach driver $front {
        foreach load [loads_of $driver] {
            set name [get_full_name $load]
            if {[dict exists $register_pins $name]} {
                lappend reached $load
                continue
            }
            set inst [$load instance]
            if {[get_property $inst ref_name] eq $sram} {
                error "clock branch: register branch reaches macro pin $name"
            }
            if {[dict exists $visited [get_full_name $inst]]} continue
            dict set visited [get_full_name $inst] 1
            set output [output_of $inst]
            if {[[sta::sta_to_db_pin $output] getNet] ne "NULL"} {
                lappend next $output
            }
        }
    }
    set front $next
}
if {[llength $reached] != [dict size $register_pins]} {
    error "clock branch: register branch reaches [llength $reached] of [dict size $register_pins] register clock pins"
}
lassign [clock_arrivals $reached] register_mean
set register_tree [list "register tree, [llength $reached] registers" "" "" [format "mean %.2f ns" $register_mean] {}]

# ============================================================================
#  Macro arms and leaves
# ============================================================================

set arm_output [output_of [lindex $macro_chain end]]
set arm_names  [lsort [lmap pin [loads_of $arm_output] {get_full_name [$pin instance]}]]
if {$arm_names ne {clock_macro_north clock_macro_south}} {
    error "clock branch: [get_full_name [lindex $macro_chain end]] drives $arm_names, not the two arms"
}

# Each leaf drives both clock pins of one macro and nothing else
set leaves [dict create]
set arms   {}
foreach arm {clock_macro_south clock_macro_north} {
    set arm_leaves {}
    foreach load [loads_of [output_of [get_cells $arm]]] {
        set leaf [$load instance]
        if {![string match clock_macro_leaf_* [get_full_name $leaf]]} {
            error "clock branch: $arm drives [get_full_name $load], not a leaf driver"
        }
        set pins [loads_of [output_of $leaf]]
        set pin_names [lsort [lmap pin $pins {lindex [split [get_full_name $pin] /] end}]]
        set macro [lsort -unique [lmap pin $pins {get_full_name [$pin instance]}]]
        if {[llength $macro] != 1 || $pin_names ne {A_CLK B_CLK}} {
            error "clock branch: [get_full_name $leaf] drives [lmap pin $pins {get_full_name $pin}]"
        }
        set macro [get_cells $macro]
        if {[get_property $macro ref_name] ne $sram} {
            error "clock branch: [get_full_name $leaf] drives [get_full_name $macro], not an SRAM"
        }
        dict set leaves [macro_index $macro] [list $leaf $pins]
        lappend arm_leaves [list [macro_index $macro] [stage_node $leaf [leaf_place $leaf $macro]]]
    }
    if {![llength $arm_leaves]} {
        error "clock branch: $arm drives no leaf driver"
    }
    set leaf_nodes [lmap entry [lsort -integer -index 0 $arm_leaves] {lindex $entry 1}]
    lappend arms [lreplace [stage_node [get_cells $arm]] 4 4 $leaf_nodes]
}
foreach macro $macros {
    if {![dict exists $leaves [lindex $macro 0]]} {
        error "clock branch: macro [lindex $macro 0] has no leaf driver"
    }
}

# ============================================================================
#  Drawing
# ============================================================================

set register_node [chain_node $register_chain [list $register_tree]]
set macro_node    [chain_node $macro_chain $arms]

# A spacer line goes ahead of every child that branches further, where its
# parent has more than one child
proc draw {node prefix} {
    set children [lindex $node 4]
    set count    [llength $children]
    set position 0
    foreach child $children {
        incr position
        if {$count > 1 && [llength [lindex $child 4]]} {
            lappend ::rows [list "$prefix|" "" "" ""]
        }
        lassign $child label cell place arrival
        lappend ::rows [list "$prefix+-- $label" $cell $place $arrival]
        draw $child [expr {$position < $count ? "$prefix|    " : "$prefix     "}]
    }
}

set port_box  [$port getBBox]
set die       [$block getDieArea]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set port_y    [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
set edges     [list \
    south [expr {$port_y - [$die yMin]}] north [expr {[$die yMax] - $port_y}] \
    west  [expr {$port_x - [$die xMin]}] east  [expr {[$die xMax] - $port_x}]]
set edge      [lindex [lsort -real -stride 2 -index 1 $edges] 0]
set rows [list [list "clk_core ($edge edge, x [format %.0f [expr {$port_x / $dbu}]] um)" "" "" "arrival"]]
draw [list clk_core "" "" "" [list $register_node $macro_node]] " "

set label_width 0
set place_width 0
foreach row $rows {
    if {[lindex $row 1] eq ""} continue
    set label_width [expr {max($label_width, [string length [lindex $row 0]])}]
    set place_width [expr {max($place_width, [string length [lindex $row 2]])}]
}
set lines [list \
    "Clock branch of xtc_group by clock_branch.tcl, func mode, slow corner" \
    "Database   $database" \
    "Parasitics $parasitics" \
    ""]
foreach row $rows {
    lassign $row label cell place arrival
    if {$cell eq "" && $place eq ""} {
        set text [format "%-*s  %*s" [expr {$label_width + 11 + $place_width}] $label 12 $arrival]
    } else {
        set text [format "%-*s  %-7s  %-*s  %12s" $label_width $label $cell $place_width $place $arrival]
    }
    lappend lines [string trimright $text]
}

# ============================================================================
#  Macro leads
# ============================================================================

lappend lines ""
lappend lines [format "%-6s %-20s %8s %8s %8s" macro leaf A_CLK B_CLK lead]
set leads {}
foreach index [lsort -integer [dict keys $leaves]] {
    lassign [dict get $leaves $index] leaf pins
    set arrivals [dict create]
    foreach pin $pins {
        dict set arrivals [lindex [split [get_full_name $pin] /] end] [arrival_of $pin]
    }
    set lead [expr {$register_mean - ([dict get $arrivals A_CLK] + [dict get $arrivals B_CLK]) / 2.0}]
    lappend leads $lead
    lappend lines [format "%-6s %-20s %8.3f %8.3f %8.3f" $index [get_full_name $leaf] \
        [dict get $arrivals A_CLK] [dict get $arrivals B_CLK] $lead]
}
lappend lines [format "%-6s %-20s %8s %8s %8.3f" mean "" "" "" [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
lappend lines [format "Register mean %.3f ns over %d registers, arrivals and leads in ns" $register_mean [llength $reached]]

set handle [open $out/clock_branch.txt w]
foreach line $lines {
    puts $handle $line
    puts $line
}
close $handle
