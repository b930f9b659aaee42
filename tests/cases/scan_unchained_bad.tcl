# ----------------------------------------------------------------------------
#  scan_unchained_bad.tcl
#  Deliberate bad input: functional flop left off its chain
# ----------------------------------------------------------------------------

# The chain skips one scan flop. The next flop takes over its scan input,
# and its own is left open.
read_db $::env(GOOD)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# A scan flop whose Q feeds the next scan input straight
set skipped ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set scan_pin [$inst findITerm SCD]
    if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set skipped $inst
            set next    $iterm
        }
    }
    if {$skipped ne ""} break
}
if {$skipped eq ""} {
    error "no scan flop feeds another straight"
}

set previous [[$skipped findITerm SCD] getNet]
$next connect $previous
[$skipped findITerm SCD] disconnect
puts "case [$skipped getName] is off its chain"

file mkdir $::env(OUT)
write_db $::env(OUT)/case.odb
set handle [open $::env(OUT)/case.txt w]
puts $handle [$skipped getName]
close $handle
