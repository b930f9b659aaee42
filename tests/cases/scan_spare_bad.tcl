# ----------------------------------------------------------------------------
#  scan_spare_bad.tcl
#  Deliberate bad input: unused spare flop inside a chain
# ----------------------------------------------------------------------------

# The first unused spare flop is put between two neighbouring scan flops,
# so that it shifts with the chain while no logic reads it. Holds are lifted,
# since the database refuses to change a held cell or net.
read_db $::env(GOOD)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

set spare ""
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]] && [[$inst findITerm Q] getNet] eq "NULL"} {
        set spare $inst
        break
    }
}
if {$spare eq ""} {
    error "no unused spare flop"
}

# A scan input fed straight from the Q of another scan flop
set link ""
foreach inst [$block getInsts] {
    set scan_pin [$inst findITerm SCD]
    if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL"} continue
    foreach iterm [[$scan_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            set link $scan_pin
        }
    }
    if {$link ne ""} break
}
if {$link eq ""} {
    error "no scan flop fed straight from another"
}

set spare_q [odb::dbNet_create $block "[$spare getName]_chain"]
[$spare findITerm D] connect [$link getNet]
[$spare findITerm Q] connect $spare_q
$link connect $spare_q
puts "case [$spare getName] drives [$link getName]"

file mkdir $::env(OUT)
write_db $::env(OUT)/case.odb
set handle [open $::env(OUT)/case.txt w]
puts $handle [$spare getName]
close $handle
