set label $::env(MEASURE_LABEL)
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set sections $::env(MEASURE_SECTIONS)
set reports $::env(MEASURE_REPORTS)
set spef $::env(MEASURE_SPEF)
set worst_count [expr {[info exists ::env(MEASURE_WORST_PATHS)] ? $::env(MEASURE_WORST_PATHS) : 20}]
set slvt_limit_pct [expr {[info exists ::env(MEASURE_SLVT_LIMIT_PCT)] ? $::env(MEASURE_SLVT_LIMIT_PCT) : 35}]

foreach section $sections {
    if {$section ni {summary setup paths tree ports hold loop vt}} {
        error "unknown section $section"
    }
}
if {![file readable $spef]} {
    error "no SPEF $spef"
}

foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS AND CONSTRAINTS
# Loaded in sign-off's order. The SPEF is read again after the constraints, because port loads set after it
# count only once it is read again.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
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

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# REPORT FILES
# Each section goes to a file of its own, written under a temporary name and renamed when complete, so that a
# session that stops leaves no section that looks whole.
proc open_section {section} {
    global reports label mode corner channel
    file mkdir $reports
    set name [file join $reports ${label}_${mode}_${corner}_${section}.rpt]
    set channel [open $name.part w]
    return $name
}

proc close_section {name} {
    global channel
    puts $channel "end of report"
    close $channel
    file rename -force $name.part $name
    puts "measure: wrote $name"
}

proc out {text} {
    global channel
    puts $channel $text
}

# NAMES AND PLACES
# The unit is the hierarchy of module instances above a register (names starting u_), with generate
# indices starred; ports form a unit of their own.
proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set levels [lrange [split [get_full_name [$pin instance]] .] 0 end-1]
    while {[llength $levels] && ![string match u_* [lindex $levels end]]} {
        set levels [lrange $levels 0 end-1]
    }
    if {![llength $levels]} {
        return top
    }
    regsub -all {\[\d+\]} [join $levels .] {[*]} unit
    return $unit
}

# A register group is the register's name without bit indices and the synthesis suffix; a macro pin keeps the
# macro and the pin's bus; a port keeps its bus.
proc group_of {pin} {
    if {[$pin is_top_level_port]} {
        set name [get_full_name $pin]
    } else {
        set name [get_full_name [$pin instance]]
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            set name [get_full_name $pin]
        }
    }
    regsub {\$[^/]*} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}

proc box_center {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc instance_center {inst} {
    return [box_center [[sta::sta_to_db_inst $inst] getBBox]]
}

proc center {pin} {
    global block
    if {[$pin is_top_level_port]} {
        return [box_center [[$block findBTerm [get_full_name $pin]] getBBox]]
    }
    return [instance_center [$pin instance]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set register_names {}
foreach inst [all_registers] {
    lappend register_names [get_full_name $inst] $inst
}

proc registers_matching {pattern} {
    global register_names
    set found {}
    foreach {name inst} $register_names {
        if {[regexp $pattern $name]} {
            lappend found $inst
        }
    }
    return $found
}

# PATH PROFILE
# Where the time of one path goes: a step between two pins of one instance is a cell, any other step is a
# net, and the route is the sum of the Manhattan steps between the cells that a net joins. The launch is
# the start register's clock arrival and clock to output, or the input delay of a port.
proc profile {path_end} {
    set points [get_property $path_end points]
    set first [get_property [lindex $points 0] pin]
    set last [get_property [lindex $points end] pin]
    set cell 0.0
    set net 0.0
    set route 0.0
    set cells {}
    set start_time [get_property [lindex $points 0] arrival]
    set previous $first
    set previous_time $start_time
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        set step [expr {$time - $previous_time}]
        if {![$pin is_top_level_port] && ![$previous is_top_level_port] && [$pin instance] eq [$previous instance]} {
            set cell [expr {$cell + $step}]
            lappend cells [$pin instance]
        } else {
            set net [expr {$net + $step}]
            set route [expr {$route + [manhattan [center $previous] [center $pin]]}]
        }
        set previous $pin
        set previous_time $time
    }
    set launch_clock ""
    set clock_to_output ""
    if {![$first is_top_level_port]} {
        set trace [[$path_end path] pins]
        set at [lsearch -exact $trace $first]
        if {$at >= 0 && $at + 1 < [llength $trace]} {
            set clock_pin [lindex $trace $at+1]
            set launch_clock [get_property $clock_pin arrival_max_rise]
            set clock_to_output [expr {$start_time - $launch_clock}]
        }
    }
    return [dict create slack [get_property $path_end slack] start $first end $last \
        start_name [get_full_name $first] end_name [get_full_name $last] depth [llength [lsort -unique $cells]] \
        cells [lsort -unique $cells] cell $cell net $net route $route start_time $start_time \
        launch_clock $launch_clock clock_to_output $clock_to_output \
        capture_clock [ps [$path_end target_clk_delay]] crpr [ps [$path_end check_crpr]] distance [manhattan [center $first] [center $last]]]
}

proc number {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.1f $value]
}

# ENDPOINTS
# The worst path of every endpoint with negative slack, across the path groups.
proc failing_ends {side} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
            -slack_max 0] {
        set slack [get_property $path_end slack]
        if {$slack >= 0} {
            continue
        }
        set end [get_full_name [get_property $path_end endpoint]]
        if {![dict exists $worst $end] || $slack < [get_property [dict get $worst $end] slack]} {
            dict set worst $end $path_end
        }
    }
    set ends [dict values $worst]
    set counted [sta::endpoint_violation_count $side]
    if {[llength $ends] != $counted} {
        error "[llength $ends] failing endpoints listed against $counted counted by the timer ($side)"
    }
    return [lsort -command by_slack $ends]
}

proc worst_path {from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
    return [lindex $paths 0]
}

proc worst_self_path {registers} {
    set worst ""
    foreach inst $registers {
        set path_end [worst_path $inst $inst]
        if {$path_end ne "" && ($worst eq "" || [get_property $path_end slack] < [get_property $worst slack])} {
            set worst $path_end
        }
    }
    return $worst
}

proc by_slack {a b} {
    return [expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}]
}

# $key is a command prefix that names the group of one path.
proc grouped {ends key title} {
    set counts {}
    foreach path_end $ends {
        set name [{*}$key $path_end]
        set slack [get_property $path_end slack]
        if {![dict exists $counts $name]} {
            dict set counts $name [list 0 $slack 0.0]
        }
        lassign [dict get $counts $name] count worst total
        dict set counts $name [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    }
    set rows {}
    dict for {name figures} $counts {
        lappend rows [list $name {*}$figures]
    }
    out ""
    out $title
    out [format "%7s %10s %12s  %s" count worst_ps tns_ps group]
    foreach row [lsort -real -index 2 $rows] {
        lassign $row name count worst total
        out [format "%7d %10.1f %12.1f  %s" $count $worst $total $name]
    }
}

proc end_unit {path_end} {
    return [unit_of [get_property $path_end endpoint]]
}

proc start_unit {path_end} {
    return [unit_of [get_property $path_end startpoint]]
}

proc unit_pair {path_end} {
    return "[start_unit $path_end] -> [end_unit $path_end]"
}

proc end_group {path_end} {
    return [group_of [get_property $path_end endpoint]]
}

proc group_pair {path_end} {
    return "[group_of [get_property $path_end startpoint]] -> [end_group $path_end]"
}

proc clock_periods {} {
    set words {}
    foreach clock [all_clocks] {
        lappend words "[get_name $clock] [format %.1f [ps [$clock period]]] ps"
    }
    return [join $words ", "]
}

proc check_summary {side} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set count [sta::endpoint_violation_count $side]
    return [list [ps $worst] [ps $total] $count]
}

# Loaded nets without parasitics mean that the SPEF does not belong to this layout. Drivers of nets without
# loads (unused outputs, unread inputs) have none and are only counted.
proc unannotated_loaded {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text -> listed names \
            partial]} {
        error "cannot read report_parasitic_annotation"
    }
    if {$partial} {
        error "$partial drivers are partly annotated"
    }
    set loaded {}
    set idle 0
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
            incr idle
        }
    }
    if {$idle + [llength $loaded] != $listed} {
        error "report_parasitic_annotation lists $listed drivers, of which [expr {$idle + [llength $loaded]}] were read"
    }
    return [list $listed $loaded]
}

# SUMMARY
set periods [clock_periods]
lassign [check_summary max] setup_worst setup_total setup_count
lassign [check_summary min] hold_worst hold_total hold_count
lassign [unannotated_loaded] unannotated loaded_unannotated
if {[llength $loaded_unannotated]} {
    error "[llength $loaded_unannotated] loaded nets have no parasitics, such as [lindex $loaded_unannotated 0]"
}

if {"summary" in $sections} {
    set name [open_section summary]
    out "mode $mode  corner $corner  constraints [file tail $::env(MEASURE_SDC)]  parasitics [file tail $spef]"
    out "clocks: $periods"
    out "database: $::env(MEASURE_DB)"
    out [format "setup  worst %8.1f ps  tns %10.1f ps  failing endpoints %d" $setup_worst $setup_total $setup_count]
    out [format "hold   worst %8.1f ps  tns %10.1f ps  failing endpoints %d" $hold_worst $hold_total $hold_count]
    out "parasitics: every loaded net annotated; $unannotated drivers without loads have none"
    if {[info exists ::env(MEASURE_SIGNOFF_REPORT)] && $::env(MEASURE_SIGNOFF_REPORT) ne ""} {
        set channel_in [open $::env(MEASURE_SIGNOFF_REPORT)]
        set text [read $channel_in]
        close $channel_in
        foreach {check worst} [list setup $setup_worst hold $hold_worst] {
            set key ${check}_slack_${mode}_${corner}_ns
            if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $text -> reference]} {
                error "no figure $key in $::env(MEASURE_SIGNOFF_REPORT)"
            }
            set reference [expr {$reference * 1000.0}]
            out [format "sign-off %-5s %s %8.2f ps  this session %8.2f ps  difference %+6.2f ps" \
                $check $key $reference $worst [expr {$worst - $reference}]]
        }
    }
    close_section $name
}

# SETUP BY UNIT AND REGISTER GROUP
if {[lsearch -regexp $sections {^(setup|paths|vt)$}] >= 0} {
    set setup_ends [failing_ends max]
}

if {"setup" in $sections} {
    set name [open_section setup]
    out "setup at $corner in $mode, clocks: $periods"
    out [format "wns %.1f ps  tns %.1f ps  failing endpoints %d" $setup_worst $setup_total $setup_count]
    grouped $setup_ends end_unit "FAILING ENDPOINTS BY END UNIT"
    grouped $setup_ends start_unit "FAILING ENDPOINTS BY START UNIT"
    grouped $setup_ends unit_pair "FAILING ENDPOINTS BY START UNIT AND END UNIT"
    grouped $setup_ends end_group "FAILING ENDPOINTS BY END REGISTER GROUP"
    grouped $setup_ends group_pair "FAILING ENDPOINTS BY START AND END REGISTER GROUP"
    close_section $name
}

# WORST PATHS
if {"paths" in $sections} {
    set worst_ends [find_timing_paths -path_delay max -group_path_count $worst_count -endpoint_path_count 1 \
        -sort_by_slack]
    set distinct {}
    foreach path_end $worst_ends {
        set end [get_full_name [get_property $path_end endpoint]]
        if {![dict exists $distinct $end]} {
            dict set distinct $end $path_end
        }
    }
    set worst_ends [lrange [lsort -command by_slack [dict values $distinct]] 0 $worst_count-1]
    set name [open_section paths]
    out "worst $worst_count paths with distinct endpoints, setup at $corner in $mode, clocks: $periods"
    out "cell and net delays run from the start register's output (or the port) to the end; depth counts the cells"
    out "between; launch and capture are the late and early clock arrivals at the two registers, with the common"
    out "path's pessimism given back as crpr; clk_q is the start register's clock to output; distance is Manhattan"
    out "between start and end, route the sum of the Manhattan steps along the path"
    out [format "%3s %8s %5s %8s %8s %8s %7s %8s %6s %8s %8s  %s" rank slack_ps depth cell_ps net_ps launch_ps clk_q_ps \
        capture_ps crpr_ps dist_um route_um "start -> end"]
    set rank 0
    foreach path_end $worst_ends {
        set figures [profile $path_end]
        dict with figures {
            out [format "%3d %8.1f %5d %8.1f %8.1f %8s %7s %8.1f %6.1f %8.1f %8.1f  %s -> %s" [incr rank] $slack \
                $depth $cell $net [number $launch_clock] [number $clock_to_output] $capture_clock $crpr $distance \
                $route $start_name $end_name]
        }
    }
    out ""
    out "PATHS IN FULL"
    close $channel
    foreach path_end $worst_ends {
        report_checks -path_delay max -to [get_property $path_end endpoint] -format full_clock_expanded \
            -fields {cap slew fanout} -digits 1 >> $name.part
    }
    set channel [open $name.part a]
    close_section $name
}

# ARBITER TREE
# The leaves of port p's tree are the request registers of its 64 VOQ entries (weight, eligible and
# last-unit flag); the root is the grant register. The tree's own state (grant, grant valid, round-robin and
# winner class) is where the leaves' paths end.
if {"tree" in $sections} {
    set name [open_section tree]
    set table [open [file join $reports ${label}_${mode}_${corner}_tree_leaves.tsv] w]
    puts $table [join {port leaf x_um y_um to_grant_um to_grant_group_um slack_ps depth cell_ps net_ps route_um end} \t]
    out "leaves of the arbiter tree against the grant register, setup at $corner in $mode, clocks: $periods"
    foreach port {0 1} {
        set grant [registers_matching "^u_port${port}\\.u_arbiter\\.grant\\\[\\d+\\\]"]
        set state [registers_matching \
            "^u_port${port}\\.u_arbiter\\.(grant|grant_valid|round_robin|win_level|win_count|back_to_back)(\\\[|\\$)"]
        if {[llength $grant] != 64} {
            error "port $port: [llength $grant] grant registers found, 64 expected"
        }
        set grant_places {}
        set grant_at {}
        foreach inst $grant {
            regexp {grant\[(\d+)\]} [get_full_name $inst] -> bit
            dict set grant_at $bit [instance_center $inst]
            lappend grant_places [instance_center $inst]
        }
        set root [centroid $grant_places]
        set rows {}
        set leaf_places {}
        for {set leaf 0} {$leaf < 64} {incr leaf} {
            set requests [registers_matching \
                "^u_port${port}\\.u_table\\.gen_entry\\\[$leaf\\\]\\.u_entry\\.(weight\\\[|eligible\\$|last_unit\\$)"]
            if {[llength $requests] < 3} {
                error "port $port leaf $leaf: [llength $requests] request registers found"
            }
            set place [centroid [lmap inst $requests { instance_center $inst }]]
            lappend leaf_places $place
            set to_grant [manhattan $place [dict get $grant_at $leaf]]
            set to_group [manhattan $place $root]
            set path_end [worst_path $requests $state]
            if {$path_end eq ""} {
                error "port $port leaf $leaf: no path to the arbiter's registers"
            }
            set figures [profile $path_end]
            lappend rows [list $leaf $place $to_grant $to_group $figures]
            puts $table [join [list $port $leaf [format %.2f [lindex $place 0]] [format %.2f [lindex $place 1]] \
                [format %.2f $to_grant] [format %.2f $to_group] [format %.1f [dict get $figures slack]] \
                [dict get $figures depth] [format %.1f [dict get $figures cell]] [format %.1f [dict get $figures net]] \
                [format %.2f [dict get $figures route]] [dict get $figures end_name]] \t]
        }
        set xs [lmap place $leaf_places { lindex $place 0 }]
        set ys [lmap place $leaf_places { lindex $place 1 }]
        set grant_xs [lmap place $grant_places { lindex $place 0 }]
        set grant_ys [lmap place $grant_places { lindex $place 1 }]
        set distances [lmap row $rows { lindex $row 3 }]
        set far [lindex [lsort -real -decreasing -index 3 $rows] 0]
        out ""
        out "PORT $port"
        out [format "leaves span x %.1f to %.1f um, y %.1f to %.1f um" [tcl::mathfunc::min {*}$xs] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
        out [format "grant register spans x %.1f to %.1f um, y %.1f to %.1f um, centre (%.1f, %.1f)" \
            [tcl::mathfunc::min {*}$grant_xs] [tcl::mathfunc::max {*}$grant_xs] [tcl::mathfunc::min {*}$grant_ys] \
            [tcl::mathfunc::max {*}$grant_ys] {*}$root]
        out [format "leaf to grant register centre: min %.1f  mean %.1f  max %.1f um (leaf %d)" \
            [tcl::mathfunc::min {*}$distances] [expr {[tcl::mathop::+ {*}$distances] / 64.0}] \
            [tcl::mathfunc::max {*}$distances] [lindex $far 0]]
        set to_own [lmap row $rows { lindex $row 2 }]
        out [format "leaf j to grant\[j\]: min %.1f  mean %.1f  max %.1f um" [tcl::mathfunc::min {*}$to_own] \
            [expr {[tcl::mathop::+ {*}$to_own] / 64.0}] [tcl::mathfunc::max {*}$to_own]]

        # Far and near halves of the leaves, by distance to the grant register's centre.
        set ordered [lsort -real -index 3 $rows]
        foreach half {near far} part [list [lrange $ordered 0 31] [lrange $ordered 32 end]] {
            set count [llength $part]
            set mean_distance [expr {[tcl::mathop::+ {*}[lmap row $part { lindex $row 3 }]] / $count}]
            set mean_slack [expr {[tcl::mathop::+ {*}[lmap row $part { dict get [lindex $row 4] slack }]] / $count}]
            set mean_net [expr {[tcl::mathop::+ {*}[lmap row $part { dict get [lindex $row 4] net }]] / $count}]
            set mean_cell [expr {[tcl::mathop::+ {*}[lmap row $part { dict get [lindex $row 4] cell }]] / $count}]
            set mean_route [expr {[tcl::mathop::+ {*}[lmap row $part { dict get [lindex $row 4] route }]] / $count}]
            out [format "%-4s 32 leaves, means: distance %.1f um; worst path into the tree's registers: slack %.1f ps,\
 cell %.1f ps, net %.1f ps, route %.1f um" $half $mean_distance $mean_slack $mean_cell $mean_net $mean_route]
        }
        out "worst 8 leaves by slack of their worst path into the tree's registers"
        out [format "%4s %8s %8s %8s %5s %8s %8s %8s  %s" leaf dist_um own_um slack_ps depth cell_ps net_ps route_um end]
        foreach row [lrange [lsort -real -index 1 [lmap row $rows { list $row [dict get [lindex $row 4] slack] }]] 0 7] {
            lassign [lindex $row 0] leaf place to_grant to_group figures
            out [format "%4d %8.1f %8.1f %8.1f %5d %8.1f %8.1f %8.1f  %s" $leaf $to_group $to_grant \
                [dict get $figures slack] [dict get $figures depth] [dict get $figures cell] [dict get $figures net] \
                [dict get $figures route] [dict get $figures end_name]]
        }
    }
    close $table
    close_section $name
}

# PORT BUDGETS
# Input groups are judged on every path from their ports, output groups on every path to them.
if {"ports" in $sections} {
    set port_groups {
        "ingress inputs" input {^ing[01]_(valid|data|dest|len|last)}
        "ingress ready" output {^ing[01]_ready$}
        "egress outputs" output {^egr[01]_}
        "credit returns" input {^crd[01]_return}
        "column codes" input {^col_code}
        "AHB inputs" input {^(hsel|haddr|htrans|hwrite|hsize|hburst|hprot|hmastlock|hwdata|hready)(\[|$)}
        "AHB outputs" output {^(hrdata|hreadyout|hresp)(\[|$)}
        "resets" input {^(rst_core_n|hresetn)$}
    }
    set name [open_section ports]
    out "port groups, setup at $corner in $mode, clocks: $periods"
    out [format "%-15s %6s %9s %8s  %s" group ports worst_ps failing "worst path"]
    foreach {title direction pattern} $port_groups {
        set ports {}
        foreach port [concat [all_inputs] [all_outputs]] {
            if {[get_property $port direction] eq $direction && [regexp $pattern [get_full_name $port]]} {
                lappend ports $port
            }
        }
        if {![llength $ports]} {
            error "port group $title matches no port"
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set paths [find_timing_paths $side $ports -path_delay max -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "port group $title has no timed path"
        }
        set worst [lindex $paths 0]
        set failing 0
        foreach path_end [find_timing_paths $side $ports -path_delay max -group_path_count 10000000 \
                -endpoint_path_count 1 -slack_max 0] {
            if {[get_property $path_end slack] < 0} {
                incr failing
            }
        }
        out [format "%-15s %6d %9.1f %8d  %s -> %s" $title [llength $ports] [get_property $worst slack] $failing \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
    out "failing counts endpoints for inputs and ports for outputs"
    close_section $name
}

# HOLD
if {"hold" in $sections} {
    set hold_ends [failing_ends min]
    set name [open_section hold]
    out "hold at $corner in $mode, clocks: $periods"
    out [format "worst %.1f ps  tns %.1f ps  failing endpoints %d" $hold_worst $hold_total $hold_count]
    grouped $hold_ends end_unit "FAILING ENDPOINTS BY END UNIT"
    grouped $hold_ends group_pair "FAILING ENDPOINTS BY START AND END REGISTER GROUP"
    out ""
    out "WORST 10 HOLD PATHS"
    out [format "%8s  %s" slack_ps "start -> end"]
    set hold_worst_ends [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange [lsort -command by_slack $hold_worst_ends] 0 9] {
        out [format "%8.1f  %s -> %s" [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    close_section $name
}

# ARBITER LOOPS
# The grant register feeds every leaf through the last-unit mask, and the tree feeds it back; the round-robin
# and winner-class registers feed the leaves' round-robin mask and are loaded from the tree. The worst path
# from a group back to itself is its loop's figure. A path from a register to itself has no skew to borrow, so
# the worst of those is given too. The class masks take the round-robin register one edge later, which makes
# a loop of two registers.
if {"loop" in $sections} {
    set name [open_section loop]
    out "loops of the arbiter's registers, setup at $corner in $mode, clocks: $periods"
    out [format "%4s %-30s %8s %5s %8s %8s %8s %8s %6s %8s  %s" port loop slack_ps depth cell_ps net_ps launch_ps \
        capture_ps crpr_ps dist_um "start -> end"]
    set grant_groups {}
    foreach port {0 1} {
        set prefix "^u_port${port}\\.u_arbiter\\."
        set grant [registers_matching "${prefix}grant\\\[\\d+\\\]"]
        set round_robin [registers_matching "${prefix}round_robin\\\[\\d+\\\]"]
        set winner [registers_matching "${prefix}(win_level|win_count)\\\[\\d+\\\]"]
        set masks [registers_matching "${prefix}gen_class\\\[\\d+\\\]\\.mask\\\[\\d+\\\]"]
        foreach {group count} [list grant 64 round_robin 64 winner 8 masks 64] {
            if {[llength [set $group]] < $count} {
                error "port $port: [llength [set $group]] $group registers found"
            }
        }
        set cases [list \
            "grant -> grant" [worst_path $grant $grant] \
            "grant\[j\] -> grant\[j\]" [worst_self_path $grant] \
            "round_robin -> round_robin" [worst_path $round_robin $round_robin] \
            "round_robin\[j\] -> itself" [worst_self_path $round_robin] \
            "winner class -> winner class" [worst_path $winner $winner] \
            "winner class bit -> itself" [worst_self_path $winner] \
            "class masks -> round_robin" [worst_path $masks $round_robin] \
            "round_robin -> class masks" [worst_path $round_robin $masks]]
        foreach {title path_end} $cases {
            if {$path_end eq ""} {
                error "port $port: no path $title"
            }
            set figures [profile $path_end]
            dict with figures {
                out [format "%4d %-30s %8.1f %5d %8.1f %8.1f %8s %8.1f %6.1f %8.1f  %s -> %s" $port $title $slack \
                    $depth $cell $net [number $launch_clock] $capture_clock $crpr $distance $start_name $end_name]
            }
        }
        lappend grant_groups $grant
    }
    out ""
    out "GRANT TO GRANT IN FULL"
    close $channel
    foreach grant $grant_groups {
        report_checks -path_delay max -from $grant -to $grant -format full_clock_expanded -fields {cap slew fanout} \
            -digits 1 >> $name.part
    }
    set channel [open $name.part a]
    close_section $name
}

# THRESHOLD VOLTAGE
# Counted as the project's Vt check counts: standard cells only, without fill, decap and tap cells.
if {"vt" in $sections} {
    set counts [dict create L 0 R 0 SL 0]
    set vt_of {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL|TAP)} $master]} {
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
            error "cell [$inst getName] of $master has no Vt flavour"
        }
        dict incr counts $flavour
        dict set vt_of [string map {\\ {}} [$inst getName]] $flavour
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set allowed [expr {int(floor($total * $slvt_limit_pct / 100.0))}]
    set name [open_section vt]
    out "standard cells by Vt in $::env(MEASURE_DB)"
    foreach flavour {SL L R} {
        out [format "%-3s %7d cells %5.1f%%" $flavour [dict get $counts $flavour] \
            [expr {100.0 * [dict get $counts $flavour] / $total}]]
    }
    out [format "all %7d cells" $total]
    out [format "SLVT at %.0f%%: %d cells allowed, %d used, headroom %d cells" $slvt_limit_pct $allowed \
        [dict get $counts SL] [expr {$allowed - [dict get $counts SL]}]]

    # Cells on the worst path of every failing endpoint, each counted once.
    set on_paths [dict create L 0 R 0 SL 0]
    set seen {}
    foreach path_end $setup_ends {
        foreach inst [dict get [profile $path_end] cells] {
            set cell_name [get_full_name $inst]
            if {[dict exists $seen $cell_name]} {
                continue
            }
            if {![dict exists $vt_of $cell_name]} {
                error "cell $cell_name of a failing path is not among the standard cells"
            }
            dict set seen $cell_name 1
            dict incr on_paths [dict get $vt_of $cell_name]
        }
    }
    out [format "cells on the worst paths of the %d failing setup endpoints: SL %d, L %d, R %d" [llength $setup_ends] \
        [dict get $on_paths SL] [dict get $on_paths L] [dict get $on_paths R]]
    close_section $name
}

puts "measure: $label $mode $corner done"
