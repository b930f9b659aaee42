# ----------------------------------------------------------------------------
#  floorplan.tcl
#  Partition outline, macro stack and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. setup.tcl]

read_views
read_verilog $out/synth.v
link_design $level
read_constraints

# Synthesis buffers
# ABC's buffer chains are dropped here and rebuilt by repair after placement.
remove_buffers

# Scan flops
# Done before the grid, because scan_replace fails on a design with one.
scan_replace

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
#  Outline
# ============================================================================

# Measured areas
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set sram_master [[ord::get_db] findMaster $plan(sram_master)]
set macro_w     [expr {[$sram_master getWidth] / double($dbu)}]
set macro_h     [expr {[$sram_master getHeight] / double($dbu)}]
if {[llength $macros] != $plan(sram_count)} {
    error "floorplan: [llength $macros] macros, the plan holds $plan(sram_count)"
}
set core_area [expr {($cell_area + $macro_area) / $plan(group_util)}]

# Core height from the top's outline
# Four partitions abreast with the west block, channels and bands make the
# top, whose regions are sized from their own cell areas. The core takes the
# number of rows that brings the top closest to 5:1.
set row_h    3.78
set site_w   0.48
set margin_x [snap $plan(group_margin_um) $site_w]
set margin_y [snap $plan(group_margin_um) $row_h]
set rows     [expr {int(ceil($plan(sram_count) * $macro_h / $row_h))}]
set best     ""
for {set count $rows} {$count < 2 * $rows} {incr count} {
    set core_h  [expr {$count * $row_h}]
    set core_w  [snap [expr {$core_area / $core_h}] $site_w]
    set top     [top_outline [expr {$core_w + 2 * $margin_x}] [expr {$core_h + 2 * $margin_y}] \
        $plan(top_north_um2) $plan(top_south_um2) $plan(top_west_um2)]
    set error   [expr {abs([dict get $top aspect] - $plan(top_aspect))}]
    if {$best eq "" || $error < $best} {
        set best $error
        set rows $count
    }
}
set core_h [expr {$rows * $row_h}]
set core_w [snap [expr {$core_area / $core_h}] $site_w]
set die_w  [expr {$core_w + 2 * $margin_x}]
set die_h  [expr {$core_h + 2 * $margin_y}]
set top    [top_outline $die_w $die_h $plan(top_north_um2) $plan(top_south_um2) $plan(top_west_um2)]
puts [format "floorplan: top %.2f x %.2f um, aspect %.3f, north band %.2f um, south band %.2f um, west block %.2f um" \
    [dict get $top die_w] [dict get $top die_h] [dict get $top aspect] \
    [dict get $top north_h] [dict get $top south_h] [dict get $top west_w]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, derived core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_w $core_h $die_w $die_h]

# Frozen outline
lassign $plan(group_die_um) die_w die_h
set core_w [expr {$die_w - 2 * $margin_x}]
set core_h [expr {$die_h - 2 * $margin_y}]
puts [format "floorplan: frozen die %.2f x %.2f um, core %.2f x %.2f um, utilization %.3f" \
    $die_w $die_h $core_w $core_h [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]]

# Starting cell area, for the floorplan check
odb::dbDoubleProperty_create $block start_cell_area $cell_area

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

# Tracks on the cells' pin grid
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ============================================================================
#  Macro stack
# ============================================================================

# Macros stand in name order from the south, centred across the core. Pairs
# stand back to back, a pair gap apart, the southern one with its pins south
# (R0) and the northern one with its pins north (MX), so that every logic gap
# faces pins. An odd last macro faces the north edge.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set count  [llength $macros]
set gaps   [expr {($count + 1) / 2 + 1}]
set pair_gap [expr {[um $plan(macro_pair_gap_um)] / double($dbu)}]
set gap_h  [expr {floor(($core_h - $count * $macro_h - ($count / 2) * $pair_gap) / $gaps / $row_h) * $row_h}]
if {$gap_h < 2 * $plan(halo_pin_um) + 4 * $row_h} {
    error "floorplan: logic gaps of $gap_h um cannot hold the pin halos"
}
set macro_x [expr {$margin_x + floor(($core_w - $macro_w) / 2 / $site_w) * $site_w}]
set y       [expr {$margin_y + $gap_h}]
set index   0
foreach inst $macros {
    set last [expr {$index == $count - 1}]
    if {$index % 2 == 0 && !$last} {
        set orient R0
    } else {
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] $macro_x $y $orient]
    set y [expr {$y + $macro_h}]
    if {$index % 2 == 0} {
        set y [expr {$y + $pair_gap}]
    } else {
        set y [expr {$margin_y + [snap [expr {$y + $gap_h - $margin_y}] $row_h]}]
    }
    incr index
}

# Keep-outs
# Rows end a side halo short of every macro, and the pin side keeps a wider
# strip clear so that the macro pins can be reached on Metal2 and Metal3.
cut_rows -halo_width_x $plan(halo_side_um) -halo_width_y $plan(halo_side_um)
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - [um $plan(halo_side_um)]}]
    set x2 [expr {[$box xMax] + [um $plan(halo_side_um)]}]
    if {[$inst getOrient] eq "R0"} {
        set y2 [$box yMin]
        set y1 [expr {$y2 - [um $plan(halo_pin_um)]}]
    } else {
        set y1 [$box yMax]
        set y2 [expr {$y1 + [um $plan(halo_pin_um)]}]
    }
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# ============================================================================
#  Pins
# ============================================================================

# Pins by interface
proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} { lappend names $name }
    }
    return [lsort -dictionary $names]
}
proc span {edge from to} {
    return [format "%s:%.2f-%.2f" $edge [expr {$from * $::die_w}] [expr {$to * $::die_w}]]
}

# Corrected samples leave north, the rest enters south. Commands come from
# the west block, so they sit in the west third of the south edge.
set_io_pin_constraint -region [span top 0.25 0.75]    -pin_names [ports cor_*] -group -order
set_io_pin_constraint -region [span bottom 0.05 0.30] -pin_names [concat [ports scan_*] [ports bist_*] [ports krn_*]] -group -order
set_io_pin_constraint -region [span bottom 0.45 0.55] -pin_names [concat [ports clk_core] [ports rst_core_n]] -group -order
set_io_pin_constraint -region [span bottom 0.55 0.95] -pin_names [concat [ports seq_*] [ports smp_*]] -group -order

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1.44 -corner_avoidance 20

save_stage floorplan
