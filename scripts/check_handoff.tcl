if {[llength $argv] < 2} {
    error "usage: tclsh check_handoff.tcl DEF VIEW.."
}
set views [lassign $argv def_file]
set failures 0
proc check {ok text {detail ""}} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        if {$detail ne ""} {
            puts $detail
        }
        incr failures
    }
}

# PORTS OF THE ROUTED BLOCK
# Each DEF pin statement runs to its semicolon. Supplies count among the LEF's pins, not among Liberty's.
set ports {}
set signal_ports {}
set declared -1
set in_pins 0
set statement ""
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    if {!$in_pins} {
        set in_pins [regexp {^PINS\s+(\d+)} $line -> declared]
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    append statement " " $line
    if {![regexp {;\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*-\s+(\S+)} $statement -> name]} {
        lappend ports $name
        if {![regexp {\+\s*USE\s+(POWER|GROUND)} $statement]} {
            lappend signal_ports $name
        }
    }
    set statement ""
}
close $channel
check [expr {$declared > 0 && $declared == [llength $ports]}] \
    "[file tail $def_file]: [llength $ports] ports, [llength $signal_ports] of them signals (PINS $declared)"

# VIEWS
proc missing {wanted found} {
    set have [dict create]
    foreach name $found {
        dict set have $name 1
    }
    lmap name $wanted {
        if {[dict exists $have $name]} {
            continue
        }
        set name
    }
}

foreach view $views {
    set size [expr {[file isfile $view] ? [file size $view] : -1}]
    check [expr {$size > 0}] [format "%-28s %s" [file tail $view] [expr {$size < 0 ? "missing" : "$size bytes"}]]
    if {$size <= 0} {
        continue
    }
    switch -- [file extension $view] {
        .lef {
            set channel [open $view]
            set pins [regexp -all -line -inline {^\s*PIN\s+(\S+)} [read $channel]]
            close $channel
            set names [lmap {whole name} $pins { set name }]
            set absent [missing $ports $names]
            check [expr {[llength $names] == [llength $ports] && ![llength $absent]}] \
                "[file tail $view]: [llength $names] pins against [llength $ports] DEF ports" \
                "      not in the LEF: [lrange $absent 0 9]"
        }
        .lib {
            set channel [open $view]
            set pins [regexp -all -inline {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)} [read $channel]]
            close $channel
            set names [lmap {whole name} $pins { set name }]
            set absent [missing $signal_ports $names]
            check [expr {![llength $absent]}] \
                "[file tail $view]: every one of [llength $signal_ports] signal ports has a pin" \
                "      [llength $absent] not in the model, such as [lrange $absent 0 9]"
        }
    }
}

if {$failures} {
    puts "hand-off views: $failures checks failed"
    exit 1
}
puts "hand-off views: all checks pass"
