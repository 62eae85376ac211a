# Endpoints that each path exception of one mode's constraints covers, on the routed layout at the slow corner.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# EXCEPTIONS AS READ
# Each exception command is recorded with its objects as the constraints give them, then applied.
set ::exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command ::sdc_$command
    proc $command {args} [format {
        lappend ::exceptions [list %1$s $args [dict get [info frame -1] line]]
        uplevel 1 [list ::sdc_%1$s {*}$args]
    } $command]
}
set ::clock_tree_built 1
source $::env(CHECK_SDC)

proc describe {objects} {
    set names [lsort [lmap object $objects { get_full_name $object }]]
    if {[llength $names] > 3} {
        return "[lrange $names 0 1] ... ([llength $names] objects)"
    }
    return $names
}

# ENDPOINTS
set covered {}
set limit 1000000
foreach exception $::exceptions {
    lassign $exception command arguments line
    set search {}
    set label {}
    set hold_only 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -to - -through {
                set objects [lindex $arguments [incr index]]
                lappend search $word $objects
                lappend label "$word [describe $objects]"
            }
            -hold {
                set hold_only 1
            }
            -setup - -ignore_clock_latency {}
            default {
                if {![string is double -strict $word]} {
                    error "line $line: $command: option $word is not handled"
                }
            }
        }
    }
    if {![llength $search]} {
        error "line $line: $command names no -from, -to or -through"
    }
    # A false path for hold alone leaves the setup paths, which show the same endpoints.
    set kind max
    if {$command eq "set_min_delay" || ($command eq "set_multicycle_path" && $hold_only)} {
        set kind min
    }
    set ends [find_timing_paths -path_delay $kind {*}$search -group_path_count $limit -endpoint_path_count 1]
    set pins {}
    foreach end $ends {
        dict set pins [get_full_name [$end pin]] 1
    }
    foreach pin [dict keys $pins] {
        dict set covered $pin 1
    }
    puts [format "exception line %3d  %-22s %6d endpoints  %s" $line \
        "$command[expr {$hold_only ? " -hold" : ""}]" [dict size $pins] [join $label " "]]
}

set timed {}
foreach end [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1] {
    dict set timed [get_full_name [$end pin]] 1
}
puts "exceptions [llength $::exceptions], endpoints under one or more [dict size $covered], timed endpoints [dict size $timed]"
