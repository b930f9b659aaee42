# ----------------------------------------------------------------------------
#  scan_chains.tcl
#  Scan chain netlist and traced chain lengths
# ----------------------------------------------------------------------------

set level $::env(LEVEL)
set out   $::env(OUT)

read_db $::env(DB)
set block [ord::get_db_block]

file mkdir $out
write_verilog $out/$level.v

set faults 0

proc fail {message} {
    puts "CHECK FAIL scan_chain $::level $message"
    incr ::faults
}

# ============================================================================
#  Group chain lengths
# ============================================================================

# A top chain counts each partition's chain by its traced length
set group_length {}
if {[info exists ::env(GROUP_LENGTHS)]} {
    set file [open $::env(GROUP_LENGTHS)]
    foreach {-> index length} [regexp -all -inline {xtc_group_chain(\d+)=(\d+)} [read $file]] {
        dict set group_length $index $length
    }
    close $file
}

# ============================================================================
#  Flops
# ============================================================================

# Spare flops stay out of the chains, so each must be a plain flop
set flops       0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_s?df} [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        if {[$master findMTerm SCD] ne "NULL"} {
            fail "spare [$inst getName] is a scan flop"
        }
        continue
    }
    incr flops
    if {[$master findMTerm SCD] eq "NULL"} {
        fail "[$inst getName] is not a scan flop"
    }
}
puts "flops: $flops to chain, $spare_flops spare flops left out"

# ============================================================================
#  Chain tracing
# ============================================================================

# Repair may buffer a scan net, so the search passes buffers and delay
# cells. Every other load ends it, since an inverter would invert the
# shifted pattern.
proc chain_loads {net} {
    set loads {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend loads [list port [$bterm getName] 0]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend loads [list flop $inst 0]
            } elseif {$master eq "xtc_group" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend loads [list group $inst $index]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $loads
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set groups [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "xtc_group" ? [$inst getName] : [continue]}}]]
set lengths {}
set visited [dict create]

for {set chain 0} {$chain < $chains} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set passed {}

    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain has [llength $loads] loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object index

        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at $object"
            }
            break
        }

        if {$kind eq "group"} {
            lappend passed "[$object getName] chain $index"
            if {![dict exists $group_length $index]} {
                fail "chain $chain has no traced length for xtc_group chain $index"
                break
            }
            incr length [dict get $group_length $index]
            set net [[$object findITerm "scan_out\[$index\]"] getNet]
            continue
        }

        set name [$object getName]
        if {[dict exists $visited $name]} {
            fail "chain $chain meets $name a second time"
            break
        }
        dict set visited $name $chain
        incr length
        set net [[$object findITerm Q] getNet]
    }

    # Top chain 2g+i passes chain i of partition g and no other
    if {[llength $groups]} {
        set inner [expr {$chains / [llength $groups]}]
        set expected "[lindex $groups [expr {$chain / $inner}]] chain [expr {$chain % $inner}]"
        if {$passed ne [list $expected]} {
            fail "chain $chain passes {$passed}, not $expected"
        }
    }

    puts "chain $chain length $length"
    lappend lengths "+${level}_chain$chain=$length"
}

set unchained [expr {$flops - [dict size $visited]}]
if {$unchained} {
    fail "$unchained of $flops flops are on no chain"
}

set file [open $out/$level.lengths w]
puts $file [join $lengths \n]
close $file

if {$faults} {
    exit 1
}
puts "CHECK PASS scan_chain $level $chains chains $flops flops"
