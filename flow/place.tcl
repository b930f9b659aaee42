# ----------------------------------------------------------------------------
#  place.tcl
#  Global placement and scan chain stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage pdn
require_legal_macros
require_connected_supplies

set_routing_layers -signal $plan(${level}_min_layer)-$plan(${level}_max_layer)

# ============================================================================
#  Global placement
# ============================================================================

global_placement -density $plan(place_density) -pad_left 1 -pad_right 1 -skip_io

# One tie cell beside each load
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ============================================================================
#  Scan chains
# ============================================================================

proc drop_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
            return
        }
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^sg13g2_(tielo|tiehi|buf_[0-9]+)$} [[$driver getMaster] getName]]} return
        set input "NULL"
        if {[$driver findITerm A] ne "NULL"} { set input [[$driver findITerm A] getNet] }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc hook {pin net} {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    drop_dangling $old
}

proc stitch {flops previous} {
    foreach inst $flops {
        [$inst findITerm SCE] connect $::enable
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block "scan_[$inst getName]"]
            $q connect $previous
        }
    }
    return $previous
}

# A partition's scan output may still sit on the net of the top's scan port,
# which the chain takes over, so it gets a net of its own. Left there, the
# netlist would drive the port from both the chain and the partition.
proc output_net {pin name} {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        $pin disconnect
        $pin connect [odb::dbNet_create $::block $name]
    }
    return [$pin getNet]
}

# Serpentine order
# Chains are cut from one serpentine across the long axis, in stripes of
# 50 um, so that each chain stays local and the chains come out equal in
# length. Every scan flop shifts on the rising edge of clk_core, so no lockup
# latch is needed.
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set flops  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm CLK] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set stripe [expr {$x / [um 50.0]}]
    set key    [expr {$stripe % 2 ? -$y : $y}]
    lappend flops [list $stripe $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lmap entry $flops {lindex $entry 2}]

# Chains
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set length [expr {int(ceil([llength $flops] / double($chains)))}]
set groups [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "xtc_group" ? [$inst getName] : [continue]}}]]
set group_chains [expr {[llength $groups] ? $chains / [llength $groups] : 0}]

# At the top, each partition's column holds two chains: chain 2g takes the
# south band under partition g (and, for g = 0, the west block) and passes
# through the partition's chain 0 where the serpentine reaches its scan pins;
# chain 2g+1 enters the partition's chain 1 first and then takes the north
# band above it, east to west. A chain so crosses a partition at most once;
# cut from one serpentine across the whole die, the chains crossed the
# partitions north to south in every 50 um stripe (107 nets in t-cts-8).
if {$group_chains} {
    set columns {}
    foreach name $groups {
        set box [[$block findInst $name] getBBox]
        lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    for {set chain 0} {$chain < $chains} {incr chain} { set shares($chain) {} }
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column 0
        for {set g 1} {$g < [llength $columns]} {incr g} {
            if {$x >= [lindex $columns $g 0]} { set column $g }
        }
        lassign [lindex $columns $column] x0 y0 x1 y1
        set north [expr {$y > $y1 || ($y >= $y0 && $x > [lindex $columns 0 0] && $y - $y0 > $y1 - $y)}]
        lappend shares([expr {$column * $group_chains + $north}]) $inst
    }
    for {set chain 1} {$chain < $chains} {incr chain 2} {
        set shares($chain) [lreverse $shares($chain)]
    }
} else {
    for {set chain 0} {$chain < $chains} {incr chain} {
        set shares($chain) [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set share $shares($chain)
    set count [llength $share]
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]

    # At the top, chain 2g+i runs through chain i of partition g: chain 0 of
    # the partition where its south band's serpentine passes the partition's
    # scan pins, chain 1 ahead of the north band's flops.
    if {$group_chains} {
        set group [$block findInst [lindex $groups [expr {$chain / $group_chains}]]]
        set inner [expr {$chain % $group_chains}]
        set pin   [$group findITerm "scan_in\[$inner\]"]
        set split 0
        if {$inner == 0} {
            set pin_x [expr {[lindex [$group getLocation] 0] + [[[$pin getMTerm] getBBox] xMin]}]
            while {$split < $count && [lindex [[lindex $share $split] getLocation] 0] < $pin_x} { incr split }
        }
        set net   [stitch [lrange $share 0 [expr {$split - 1}]] $net]
        hook $pin $net
        set net   [output_net [$group findITerm "scan_out\[$inner\]"] "scan_[$group getName]_$inner"]
        set share [lrange $share $split end]
    }

    # A synchronizer's first stage never ends a chain, because its output
    # would then leave the level unsynchronized.
    set index [llength $share]
    while {[incr index -1] > 0 && [string match *first_stage* [[lindex $share $index] getName]]} {}
    set share [concat [lreplace $share $index $index] [list [lindex $share $index]]]
    set net   [stitch $share $net]

    # The port's tie-off gives way to the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old  [$port getNet]
    $port disconnect
    $port connect $net
    drop_dangling $old
    puts "scan: chain $chain holds $count flops of $level"
}

# ============================================================================
#  Checks
# ============================================================================

global_connect
read_constraints
require_constrained
estimate_parasitics -placement
report_design_area
report_tns
report_wns

save_stage gpl
