# ----------------------------------------------------------------------------
#  handoff.tcl
#  Netlists, constraints and top views for chip integration
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set step    $::env(HANDOFF_STEP)
set handoff $::env(HANDOFF_OUT)
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
file mkdir $handoff

if {$step ni {netlists constraints views}} {
    error "handoff: no step $step"
}

set ::clock_tree_built 1

# ============================================================================
#  Netlists
# ============================================================================

if {$step eq "netlists"} {
    read_db $out/eco.odb
    write_verilog -remove_cells $fillers $handoff/$level.v
    write_verilog -remove_cells $fillers -include_pwr_gnd $handoff/${level}_power.v

    # Spare clusters, centre and outline in the level's coordinates
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} continue
        set box [$inst getBBox]
        dict lappend boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set handle [open $handoff/${level}_spares.csv w]
    puts $handle "cluster,cells,x_um,y_um,x_min_um,y_min_um,x_max_um,y_max_um"
    foreach cluster [lsort [dict keys $boxes]] {
        set list [dict get $boxes $cluster]
        set x1 [tcl::mathfunc::min {*}[lmap box $list {lindex $box 0}]]
        set y1 [tcl::mathfunc::min {*}[lmap box $list {lindex $box 1}]]
        set x2 [tcl::mathfunc::max {*}[lmap box $list {lindex $box 2}]]
        set y2 [tcl::mathfunc::max {*}[lmap box $list {lindex $box 3}]]
        puts $handle [format "%s,%d,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f" $cluster [llength $list] \
            [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    }
    close $handle
    if {![dict size $boxes]} { error "handoff: no spare clusters in $level" }
}

# ============================================================================
#  Constraints of one mode
# ============================================================================

# The constraints are read as sign-off reads them, outside the flow and with
# the mode from SIGNOFF_MODE, so that the top's shift mode keeps clk_reg as a
# generated copy of clk_core at the test clock mux. Each port budget then
# refers to the register nearest the mean clock arrival at all three corners,
# where sign-off picks one per corner.
if {$step eq "constraints"} {
    set mode $::env(MODE)
    read_db $out/eco.odb
    foreach corner $corners {
        read_spef -corner $corner $handoff/${level}_$corner.spef
    }

    unset ::flow_dir
    set ::env(SIGNOFF_MODE) $mode
    utl::teeStringBegin
    read_sdc $::env(SDC)
    set text [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $text]
    if {$warnings} {
        error "handoff: $warnings warnings while reading $::env(SDC) in $mode"
    }
    if {![llength [all_clocks]]} {
        error "handoff: no clock in $mode"
    }

    write_sdc -no_timestamp $handoff/${level}_$mode.sdc
    puts "handoff: $mode constraints, [llength [all_clocks]] clocks"
}

# ============================================================================
#  Top views of one corner
# ============================================================================

# One corner per run, as for the partition's views. The top's constraints
# know no abstract mode and time the func period with scan_en free in it.
# They keep their sg13g2_buf_2 input drivers in every mode, so the top's
# timing views include one at each input, where the partition's leave them
# out.
if {$step eq "views"} {
    if {[llength $corners] != 1} {
        error "handoff: views take one corner, not $corners"
    }
    set corner [lindex $corners 0]
    load_stage eco abstract

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_corner_spefs $handoff/$level
    require_routed

    write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
    }
}
