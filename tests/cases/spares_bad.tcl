# ----------------------------------------------------------------------------
#  spares_bad.tcl
#  Deliberate bad input: broken spare clusters
# ----------------------------------------------------------------------------

# Cluster 3 loses a NAND, cluster 5 has a cell moved 60 um away, cluster 7
# has its inverter's output joined to a net, cluster 9 is removed whole, so
# that the registers it covered are out of reach, and a buffer of cluster 11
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

foreach inst [$block getInsts] {
    if {[string match spare_09_* [$inst getName]]} {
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
