source [file join [file dirname [info script]] frozen.tcl]

# LIBRARIES AND LAYOUT
define_corners ss ff
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner ff $lib
}
read_db $::env(ECO_DB_IN)
read_frozen_record $::env(ECO_RECORD)
set block [ord::get_db_block]
foreach script $::env(ECO_RC_TCL) {
    source $script
}

# PARASITICS
# Routed nets keep their extracted wires; the new and rewired ones count the metal that is left of them.
define_process_corner -ext_model_index 0 $::env(ECO_RULES)
extract_parasitics -ext_model_file $::env(ECO_RULES) {*}$::env(ECO_EXTRACT_TOOL_ARGS)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

# CONSTRAINTS
# As in the flow after the tree: functional constraints with the scan ports left free, so that shift paths
# get hold repair too, and their minimum delays from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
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
read_spef $::env(ECO_SPEF)

# CELLS THAT STAY
# The flow's late dont-use list and every barred cell. The clock tree keeps its nets, buffers and gates, and
# no register or macro changes its cell.
set_dont_use $::env(ECO_DONT_USE)
set stream [open $::env(ECO_BARRED)]
set_dont_use [lsearch -all -inline -not [split [string trim [read $stream]] \n] #*]
close $stream

proc clock_network {net} {
    set cells {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        dict set seen [$current getName] $current
        foreach pin [$current getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            if {[dict exists $cells [$inst getName]]} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list [dict values $cells] [dict values $seen]]
}
set touched {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lassign [clock_network [[$block findBTerm [get_full_name $source]] getNet]] cells nets
        foreach object [concat $cells $nets] {
            lappend touched $object [$object isDoNotTouch]
            $object setDoNotTouch 1
        }
        puts "repair: clock [get_name $clock] keeps [llength $cells] cells and [llength $nets] nets"
    }
}
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend touched $inst [$inst isDoNotTouch]
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "repair: $kept registers and macros keep their cells"

proc report_state {stage} {
    puts [format "repair %s: setup %.1f ps (%d failing), hold %.1f ps (%d failing), slew %d, capacitance %d, fanout %d" \
        $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
report_state before

# REPAIR
# Sizing and buffering only: no cell of the frozen placement moves and no logic is rebuilt, which takes the
# layout tool's own options as well (ECO_REPAIR_TOOL_ARGS).
remove_fillers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_pin_swap -skip_gate_cloning {*}$::env(ECO_REPAIR_TOOL_ARGS)
report_state after

# LEGALIZATION
legalize_changed
report_state legalized

# The flags set above were for the repair alone; undone last first, since a clock gate is listed twice.
foreach {flag object} [lreverse $touched] {
    $object setDoNotTouch $flag
}

write_db $::env(ECO_DB_OUT)
