# D1 TIMING
# One corner in a session, on OpenROAD's extraction as sign-off extracts, in the functional and the shift mode.
foreach lib $::env(REVD1_TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(REVD1_TIMING_DB)
source $::env(REVD1_EXTRACT_TCL)
signoff_parasitics $::env(REVD1_TIMING_SPEF) 4

set report [open $::env(REVD1_TIMING_REPORT) w]
foreach mode {func shift} {
    set ::clock_tree_built 1
    read_sdc $::env(REVD1_SDC_$mode)
    set_propagated_clock [all_clocks]
    read_spef $::env(REVD1_TIMING_SPEF)
    set label [format "%-5s %-2s" $mode $::env(REVD1_TIMING_CORNER)]
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts $report [format "%s %-5s worst %8.1f ps  tns %10.1f ps  failing endpoints %d" $label $check \
            [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
            [sta::endpoint_violation_count $side]]
        foreach path [find_timing_paths -path_delay $side -group_path_count 8 -endpoint_path_count 1 -sort_by_slack] {
            puts $report [format "%s %-5s   %8.1f ps  %s <- %s" $label $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
        }
    }
    puts $report [format "%s limits  slew %d  capacitance %d" $label [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    if {$mode eq "func"} {
        report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -format full_clock_expanded \
            > [file rootname $::env(REVD1_TIMING_REPORT)]_paths.rpt
    }
}
close $report
