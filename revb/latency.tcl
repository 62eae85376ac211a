source $::env(REVB_DIR)/clock_latency.tcl

# CLOCK LATENCY ON THE ROUTED LAYOUT
# Extracted as the drop-in check extracts, each corner from its own SPEF. A change of threshold voltage
# keeps every cell's outline and pins, so the wires and their parasitics stay valid. Each round takes the
# one change, of a cell of the delay chain or of a whole level of the trunk, that brings the worse corner
# nearest its target, until both lie within REVB_LATENCY_TOLERANCE_PS. Only the trunk above the first clock
# gate or register is changed.
set spef $::env(RESULTS_DIR)/5_2_latency.spef
if {[info exists ::env(LATENCY_EXTRACT_TCL)]} {
    # Revision D trims on sign-off's extraction, as its final report times.
    source $::env(LATENCY_EXTRACT_TCL)
    signoff_parasitics $spef $::env(NUM_CORES)
} else {
    define_process_corner -ext_model_index 0 $::env(RCX_RULES)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set targets [latency_targets $::env(REVB_ARRIVAL_REFERENCE)]
set tolerance $::env(REVB_LATENCY_TOLERANCE_PS)
set report [open $::env(REPORTS_DIR)/5_route_latency.rpt w]

foreach clock [dict keys $targets] {
    # Only the trunk shifts every register alike: a change below it would move some branches against
    # others, after hold repair.
    set knobs {}
    set levels [clock_levels $clock]
    dict for {level insts} $levels {
        if {$level >= $::trunk_levels} {
            continue
        }
        set chain [lsearch -all -inline -glob [lmap inst $insts { $inst getName }] ${clock}_latency*]
        if {[llength $chain]} {
            foreach inst $insts {
                lappend knobs [list $inst]
            }
        } else {
            lappend knobs $insts
        }
    }
    puts $report [format "%-8s %d trunk levels of %d" $clock $::trunk_levels [dict size $levels]]
    # Trials time every eighth register of clk_core, which has thousands; the kept state is timed in full.
    set stride [expr {[llength [all_registers -clock $clock]] > 1000 ? 8 : 1}]
    set errors [latency_errors $clock $targets {}]
    puts $report [format "%-8s routed   SS %+6.1f ps  FF %+6.1f ps" $clock {*}$errors]
    set rounds 0
    while {[latency_worst $errors] > $tolerance && $rounds < 12} {
        set best {}
        set best_worst [latency_worst $errors]
        foreach knob $knobs {
            set masters [lmap inst $knob { $inst getMaster }]
            set was [vt_of [lindex $knob 0]]
            foreach vt {R L SL} {
                if {$vt eq $was && [llength $knob] == 1} {
                    continue
                }
                set_vt $knob $vt
                set trial [latency_errors $clock $targets {} $stride]
                if {[latency_worst $trial] < $best_worst - 0.5} {
                    set best [list $knob $vt $trial]
                    set best_worst [latency_worst $trial]
                }
            }
            foreach inst $knob master $masters {
                swap_master $inst $master
            }
        }
        if {![llength $best]} {
            break
        }
        lassign $best knob vt
        set_vt $knob $vt
        set errors [latency_errors $clock $targets {}]
        puts $report [format "%-8s %d cells to %-3s SS %+6.1f ps  FF %+6.1f ps" $clock [llength $knob] $vt {*}$errors]
        incr rounds
    }
    set verdict [expr {[latency_worst $errors] <= $tolerance ? "within" : "not within"}]
    puts $report [format "%-8s %s %.0f ps of release 1.0: SS %+6.1f ps  FF %+6.1f ps" $clock $verdict $tolerance {*}$errors]
}
close $report
