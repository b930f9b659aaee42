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

# Spare flops stay out of the chains, so each must be a plain flop. One whose
# Q drives anything but a scan input has been put to work by a metal-only
# change, and is listed apart as a functional flop on no chain.
set flops       {}
set spare_flops {}
set used_spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_s?df} [$master getName]]} continue
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_[a-z0-9]+_[0-9]+$} $name]} {
        lappend flops $name
        if {[$master findMTerm SCD] eq "NULL"} {
            fail "$name is not a scan flop"
        }
        continue
    }

    lappend spare_flops $name
    if {[$master findMTerm SCD] ne "NULL"} {
        fail "spare $name is a scan flop"
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach bterm [$net getBTerms] {
        if {![string match {scan_out*} [$bterm getName]]} { incr loads }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin  [[$iterm getMTerm] getName]
        set scan [expr {$pin eq "SCD" || ([[[$iterm getInst] getMaster] getName] eq "xtc_group" && [string match {scan_in*} $pin])}]
        if {!$scan} { incr loads }
    }
    if {$loads} {
        lappend used_spares $name
    }
}
puts "flops: [llength $flops] to chain, [llength $spare_flops] spare flops left out"
if {[llength $used_spares]} {
    puts "used spare flops on no chain: [join [lsort $used_spares]]"
}

# ============================================================================
#  Chain tracing
# ============================================================================

# Repair may buffer a scan net, so the search passes buffers and delay
# cells. Every other load ends it, since an inverter would invert the
# shifted pattern. A plain flop whose Q feeds the chain is a link as well,
# since it shifts with the chain whatever scan_en is.
proc chain_loads {net {plain 1}} {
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
            } elseif {$plain && $pin eq "D" && [regexp {^sg13g2_df} $master]} {
                set output [[$inst findITerm Q] getNet]
                if {$output ne "NULL" && [llength [chain_loads $output 0]]} {
                    lappend loads [list flop $inst 0]
                }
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

# Chain membership
set unchained [lmap name $flops {expr {[dict exists $visited $name] ? [continue] : $name}}]
if {[llength $unchained]} {
    fail "[llength $unchained] of [llength $flops] flops are on no chain: [join [lrange [lsort $unchained] 0 4]]"
}
foreach name $spare_flops {
    if {[dict exists $visited $name]} {
        set state [expr {$name in $used_spares ? "used" : "unused"}]
        fail "$state spare flop $name is on chain [dict get $visited $name]"
    }
}

set file [open $out/$level.lengths w]
puts $file [join $lengths \n]
close $file

if {$faults} {
    exit 1
}
puts "CHECK PASS scan_chain $level $chains chains [llength $flops] flops"
