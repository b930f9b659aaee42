# ----------------------------------------------------------------------------
#  spares_used_bad.tcl
#  Deliberate bad input: faulty use of one spare cluster
# ----------------------------------------------------------------------------

# In the first cluster that is still whole, a NAND is put to work with one
# input left open, an inverter drives a net that a flop already drives, and
# an unused NOR loses the tie of one input. Holds are lifted for the edits
# and set again as they were.
read_db $::env(GOOD)
set block [ord::get_db_block]
set held_cells {}
set held_nets  {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend held_cells $inst }
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend held_nets $net }
    $net setDoNotTouch 0
}

# Clusters with an output already in use
set touched {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> prefix]} continue
    if {[string match *_tie* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set touched $prefix 1 }
    }
}
set cluster ""
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_nand2_0$} [$inst getName] -> prefix] && ![dict exists $touched $prefix]} {
        set cluster $prefix
        break
    }
}
if {$cluster eq ""} {
    error "no spare cluster is whole"
}

# Functional net from the Q of a register
set functional ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    set functional [[$inst findITerm Q] getNet]
    if {$functional ne "NULL"} break
}

set nand [$block findInst ${cluster}_nand2_0]
[$nand findITerm A] connect $functional
[$nand findITerm B] disconnect

set inverter [$block findInst ${cluster}_inv_0]
[$inverter findITerm A] connect $functional
[$inverter findITerm Y] connect $functional

[[$block findInst ${cluster}_nor2_0] findITerm B] disconnect
puts "case $cluster"

foreach inst $held_cells {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

file mkdir $::env(OUT)
write_db $::env(OUT)/$::env(STAGE).odb
set handle [open $::env(OUT)/case.txt w]
puts $handle $cluster
close $handle
