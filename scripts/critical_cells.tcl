set spef $::env(CRITICAL_SPEF)
set sdc $::env(CRITICAL_SDC)
set clock_name [expr {[info exists ::env(CRITICAL_CLOCK)] ? $::env(CRITICAL_CLOCK) : "clk_core"}]
set endpoint_count [expr {[info exists ::env(CRITICAL_ENDPOINTS)] ? $::env(CRITICAL_ENDPOINTS) : 300}]
set bands [lsort -real [expr {[info exists ::env(CRITICAL_BANDS_PS)] ? $::env(CRITICAL_BANDS_PS) : {20 50 100}}]]
set cells_file $::env(CRITICAL_CELLS)
set summary_file $::env(CRITICAL_SUMMARY)
file delete $cells_file $summary_file

foreach path [list $::env(CRITICAL_DB) $spef $sdc {*}$::env(CRITICAL_LIBS)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# DESIGN, PARASITICS AND CONSTRAINTS
# Loaded in sign-off's order. The SPEF is read again after the constraints, because the port loads that they
# set count only once it is read again.
foreach lib $::env(CRITICAL_LIBS) {
    read_liberty $lib
}
read_db $::env(CRITICAL_DB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef
set_cmd_units -time ps -distance um

# ANNOTATION
# A loaded net without parasitics means that the SPEF is of another layout. Drivers of nets without loads
# (unused outputs, unread inputs) have none in any SPEF, so they are only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text -> listed names \
        partial]} {
    error "cannot read report_parasitic_annotation"
}
if {$partial} {
    error "$partial drivers are partly annotated by [file tail $spef]"
}
set unloaded 0
set loaded {}
foreach line [split $names \n] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "unannotated driver $name is not in the design"
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
        if {$net eq "NULL"} {
            continue
        }
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] in {input inout}} {
                incr loads
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] in {output inout}} {
                incr loads
            }
        }
    }
    if {$loads} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
if {$unloaded + [llength $loaded] != $listed} {
    error "report_parasitic_annotation lists $listed drivers, of which [expr {$unloaded + [llength $loaded]}] were read"
}
if {[llength $loaded]} {
    error "[llength $loaded] loaded nets have no parasitics in [file tail $spef], such as [lindex $loaded 0]"
}

# WORST PATH TO EACH ENDPOINT
# Every path group that ends on the clock (its own, path delay, gated clock, asynchronous) gives its worst
# paths, and an endpoint found in more than one keeps its worst.
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    error "no clock $clock_name in [file tail $sdc]"
}

proc worst_by_endpoint {path_ends} {
    set worst {}
    foreach path_end $path_ends {
        set end [get_full_name [get_property $path_end endpoint]]
        if {![dict exists $worst $end] || [get_property $path_end slack] < [get_property [dict get $worst $end] slack]} {
            dict set worst $end $path_end
        }
    }
    return [lsort -real -index 0 [lmap path_end [dict values $worst] {list [get_property $path_end slack] $path_end}]]
}

set worst_ends [lrange [worst_by_endpoint [find_timing_paths -path_delay max -to $clock \
    -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]] 0 $endpoint_count-1]
if {![llength $worst_ends]} {
    error "no setup path ends on $clock_name"
}
set worst_slack [lindex $worst_ends 0 0]

# Endpoints of the clock within the widest band, however many there are.
set widest [lindex $bands end]
set near_ends [worst_by_endpoint [find_timing_paths -path_delay max -to $clock -group_path_count 100000000 \
    -endpoint_path_count 1 -slack_max $widest]]
set band_counts {}
foreach band $bands {
    dict set band_counts $band [llength [lmap entry $near_ends {
        if {[lindex $entry 0] < $band} {set entry} else continue
    }]]
}

# INSTANCES ON THE PATHS
# An instance takes the worst setup slack of its pins on these paths, which may come from a path that is not
# listed. Ports are left out. The start register's clock pin is the first point of a path, so every start
# register counts.
set slack_of {}
set paths_of {}
set master_of {}
foreach entry $worst_ends {
    set path_end [lindex $entry 1]
    set seen {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        set slack [get_property $pin slack_max]
        if {![dict exists $slack_of $name] || $slack < [dict get $slack_of $name]} {
            dict set slack_of $name $slack
        }
        if {![dict exists $seen $name]} {
            dict set seen $name 1
            dict set master_of $name [[$inst getMaster] getName]
            dict incr paths_of $name
        }
    }
}
if {![dict size $slack_of]} {
    error "the worst paths of $clock_name pass through no instance"
}

# CELL LIST
set inputs [list database [file join [pwd] $::env(CRITICAL_DB)] parasitics [file join [pwd] $spef] \
    constraints [file join [pwd] $sdc]]
set channel [open $cells_file.part w]
puts $channel "# paths: setup at SS on $clock_name, worst path to each of the [llength $worst_ends] worst endpoints"
foreach {key path} $inputs {
    puts $channel "# $key: $path"
}
puts $channel [join {instance master slack_ps paths} \t]
set rows [lmap name [dict keys $slack_of] {list $name [dict get $slack_of $name]}]
foreach row [lsort -real -index 1 [lsort -index 0 $rows]] {
    lassign $row name slack
    puts $channel [format "%s\t%s\t%.1f\t%d" $name [dict get $master_of $name] $slack [dict get $paths_of $name]]
}
close $channel
file rename -force $cells_file.part $cells_file

# SUMMARY
set channel [open $summary_file.part w]
foreach {key path} $inputs {
    puts $channel "$key: $path"
}
puts $channel [format "%s setup at SS: worst slack %.1f ps" $clock_name $worst_slack]
foreach band $bands {
    puts $channel [format "%s endpoints with slack under %g ps: %d" $clock_name $band [dict get $band_counts $band]]
}
puts $channel [format "critical cones: %d instances on the worst path to each of %d endpoints (slack %.1f to %.1f ps)" \
    [dict size $slack_of] [llength $worst_ends] $worst_slack [lindex $worst_ends end 0]]
puts $channel "parasitics: every loaded net annotated, $unloaded drivers without loads have none"
close $channel
file rename -force $summary_file.part $summary_file
puts "critical cells: wrote $cells_file and $summary_file"
