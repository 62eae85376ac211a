set corner $::env(ARRIVAL_CORNER)

foreach lib $::env(ARRIVAL_LIBS) {
    read_liberty $lib
}
read_db $::env(ARRIVAL_DB)
foreach script $::env(ARRIVAL_RC_TCL) {
    source $script
}

# PARASITICS
# The router's extraction, or sign-off's where ARRIVAL_EXTRACT_TCL gives it.
if {[info exists ::env(ARRIVAL_EXTRACT_TCL)]} {
    source $::env(ARRIVAL_EXTRACT_TCL)
    signoff_parasitics $::env(ARRIVAL_SPEF)
} else {
    define_process_corner -ext_model_index 0 $::env(ARRIVAL_RULES)
    extract_parasitics -ext_model_file $::env(ARRIVAL_RULES)
    write_spef $::env(ARRIVAL_SPEF)
    read_spef $::env(ARRIVAL_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
# Port loads set after the SPEF count only once it is read again.
read_spef $::env(ARRIVAL_SPEF)

# ARRIVALS IN PS
proc ps {time} {
    return [expr {[sta::time_ui_sta $time] * 1e12}]
}

# The clock-arrival procedures that the constraints source differ by timer: one gives each register's arrival
# in the session's unit by corner, the other in seconds.
proc register_arrivals {clock} {
    set arrivals {}
    if {[info procs ::clock_arrival::sinks] ne ""} {
        dict for {pin time} [lindex [::clock_arrival::sinks $clock] 1] {
            dict set arrivals $pin [ps $time]
        }
        return $arrivals
    }
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
        dict set arrivals $pin [expr {[lindex $corners 1] * 1e12}]
    }
    return $arrivals
}

# PORT REGISTERS
# Registers that a path from an input ends at or a path to an output starts from. They are reported beside
# the mean, not judged.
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

# MEAN ARRIVAL
# The port budgets count from mean_clock_arrival, the mean over every rising-edge register of the clock, macros
# and clock gates aside.
set measured {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [ps [mean_clock_arrival $name]]
    set sinks [register_arrivals $name]
    set count 0
    set sum 0.0
    set farthest 0.0
    dict for {pin time} $sinks {
        if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
            continue
        }
        incr count
        set sum [expr {$sum + $time}]
        set farthest [expr {max($farthest, abs($time - $mean))}]
    }
    if {!$count} {
        error "$name reaches no port register"
    }
    puts [format "arrival %s %s: mean %.1f ps over %d registers; %d port registers, their mean %.1f ps, farthest %.1f ps from the clock's mean" \
        $name $corner $mean [dict size $sinks] $count [expr {$sum / $count}] $farthest]
    dict set measured $name $mean
}

# FIGURES
if {[info exists ::env(ARRIVAL_FIGURES)]} {
    set stream [open $::env(ARRIVAL_FIGURES) w]
    dict for {name mean} $measured {
        puts $stream [format "%s %s %.1f" $name $corner $mean]
    }
    close $stream
}

# REFERENCE
# Every clock of this corner needs its reference figure, and every figure names a clock and one of the corners
# that the check runs.
if {![info exists ::env(ARRIVAL_REFERENCE)]} {
    exit 0
}
set tolerance $::env(ARRIVAL_TOLERANCE_PS)
set stream [open $::env(ARRIVAL_REFERENCE)]
set lines [split [read $stream] \n]
close $stream
set failed 0
set reference {}
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp {^(\S+) (\S+) (-?[0-9]+(?:\.[0-9]+)?)$} $line -> name at figure]} {
        puts "arrival: $::env(ARRIVAL_REFERENCE) line $number is not 'clock corner ps': $line"
        exit 2
    }
    if {$at ni $::env(ARRIVAL_CORNERS)} {
        puts "arrival: $::env(ARRIVAL_REFERENCE) line $number names corner $at, which the check does not run"
        exit 2
    }
    if {$at ne $corner} {
        continue
    }
    if {[dict exists $reference $name]} {
        puts "arrival: $::env(ARRIVAL_REFERENCE) gives $name at $corner twice"
        exit 2
    }
    dict set reference $name $figure
}
dict for {name mean} $measured {
    if {![dict exists $reference $name]} {
        puts "arrival: FAIL $name $corner has no reference figure"
        set failed 1
        continue
    }
    set expected [dict get $reference $name]
    set off [expr {round(($mean - $expected) * 10) / 10.0}]
    set verdict [expr {abs($off) > $tolerance ? "FAIL" : "pass"}]
    puts [format "arrival: %s %s %s mean %.1f ps, reference %.1f ps, off %+.1f ps (at most %g)" \
        $verdict $name $corner $mean $expected $off $tolerance]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
}
dict for {name figure} $reference {
    if {![dict exists $measured $name]} {
        puts "arrival: FAIL $name $corner has a reference figure but no such clock"
        set failed 1
    }
}
exit $failed
