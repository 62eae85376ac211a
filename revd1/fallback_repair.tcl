source [file join [file dirname [info script]] .. eco frozen.tcl]

# LIBRARIES AND LAYOUT
define_corners ss ff
foreach lib $::env(REVD1_FALLBACK_SLOW_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(REVD1_FALLBACK_FAST_LIBS) {
    read_liberty -corner ff $lib
}
read_db $::env(REVD1_FALLBACK_DB_IN)
read_frozen_record $::env(REVD1_FALLBACK_RECORD)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach script $::env(REVD1_FALLBACK_RC_TCL) {
    source $script
}

# CONSTRAINTS
# As the ECO's repair: functional constraints with the scan ports left free, and their minimum delays from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(REVD1_FALLBACK_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_in*}]
set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival hclk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -min 0 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$ahb -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[7]}]

# PARASITICS
# The patch's nets have no wires yet, so every net is estimated from its placement.
estimate_parasitics -placement

# WHAT REPAIR MAY TOUCH
# Only the new cells and the patch's nets: every cell of revision D keeps its master and place, and every
# other net keeps its pins.
set stream [open $::env(REVD1_FALLBACK_PATCH_NETS)]
set patch_nets {}
foreach name [split [string trim [read $stream]] \n] {
    dict set patch_nets $name 1
}
close $stream
set_dont_use $::env(REVD1_FALLBACK_DONT_USE)
set touched {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    } elseif {[dict exists $::frozen_cells [$inst getName]]} {
        lappend touched $inst [$inst isDoNotTouch]
        $inst setDoNotTouch 1
    }
}
set held_cells [expr {[llength $touched] / 2}]
foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] && [dict exists $::frozen_nets [$net getName]]} {
        lappend touched $net [$net isDoNotTouch]
        $net setDoNotTouch 1
    }
}
puts "repair: $held_cells cells and [expr {[llength $touched] / 2 - $held_cells}] nets held"

proc report_state {stage} {
    puts [format "repair %s: setup %.1f ps (%d failing), hold %.1f ps (%d failing), slew %d, capacitance %d, fanout %d" \
        $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
report_state before

# REPAIR
repair_design -slew_margin $::env(REVD1_FALLBACK_SLEW_MARGIN) -cap_margin $::env(REVD1_FALLBACK_CAP_MARGIN)
repair_timing -setup -hold -setup_margin $::env(REVD1_FALLBACK_SETUP_MARGIN) \
    -hold_margin $::env(REVD1_FALLBACK_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning \
    {*}$::env(REVD1_FALLBACK_REPAIR_TOOL_ARGS)
report_state after

# The flags set above were for the repair alone.
foreach {object flag} $touched {
    $object setDoNotTouch $flag
}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
    }
}

# ROOM FOR THE REPAIR'S CELLS
# The repair's own legalization shifts neighbours of an upsized cell, whatever its options, so every cell of
# revision D goes back to its place. Fillers are then taken out only around each new cell that overlaps another
# cell or filler, or that repair added, within two rows and a few microns, and every other cell and filler is
# locked while the new ones are legalized.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::frozen_cells $name] && ![is_unchanged $inst]} {
        lassign [dict get $::frozen_cells $name] master x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
}
set rows {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set crowded {}
foreach inst [$block getInsts] {
    if {[dict exists $::frozen_cells [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set overlap [expr {![string match revd1_* [$inst getName]] || ![dict exists $rows [$box yMin]]}]
    if {[dict exists $rows [$box yMin]]} {
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry x0 x1 other
            if {$other ne $inst && $x1 > [$box xMin] && $x0 < [$box xMax]} {
                set overlap 1
            }
        }
    }
    if {$overlap} {
        lappend crowded $inst
    }
}
set removed 0
set windows {}
foreach inst $crowded {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - 3 * $units}] [expr {[$box yMin] - $units / 2}] \
        [expr {[$box xMax] + 3 * $units}] [expr {[$box yMax] + $units / 2}]]
}
if {[llength $windows]} {
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
}
puts "repair: $restored cells of revision D put back, [llength $crowded] new cells to legalize, $removed fillers removed around them"
legalize_changed
estimate_parasitics -placement
report_state legalized

write_db $::env(REVD1_FALLBACK_DB_OUT)
