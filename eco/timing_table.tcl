# usage: tclsh timing_table.tcl TITLE REPORT..
if {$argc < 2} {
    puts stderr "usage: tclsh timing_table.tcl TITLE REPORT.."
    exit 2
}
set reports [lassign $argv title]

set rows {}
set order {}
set paths {}
set barred {}
foreach path $reports {
    set stream [open $path]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {![llength $lines]} {
        error "timing_table: $path is empty"
    }
    foreach line $lines {
        set key [lrange $line 0 2]
        if {$key ni $order} {
            lappend order $key
        }
        switch -regexp -matchvar match -- $line {
            {^\S+ +\S+ +\S+ +(setup|hold) +worst +(\S+) ps +tns +(\S+) ps +failing endpoints (\d+)} {
                lassign $match -> check worst tns failing
                dict set rows $key $check [list $worst $tns $failing]
            }
            {^\S+ +\S+ +\S+ +limits +slew (\d+) +capacitance (\d+) +fanout (\d+)} {
                dict set rows $key limits [lrange $match 1 3]
            }
            {^\S+ +\S+ +\S+ +clock +(\S+) +mean +(\S+) ps +port registers +(\d+) +spread +(\S+) ps} {
                dict set rows $key clock [lindex $match 1] [lindex $match 4]
            }
            {^\S+ +\S+ +\S+ +barred } {
                if {![llength $barred] || [lrange [lindex $barred 0] 0 2] eq $key} {
                    lappend barred $line
                }
            }
            default {
                lappend paths $line
            }
        }
    }
}

puts $title
puts ""
puts [format "%-8s %-5s %-6s %9s %9s %5s %9s %9s %5s %5s %5s %6s %9s %9s" kit mode corner \
    "setup ps" "tns ps" fails "hold ps" "tns ps" fails slew cap fanout "clk_core" "hclk"]
foreach key $order {
    if {![dict exists $rows $key setup]} {
        error "timing_table: no setup figures for $key"
    }
    lassign [dict get $rows $key setup] setup setup_tns setup_fails
    lassign [dict get $rows $key hold] hold hold_tns hold_fails
    lassign [dict get $rows $key limits] slew cap fanout
    set spreads {}
    foreach clock {clk_core hclk} {
        lappend spreads [expr {[dict exists $rows $key clock $clock] ? [dict get $rows $key clock $clock] : "-"}]
    }
    puts [format "%-8s %-5s %-6s %9s %9s %5s %9s %9s %5s %5s %5s %6s %9s %9s" {*}$key \
        $setup $setup_tns $setup_fails $hold $hold_tns $hold_fails $slew $cap $fanout {*}$spreads]
}
puts ""
puts "Port registers' clock arrival spread from the clock's mean, in ps, in the last two columns (functional mode)."
puts ""
puts "Worst paths (slack, endpoint <- startpoint)"
foreach line $paths {
    puts $line
}
puts ""
puts "Barred instances"
foreach line $barred {
    puts $line
}
