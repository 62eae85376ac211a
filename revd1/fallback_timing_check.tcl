# usage: tclsh fallback_timing_check.tcl TIMING_REPORT LEAST_FF_HOLD_PS
if {$argc != 2} {
    puts stderr "usage: tclsh fallback_timing_check.tcl TIMING_REPORT LEAST_FF_HOLD_PS"
    exit 2
}
lassign $argv path least_hold

# Every mode and corner of D1's timing report must be there, with no negative slack, hold at FF of at least
# the revision's goal, and no slew or capacitance violation.
set stream [open $path]
set lines [split [read $stream] \n]
close $stream
set seen {}
set failures {}
foreach line $lines {
    if {[regexp {^(func|shift)\s+(SS|FF)\s+(setup|hold)\s+worst\s+(-?[0-9.]+|-?inf) ps\s+tns\s+(-?[0-9.]+) ps\s+failing endpoints (\d+)$} \
            $line -> mode corner check worst tns failing]} {
        dict set seen "$mode $corner $check" 1
        set least [expr {$check eq "hold" && $corner eq "FF" ? $least_hold : 0}]
        if {$worst < $least || $failing > 0} {
            lappend failures "$mode $corner $check: worst $worst ps, $failing failing endpoints, least $least ps"
        }
    } elseif {[regexp {^(func|shift)\s+(SS|FF)\s+limits\s+slew (\d+)\s+capacitance (\d+)$} $line -> mode corner slew cap]} {
        dict set seen "$mode $corner limits" 1
        if {$slew > 0 || $cap > 0} {
            lappend failures "$mode $corner limits: $slew slew and $cap capacitance violations"
        }
    } elseif {[regexp {^(func|shift)\s+(SS|FF)\s+(setup|hold)\s+worst} $line]} {
        lappend failures "unparsed line: $line"
    }
}
foreach mode {func shift} {
    foreach corner {SS FF} {
        foreach check {setup hold limits} {
            if {![dict exists $seen "$mode $corner $check"]} {
                lappend failures "no $check line for $mode at $corner"
            }
        }
    }
}

foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "pass  setup and hold in both modes at SS and FF, hold at FF at least $least_hold ps, no slew or capacitance violation"
