set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)

foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB)
foreach script $::env(ECO_RC_TCL) {
    source $script
}

# PARASITICS
# The first mode of a corner extracts and writes the SPEF, the others read it back.
if {$::env(ECO_EXTRACT)} {
    define_process_corner -ext_model_index 0 $::env(ECO_RULES)
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $::env(ECO_SPEF)
}
read_spef $::env(ECO_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# Port loads set after the SPEF count only once it is read again.
read_spef $::env(ECO_SPEF)

set report [open $::env(ECO_REPORT) w]
set label [format "%-8s %-5s %-3s" $::env(ECO_KIT) $mode $corner]

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# SLACK
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    puts $report [format "%s %-5s worst %8s ps  tns %10s ps  failing endpoints %d" \
        $label $check [ps $worst] [ps $tns] $failing]
    set paths {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        lappend paths [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
    }
    foreach entry [lrange [lsort -real -index 0 $paths] 0 4] {
        lassign $entry slack endpoint startpoint
        puts $report [format "%s %-5s   %8.1f ps  %s <- %s" $label $check $slack $endpoint $startpoint]
    }
}

# LIMITS
puts $report [format "%s limits  slew %d  capacitance %d  fanout %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file rootname $::env(ECO_REPORT)]_limits.rpt

# PORT REGISTERS
# Registers that a path from an input port ends at or a path to an output port starts from, against the mean
# clock arrival of their clock's rising-edge registers, as the port budgets count from it.
# The clock-arrival helpers that the constraints source differ by timer: one gives each register's arrival in
# ps by corner, the other in seconds with the corners' means.
proc register_arrivals {clock} {
    if {[info procs ::clock_arrival::sinks] ne ""} {
        return [lindex [dict values [::clock_arrival::sinks $clock]] 0]
    }
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals {}
    dict for {pin corners} $pins {
        dict set arrivals $pin [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    return $arrivals
}

if {$mode eq "func"} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] 1
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {![dict exists $clock_ports [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set port_registers {}
    foreach path [find_timing_paths -from $inputs -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![$pin is_top_level_port]} {
            dict set port_registers [get_full_name [$pin instance]] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path startpoint]
        if {![$pin is_top_level_port]} {
            dict set port_registers [get_full_name [$pin instance]] 1
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals [register_arrivals $name]
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set spread 0.0
        set count 0
        set worst ""
        dict for {pin time} $arrivals {
            if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
                continue
            }
            incr count
            if {abs($time - $mean) > $spread} {
                set spread [expr {abs($time - $mean)}]
                set worst [get_full_name $pin]
            }
        }
        puts $report [format "%s clock %-8s mean %7.1f ps  port registers %5d  spread %5.1f ps  %s" \
            $label $name $mean $count $spread $worst]
    }
}

# BARRED CELLS
if {[info exists ::env(ECO_BARRED)] && $mode eq "func"} {
    set stream [open $::env(ECO_BARRED)]
    set barred {}
    foreach name [split [read $stream] \n] {
        if {[string match #* $name] || $name eq ""} {
            continue
        }
        dict set barred $name 0
    }
    close $stream
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $barred $master]} {
            dict incr barred $master
        }
    }
    set total 0
    dict for {master count} $barred {
        if {$count} {
            puts $report [format "%s barred %-24s %5d" $label $master $count]
            incr total $count
        }
    }
    puts $report [format "%s barred total %d" $label $total]
}
close $report
