set this_script [file normalize [info script]]
set corners {SS FF}
set libraries [dict create SS $::env(CORRELATE_SLOW_LIBS) FF $::env(CORRELATE_FAST_LIBS)]
set folder $::env(CORRELATE_DIR)
set limit [expr {[info exists ::env(CORRELATE_LIMIT_PS)] ? $::env(CORRELATE_LIMIT_PS) : 5.0}]

# TIMING OF ONE CORNER AND ONE SPEF
# A session of its own, as sign-off times each corner, so that the port delays take this corner's mean clock
# arrival as reference. The SPEF is read again after the constraints, which set port loads.
if {[info exists ::env(CORRELATE_STEP)]} {
    set corner $::env(CORRELATE_CORNER)
    foreach lib [dict get $libraries $corner] {
        read_liberty $lib
    }
    read_db $::env(CORRELATE_DB)
    read_spef $::env(CORRELATE_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CORRELATE_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(CORRELATE_SPEF)

    set_cmd_units -time ps
    set figures {}
    foreach {command pattern} {
        {report_worst_slack -max -digits 4} {worst slack max (\S+)}
        {report_worst_slack -min -digits 4} {worst slack min (\S+)}
        {report_tns -max -digits 4} {tns max (\S+)}
        {report_tns -min -digits 4} {tns min (\S+)}
    } {
        with_output_to_variable text $command
        if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
            error "cannot read '$command': $text"
        }
        lappend figures $value
    }
    report_checks -path_delay max -format end -group_path_count 1 -digits 4
    report_checks -path_delay min -format end -group_path_count 1 -digits 4
    puts "FIGURES $corner $figures"
    exit 0
}

# FLOW'S EXTRACTION
# The layout as the flow's final report extracts it, or by the hook of CORRELATE_EXTRACT_TCL, which must give
# signoff_parasitics. The slow corner's Liberty is read first, because without it the router's extraction
# writes other resistor networks (half the summed resistance on revision B's layout).
file mkdir $folder
foreach lib $::env(CORRELATE_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(CORRELATE_DB)
foreach script $::env(CORRELATE_RC_TCL) {
    source $script
}
set flow_spef $folder/flow.spef
file delete $flow_spef
if {[info exists ::env(CORRELATE_EXTRACT_TCL)] && $::env(CORRELATE_EXTRACT_TCL) ne ""} {
    source $::env(CORRELATE_EXTRACT_TCL)
    signoff_parasitics $flow_spef
    set extraction "hook [file tail $::env(CORRELATE_EXTRACT_TCL)]"
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CORRELATE_RULES)
    write_spef $flow_spef
    set extraction "extract_parasitics, [file tail $::env(CORRELATE_RULES)]"
}

# TIMING SESSIONS
# CORRELATE_THREADS sessions at a time, one thread each.
set runs {}
foreach corner $corners {
    lappend runs $corner flow $flow_spef $corner signoff [dict get $::env(CORRELATE_SIGNOFF_SPEF) $corner]
}
set threads [expr {[info exists ::env(CORRELATE_THREADS)] ? $::env(CORRELATE_THREADS) : 4}]
set results {}
while {[llength $runs]} {
    set running {}
    foreach {corner source spef} [lrange $runs 0 [expr {3 * $threads - 1}]] {
        set ::env(CORRELATE_STEP) time
        set ::env(CORRELATE_CORNER) $corner
        set ::env(CORRELATE_SPEF) $spef
        set command [list [info nameofexecutable] -no_init -threads 1 -exit $this_script 2>@1]
        lappend running $corner $source [open |$command r] $folder/${corner}_$source.log
    }
    set runs [lrange $runs [expr {3 * $threads}] end]
    unset ::env(CORRELATE_STEP)
    foreach {corner source channel log} $running {
        set text [read $channel]
        set file [open $log w]
        puts -nonewline $file $text
        close $file
        if {[catch {close $channel} message]} {
            error "timing of $corner with the $source SPEF failed, see $log: $message"
        }
        if {![regexp -line "^FIGURES $corner (\\S+) (\\S+) (\\S+) (\\S+)\$" $text -> setup hold setup_tns hold_tns]} {
            error "no figures in $log"
        }
        dict set results $corner $source [list $setup $hold $setup_tns $hold_tns]
    }
}

# SIGN-OFF'S OWN FIGURES
# From its report, in ns, where one is given.
set signoff_report {}
if {[info exists ::env(CORRELATE_SIGNOFF_REPORT)] && $::env(CORRELATE_SIGNOFF_REPORT) ne ""} {
    set file [open $::env(CORRELATE_SIGNOFF_REPORT)]
    set text [read $file]
    close $file
    foreach corner $corners {
        foreach check {setup hold} {
            if {![regexp "\"${check}_slack_func_${corner}_ns\"\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
                error "no ${check}_slack_func_${corner}_ns in $::env(CORRELATE_SIGNOFF_REPORT)"
            }
            dict set signoff_report $corner $check [expr {$value * 1000.0}]
        }
    }
}

# TABLE
puts "flow extraction: $extraction"
puts "worst slack in ps, constraints [file tail $::env(CORRELATE_SDC)]"
set heading [format "%-6s %-6s %12s %12s %9s" corner check flow sign-off_SPEF diff]
if {[dict size $signoff_report]} {
    append heading [format " %12s %9s" sign-off diff]
}
puts $heading
set failed 0
foreach corner $corners {
    foreach check {setup hold} index {0 1} {
        set flow [lindex [dict get $results $corner flow] $index]
        set reference [lindex [dict get $results $corner signoff] $index]
        set difference [expr {$flow - $reference}]
        set line [format "%-6s %-6s %12.2f %12.2f %+9.2f" $corner $check $flow $reference $difference]
        if {abs($difference) > $limit} {
            set failed 1
        }
        if {[dict size $signoff_report]} {
            set own [dict get $signoff_report $corner $check]
            set apart [expr {$flow - $own}]
            append line [format " %12.2f %+9.2f" $own $apart]
            if {abs($apart) > $limit} {
                set failed 1
            }
        }
        puts $line
    }
}
foreach corner $corners {
    lassign [dict get $results $corner flow] - - setup_tns hold_tns
    lassign [dict get $results $corner signoff] - - reference_setup_tns reference_hold_tns
    puts [format "%-6s tns    setup %.2f against %.2f, hold %.2f against %.2f" $corner $setup_tns \
        $reference_setup_tns $hold_tns $reference_hold_tns]
}
if {$failed} {
    puts "correlation: FAIL, the flow's worst slack is more than $limit ps from sign-off's"
    exit 1
}
puts "correlation: PASS, the flow's worst slack is within $limit ps of sign-off's"
