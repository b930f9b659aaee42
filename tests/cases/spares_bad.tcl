# ----------------------------------------------------------------------------
#  spares_bad.tcl
#  Deliberate bad input: broken spare clusters
# ----------------------------------------------------------------------------

# Cluster 3 loses a NAND, cluster 5 has a cell moved 60 um away, cluster 7
# has its inverter's output joined to a net, cluster 9 is removed whole with
# every other cluster whose centre lies within 250 um of its centre, so that
# the registers that it covered are out of reach, and a buffer of cluster 11
# is left free for repair. The database refuses to change a held cell, so
# every hold is lifted for the edits and set again after them.
read_db $::env(GOOD)/spares.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

odb::dbInst_destroy [$block findInst spare_03_nand2_0]

set moved [$block findInst spare_05_mux2_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 60 * $dbu}] $y

set inverter [$block findInst spare_07_inv_0]
[$inverter findITerm Y] connect [[[$block findInst spare_07_tielo_0] findITerm L_LO] getNet]

set sums {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] x y
    lassign [expr {[dict exists $sums $cluster] ? [dict get $sums $cluster] : {0 0 0}}] sx sy count
    dict set sums $cluster [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
}
set centres {}
dict for {cluster sum} $sums {
    lassign $sum sx sy count
    dict set centres $cluster [list [expr {$sx / double($count)}] [expr {$sy / double($count)}]]
}
lassign [dict get $centres 09] x9 y9
set removed {}
dict for {cluster centre} $centres {
    lassign $centre x y
    if {$cluster in {03 05 07 11}} continue
    if {hypot($x - $x9, $y - $y9) <= 250 * $dbu} { lappend removed $cluster }
}
puts "spares_bad: clusters $removed removed"
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] && $cluster in $removed} {
        odb::dbInst_destroy $inst
    }
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}
[$block findInst spare_11_buf2_0] setDoNotTouch 0

file mkdir $::env(OUT)
write_db $::env(OUT)/spares.odb
