# ----------------------------------------------------------------------------
#  spares.tcl
#  Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage gpl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set grid  [um $plan(spare_grid_um)]

set reach [um $plan(spare_reach_um)]

# Half the footprint of a cluster, which a spot keeps clear of edges
set half_x [um 16.0]
set half_y [um 8.0]

# ============================================================================
#  Registers
# ============================================================================

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
    set box [$inst getBBox]
    lappend registers [list [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "spares: [llength $registers] registers to cover"

# ============================================================================
#  Spots
# ============================================================================

# A spot is a point on the spare grid where a cluster fits in the level's
# own cell area: inside a fence at the top, and clear of the macros and
# their halos in the partition.
set areas {}
if {[llength [$block getRegions]]} {
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
        }
    }
} else {
    set core [$block getCoreArea]
    lappend areas [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] NULL]
}

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [um $plan(halo_pin_um)]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

set spots {}
foreach area $areas {
    lassign $area x1 y1 x2 y2 region
    set x1 [expr {$x1 + $half_x}]
    set y1 [expr {$y1 + $half_y}]
    set x2 [expr {$x2 - $half_x}]
    set y2 [expr {$y2 - $half_y}]
    for {set x [expr {$x1 + ($x2 - $x1) % $grid / 2}]} {$x <= $x2} {incr x $grid} {
        for {set y [expr {$y1 + ($y2 - $y1) % $grid / 2}]} {$y <= $y2} {incr y $grid} {
            set blocked 0
            foreach keepout $keepouts {
                lassign $keepout k1 l1 k2 l2
                if {$x + $half_x > $k1 && $x - $half_x < $k2 && $y + $half_y > $l1 && $y - $half_y < $l2} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} {
                lappend spots [list $x $y $region]
            }
        }
    }
}
puts "spares: [llength $spots] spots"

# ============================================================================
#  Cover
# ============================================================================

# Greedy cover on the spare grid: each cluster goes to the spot that reaches
# the most registers not yet reached, until every register of the set is
# within reach of a cluster. Registers are counted by grid square, only in
# squares that lie wholly within reach, and whether one is reached is then
# decided on its own position.
set steps [expr {$reach / $grid - 2}]
set offsets {}
for {set dx -$steps} {$dx <= $steps} {incr dx} {
    for {set dy [expr {abs($dx) - $steps}]} {$dy <= $steps - abs($dx)} {incr dy} {
        lappend offsets $dx $dy
    }
}

set clusters {}

proc reached {x y} {
    foreach cluster $::clusters {
        lassign $cluster cx cy
        if {abs($x - $cx) + abs($y - $cy) <= $::reach} { return 1 }
    }
    return 0
}

proc cover {unit points} {
    set open {}
    foreach point $points {
        lassign $point name x y
        if {![reached $x $y]} { lappend open [list $x $y] }
    }
    while {[llength $open]} {
        array unset count
        foreach point $open {
            lassign $point x y
            set key [expr {$x / $::grid}],[expr {$y / $::grid}]
            incr count($key)
        }
        set best  -1
        set chosen ""
        foreach spot $::spots {
            lassign $spot x y
            set bx [expr {$x / $::grid}]
            set by [expr {$y / $::grid}]
            set score 0
            foreach {dx dy} $::offsets {
                set key [expr {$bx + $dx}],[expr {$by + $dy}]
                if {[info exists count($key)]} { incr score $count($key) }
            }
            if {$score > $best} {
                set best   $score
                set chosen $spot
            }
        }

        # A register that no spot reaches by grid square gets the spot
        # nearest to it
        if {$best == 0} {
            lassign [lindex $open 0] px py
            set nearest ""
            foreach spot $::spots {
                lassign $spot x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set chosen  $spot
                }
            }
        }

        lassign $chosen cx cy region
        lappend ::clusters [list $cx $cy $region $unit]
        set left {}
        foreach point $open {
            lassign $point x y
            if {abs($x - $cx) + abs($y - $cy) > $::reach} { lappend left $point }
        }
        if {[llength $left] == [llength $open]} {
            error "spares: [llength $open] registers of $unit out of reach of every spot, first at [lindex $open 0], spot $chosen"
        }
        set open $left
    }
}

foreach {unit patterns} $plan(${level}_spare_units) {
    set points {}
    foreach register $registers {
        foreach pattern $patterns {
            if {[string match $pattern [lindex $register 0]]} {
                lappend points $register
                break
            }
        }
    }
    if {![llength $points]} {
        error "spares: no register matches unit $unit ($patterns)"
    }
    cover $unit $points
    puts "spares: $unit, [llength $points] registers, clusters up to [llength $clusters]"
}
cover rest $registers

# A cluster whose registers all lie within reach of another cluster is
# dropped, the newest first. The first cluster of each unit stays.
set reaching {}
foreach register $registers {
    lassign $register name x y
    set count 0
    foreach cluster $clusters {
        lassign $cluster cx cy
        if {abs($x - $cx) + abs($y - $cy) <= $reach} { incr count }
    }
    lappend reaching $count
}
set seen {}
set firsts {}
foreach cluster $clusters {
    set unit [lindex $cluster 3]
    lappend firsts [expr {$unit ne "rest" && [lsearch -exact $seen $unit] < 0}]
    lappend seen $unit
}
for {set index [expr {[llength $clusters] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $firsts $index]} continue
    lassign [lindex $clusters $index] cx cy
    set needed 0
    set members {}
    foreach register $registers count $reaching {
        lassign $register name x y
        set inside [expr {abs($x - $cx) + abs($y - $cy) <= $reach}]
        if {$inside && $count < 2} { set needed 1 }
        lappend members $inside
    }
    if {$needed} continue
    set reaching [lmap count $reaching inside $members {expr {$count - $inside}}]
    set clusters [lreplace $clusters $index $index]
    set firsts   [lreplace $firsts $index $index]
}
puts "spares: [llength $clusters] clusters"

# ============================================================================
#  Cells
# ============================================================================

# Sites that a spare may not take: fixed cells, placement blockages and
# spares already placed
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}

proc free {x1 y1 x2 y2} {
    foreach box $::obstacles {
        if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
            return [$box xMax]
        }
    }
    return ""
}

# Cells fill the rows nearest the cluster's spot, from the left end of a
# span centred on the spot
proc rows_near {x y} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x - $::half_x || [$box xMax] < $x + $::half_x} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance > 4 * $::half_y} continue
        lappend found [list $distance $row]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc place_cell {inst rows x} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    foreach row $rows {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set left [expr {[$box xMin] + ($x - $::half_x - [$box xMin]) / $site * $site}]
        set end  [expr {$x + $::half_x}]
        while {$left + $width <= $end} {
            set blocker [free $left [$box yMin] [expr {$left + $width}] [$box yMax]]
            if {$blocker eq ""} {
                $inst setOrient    [$row getOrient]
                $inst setLocation  $left [$box yMin]
                $inst setPlacementStatus FIRM
                lappend ::obstacles [$inst getBBox]
                return
            }
            set left [expr {[$box xMin] + ($blocker - [$box xMin] + $site - 1) / $site * $site}]
        }
    }
    error "spares: no free site for [$inst getName] near [expr {double($x) / $::dbu}] um"
}

proc spare_inst {name cell} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    return [odb::dbInst_create $::block $master $name]
}

# Each input goes to a tie of its level, and a new tie cell is added when
# the last one reaches the fanout limit
proc tie_input {iterm value index} {
    upvar #0 tie_load tie_load tie_net tie_net tie_count tie_count
    if {![info exists tie_net($value)] || $tie_load($value) == $::plan(spare_tie_fanout)} {
        set kind [expr {$value eq "high" ? "tiehi" : "tielo"}]
        set pin  [expr {$value eq "high" ? "L_HI" : "L_LO"}]
        set number [expr {[info exists tie_count($value)] ? $tie_count($value) : 0}]
        set tie  [spare_inst [format "spare_%02d_%s_%d" $index $kind $number] sg13g2_$kind]
        set net  [odb::dbNet_create $::block [format "spare_%02d_%s_%d" $index $value $number]]
        [$tie findITerm $pin] connect $net
        lappend ::cluster_cells $tie
        set tie_net($value)   $net
        set tie_load($value)  0
        set tie_count($value) [expr {$number + 1}]
    }
    $iterm connect $tie_net($value)
    incr tie_load($value)
}

# Spare flops hang on the level's core clock from the start. With the clock
# pin tied, each flop was an unclocked register to the timing checks.
set clock_net [[$block findBTerm clk_core] getNet]

set index 0
set spare_area 0.0
set report {}
foreach cluster $clusters {
    lassign $cluster x y region unit
    array unset tie_net
    array unset tie_load
    array unset tie_count
    set cluster_cells {}
    foreach {kind cell count value} $plan(spare_mix) {
        for {set number 0} {$number < $count} {incr number} {
            set inst [spare_inst [format "spare_%02d_%s_%d" $index $kind $number] $cell]
            lappend cluster_cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    tie_input $iterm [expr {$pin eq "RESET_B" ? "high" : $value}] $index
                }
            }
        }
    }

    set rows [rows_near $x $y]
    foreach inst $cluster_cells {
        place_cell $inst $rows $x
        if {$region ne "NULL"} {
            [lindex [$region getGroups] 0] addInst $inst
        }
        set spare_area [expr {$spare_area + [cell_area [$inst getMaster]] / ($dbu * $dbu)}]
    }
    lappend report [format "spare_%02d  %9.2f %9.2f  %-3d  %s" $index \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $cluster_cells] $unit]
    incr index
}

# ============================================================================
#  Checks
# ============================================================================

global_connect
require_constrained

# Spares and their tie nets are held from repair once they are connected,
# since the database refuses a new connection to a held cell. The flops are
# held only once the tree is built, because the tree builder stops on a held
# register (ODB-0370).
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

set cell_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_total [expr {$cell_total + [cell_area $master] / ($dbu * $dbu)}]
}
# Repair and the tree add a fifth to the cell area, so the share of spares
# is held to the plan on the final layout, by the floorplan check.
set share [expr {100.0 * $spare_area / $cell_total}]
set summary [format "spares: %d clusters, %.0f um2, %.2f%% of %.0f um2 of placed cells" \
    $index $spare_area $share $cell_total]
puts $summary

set handle [open $out/spares.txt w]
puts $handle $summary
puts $handle "cluster         x um      y um  cells  placed for"
puts $handle [join $report \n]
close $handle

save_stage spares
