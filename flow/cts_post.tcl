set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCKS WITHOUT A TREE
# The tree builder may leave a clock of a few registers on its port's net alone. Such a clock gets one buffer.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        set direct 0
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [[$pin getInst] isPlaced] && [[[$pin getInst] getMaster] isSequential]} {
                incr direct
            }
        }
        if {$direct} {
            set name [get_name $clock]_root
            insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_TAP_BUFFER) -buffer_name $name -net_name $name
            puts "clock [get_name $clock]: $direct registers on the port's net, buffered"
        }
    }
}

# GATED BRANCHES
# Gated and free branches are evened out on the standing tree, before the macros join it, by the tool's own
# step where it has one (CLOCK_BALANCE_TCL).
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
    source $::env(CLOCK_BALANCE_TCL)
}

# MACRO CLOCK TAPS
# Each register file gets a buffer of its own beside its clock pins, fed from the register tree at the point
# where its clock comes MACRO_CLOCK_EARLY_PS before the registers' mean at the fast corner. The write and
# address paths have that much room, and the macros' 50 ps of hold then needs few hold buffers.
proc tree_taps {clock_net} {
    set taps {}
    set nets [list $clock_net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {![$pin isInputSignal] || ![regexp {^(BUF|INV|CKINV)} $master]} {
                continue
            }
            set flip [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet] $flip
                    if {!$flip} {
                        lappend taps $output
                    }
                }
            }
        }
    }
    return $taps
}

proc early_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_min_rise]
}

proc register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match SDFH* [get_property [get_property $pin instance] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_min_rise]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

proc distance {iterm x y units} {
    lassign [$iterm getAvgXY] ok px py
    return [expr {(abs($px - $x) + abs($py - $y)) / double($units)}]
}

# Picks the tap with the least error in arrival, wire counted at 0.3 ps/um, for a buffer of the given delay.
proc best_tap {taps target delay x y units} {
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        set cost [expr {abs([early_arrival $tap] + $delay - $target) + 0.3 * [distance $tap $x $y $units]}]
        if {$cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

set early $::env(MACRO_CLOCK_EARLY_PS)
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
set macro_nets [lsort -unique [lmap entry $::macro_clock_pins { lindex $entry 2 }]]
foreach net_name $macro_nets {
    set net [$block findNet $net_name]
    set clock ""
    foreach candidate [all_clocks] {
        foreach source [get_property $candidate sources] {
            if {[[$block findBTerm [get_full_name $source]] getNet] eq $net} {
                set clock $candidate
            }
        }
    }
    set taps [tree_taps $net]
    set target [expr {[register_mean $clock] - $early}]
    set buffers {}
    foreach entry $::macro_clock_pins {
        lassign $entry inst_name pin_name pin_net
        if {$pin_net ne $net_name} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {![dict exists $buffers $inst_name]} {
            lassign [[$inst findITerm $pin_name] getAvgXY] ok x y
            set buffer [odb::dbInst_create $block $buffer_master ${inst_name}_clock_buffer]
            set out [odb::dbNet_create $block ${inst_name}_clock]
            [$buffer findITerm Y] connect $out
            # Into the row just above or below the macro row, over the pin channel.
            set box [$inst getBBox]
            set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
            set row_y [expr {$below ? [$box yMin] - [$buffer_master getHeight] : [$box yMax]}]
            $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $row_y
            $buffer setPlacementStatus PLACED
            dict set buffers $inst_name [list $buffer $x $y]
        }
        lassign [dict get $buffers $inst_name] buffer x y
        [$inst findITerm $pin_name] connect [[$buffer findITerm Y] getNet]
    }

    # The first pick assumes 15 ps in the buffer; the second uses each buffer's own delay.
    foreach round {1 2} {
        dict for {inst_name entry} $buffers {
            lassign $entry buffer x y
            set input [$buffer findITerm A]
            set delay 15.0
            if {$round == 2} {
                set delay [expr {[early_arrival [$buffer findITerm Y]] - [early_arrival $input]}]
                $input disconnect
            }
            $input connect [[best_tap $taps $target $delay $x $y $units] getNet]
        }
        estimate_parasitics -placement
    }

    set report [open $reports/4_cts_macro_taps.rpt w]
    set mean [expr {$target + $early}]
    puts $report [format "%s: registers' mean early arrival %.1f ps, macro target %.1f ps" $net_name $mean $target]
    dict for {inst_name entry} $buffers {
        set buffer [lindex $entry 0]
        set inst [$block findInst $inst_name]
        set arrival [early_arrival [$inst findITerm rclk]]
        set tap [[[$buffer findITerm A] getNet] getName]
        puts $report [format "%-28s tap %-28s arrival %6.1f ps (%+.1f)" $inst_name $tap $arrival [expr {$arrival - $target}]]
        $buffer setDoNotTouch 1
    }
    close $report
}
global_connect

# FROZEN TREE
# The tree's buffers and gates keep their cells from here on; hold repair would otherwise resize some of
# them into delay cells, whose slow edges reach hundreds of clock pins.
proc clock_network_cells {net} {
    set cells {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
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
    return [dict values $cells]
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set cells [clock_network_cells [[$block findBTerm [get_full_name $source]] getNet]]
        foreach inst $cells {
            $inst setDoNotTouch 1
        }
        puts "clock [get_name $clock]: [llength $cells] tree cells kept as built"
    }
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival. Scan enable and the scan inputs are left
# free here, so that repair also times the shift paths and gives them hold buffers; sign-off holds them per mode.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_in*}]

# SCAN PORTS FOR HOLD
# Shift mode times the scan ports' hold from the registers' mean arrival, as every other port, and scan
# enable to both clocks. Only the minimum delays are set here: the shift budgets don't fit the functional
# period.
set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival hclk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -min 0 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$ahb -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[7]}]
estimate_parasitics -placement

# REPAIR
# Setup at the slow corner and hold at the fast one, both corners loaded, with the delay cells free again.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# CLOCK REPORTS
report_clock_skew > $reports/4_cts_clock_skew.rpt
report_clock_latency -include_internal_latency > $reports/4_cts_clock_latency.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
