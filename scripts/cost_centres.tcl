set db_file $::env(COST_DB)
if {[file extension $db_file] eq ".odb"} {
    read_db $db_file
} else {
    foreach lef $::env(COST_LEFS) {
        read_lef $lef
    }
    read_def $db_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instances that repair and the flow's own scripts insert are known by their names.
set port_buffer_names {^(input|output)[0-9]+$ ^scan_[a-z_]+[0-9]*_port[0-9]*$}
set hold_names {^hold[0-9]+$}
set repair_names {^(rebuffer|split|wire|max_[a-z_]*|load_slew|fanout)[0-9]+$}
set clock_ports $::env(COST_CLOCK_PORTS)

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# MASTERS
# Buffers and inverters are told by their pins (one signal in, one out), so the delay cells count too.
proc master_kind {master} {
    switch [$master getType] {
        BLOCK { return macro }
        CORE_SPACER { return fill }
        CORE_WELLTAP { return tap }
        CORE_TIEHIGH - CORE_TIELOW { return tie }
    }
    set inputs 0
    set outputs 0
    set clocked 0
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type eq "CLOCK"} {
            set clocked 1
        } elseif {$type eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {$type eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {[string match ICG* [$master getName]]} {
        return clock_gate
    }
    if {$clocked} {
        return register
    }
    if {$inputs == 1 && $outputs == 1} {
        return buffer
    }
    if {$inputs >= 1 && $outputs >= 1} {
        return logic
    }
    return unknown
}

foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set kind($master) [master_kind $master]
        set area($master) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set vt($master) [expr {[regexp {_(L|R|SL)$} [$master getName] -> flavour] ? $flavour : "-"}]
    }
}

# INSTANCES
set cells {}
set fill_count 0
set fill_area 0.0
set total_count 0
set total_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$kind($master) eq "fill"} {
        incr fill_count
        set fill_area [expr {$fill_area + $area($master)}]
        continue
    }
    lappend cells $inst
    if {$kind($master) eq "macro"} {
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [plain [$inst getName]]
    }
    incr total_count
    set total_area [expr {$total_area + $area($master)}]
}

proc output_nets {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    return $nets
}

proc loads {net} {
    set pins {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend pins $pin
        }
    }
    return $pins
}

foreach inst $cells {
    foreach net [output_nets $inst] {
        set driver($net) $inst
    }
}

# CLOCK NETWORK
# From each clock port through buffers, inverters and clock gates down to the clock pins. A register's clock
# is gated when a clock gate lies on its way from the port.
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "clock port $port is not in the design"
    }
    lappend queue [list [$bterm getNet] $port free]
}
set clock_loads {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net port gating
    foreach pin [loads $net] {
        set inst [$pin getInst]
        set master [$inst getMaster]
        switch $kind($master) {
            buffer - clock_gate {
                if {[info exists clock_cell($inst)]} {
                    continue
                }
                set next_gating $gating
                if {$kind($master) eq "clock_gate"} {
                    set next_gating gated
                }
                set clock_cell($inst) [list $port $next_gating]
                foreach next [output_nets $inst] {
                    lappend queue [list $next $port $next_gating]
                }
            }
            register {
                set register_clock($inst) [list $port $gating]
            }
            macro {}
            default {
                lappend clock_loads "[plain [$inst getName]]/[[$pin getMTerm] getName]"
            }
        }
    }
}

# CLASSES
set unclassified {}
foreach inst $cells {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set group -
    set clock -
    switch $kind($master) {
        macro - tap - tie {
            set class $kind($master)
        }
        clock_gate {
            set class clock_gate
        }
        register {
            set class [expr {[string match SDF* [$master getName]] ? "scan_flop" : "register"}]
            set clock none
            if {[info exists register_clock($inst)]} {
                set clock [lindex $register_clock($inst) 1]
            }
        }
        buffer - logic {
            set is_buffer [expr {$kind($master) eq "buffer"}]
            if {[info exists clock_cell($inst)] && $is_buffer} {
                set class clock_tree
                lassign $clock_cell($inst) group clock
            } elseif {[matches $port_buffer_names $name]} {
                set class [expr {$is_buffer ? "port_buffer" : "unclassified"}]
            } elseif {[matches $hold_names $name]} {
                set class [expr {$is_buffer ? "hold" : "unclassified"}]
            } elseif {[matches $repair_names $name]} {
                set class [expr {$is_buffer ? "repair_buffer" : "unclassified"}]
                regexp {^[a-z_]*[a-z]} $name group
            } else {
                set class logic
            }
        }
        default {
            set class unclassified
        }
    }
    if {$class eq "unclassified"} {
        lappend unclassified "$name ([$master getName])"
    }
    set class_of($inst) $class
    set group_of($inst) $group
    set clock_of($inst) $clock
}

# UNITS
# A register or clock gate belongs to the top unit in its name. Logic belongs to the unit of the nearest
# register or clock gate that it feeds, and logic that feeds none (register-file inputs, output ports) to the
# unit of the nearest register that feeds it. Buffers are passed through but keep their own class.
proc top_unit {name} {
    if {[regexp {^(u_port[0-9]+\.u_[a-z0-9_]+|u_[a-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return other
}

set passable {logic hold port_buffer repair_buffer}
set queue {}
foreach inst $cells {
    if {$class_of($inst) in {scan_flop register clock_gate}} {
        set unit_of($inst) [top_unit [plain [$inst getName]]]
        lappend queue $inst
    }
}
set seeds $queue
set head 0
while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        if {![info exists driver($net)]} {
            continue
        }
        set source $driver($net)
        if {[info exists unit_of($source)] || $class_of($source) ni $passable} {
            continue
        }
        set unit_of($source) $unit_of($inst)
        lappend queue $source
    }
}

set queue $seeds
set head 0
while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    foreach net [output_nets $inst] {
        foreach pin [loads $net] {
            set sink [$pin getInst]
            if {[info exists unit_of($sink)] || $class_of($sink) ni $passable} {
                continue
            }
            set unit_of($sink) $unit_of($inst)
            lappend queue $sink
        }
    }
}

foreach inst $cells {
    switch $class_of($inst) {
        logic {
            set group_of($inst) [expr {[info exists unit_of($inst)] ? $unit_of($inst) : "other"}]
        }
        scan_flop - register - clock_gate {
            set group_of($inst) $unit_of($inst)
        }
        macro {
            set group_of($inst) [[$inst getMaster] getName]
        }
    }
}

# PORT INPUT REGISTERS
# Registers whose data pin lies in the fan-out of an input port other than a clock, through any logic.
set queue {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
    }
}
set head 0
while {$head < [llength $queue]} {
    set net [lindex $queue $head]
    incr head
    foreach pin [loads $net] {
        set sink [$pin getInst]
        set class $class_of($sink)
        if {$class in {scan_flop register}} {
            if {[[$pin getMTerm] getName] eq "D"} {
                set port_register($sink) 1
            }
        } elseif {$class in {logic hold port_buffer repair_buffer} && ![info exists port_cone($sink)]} {
            set port_cone($sink) 1
            lappend queue {*}[output_nets $sink]
        }
    }
}

# HOLD ENDS
# Each hold cell is followed through buffers and inverters to the pins that its chain ends at, and is counted
# once, at the first of these kinds that it reaches.
set end_kinds {port_register macro_input scan_input register_data logic_input output_port scan_enable}
proc chain_ends {inst} {
    global kind class_of port_register
    set ends {}
    set queue [list $inst]
    set seen($inst) 1
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach net [output_nets $current] {
            if {[llength [$net getBTerms]]} {
                dict set ends output_port 1
            }
            foreach pin [loads $net] {
                set sink [$pin getInst]
                set pin_name [[$pin getMTerm] getName]
                set class $class_of($sink)
                if {$kind([$sink getMaster]) eq "buffer" && $class ne "clock_tree"} {
                    if {![info exists seen($sink)]} {
                        set seen($sink) 1
                        lappend queue $sink
                    }
                } elseif {$class eq "macro"} {
                    dict set ends macro_input 1
                } elseif {$class in {scan_flop register} && $pin_name eq "SI"} {
                    dict set ends scan_input 1
                } elseif {$class in {scan_flop register} && $pin_name eq "SE"} {
                    dict set ends scan_enable 1
                } elseif {$class in {scan_flop register} && [info exists port_register($sink)]} {
                    dict set ends port_register 1
                } elseif {$class in {scan_flop register}} {
                    dict set ends register_data 1
                } else {
                    dict set ends logic_input 1
                }
            }
        }
    }
    return [dict keys $ends]
}

set mixed 0
foreach inst $cells {
    if {$class_of($inst) ne "hold"} {
        continue
    }
    set ends [chain_ends $inst]
    if {[llength $ends] > 1} {
        incr mixed
    }
    set group_of($inst) none
    foreach end $end_kinds {
        if {$end in $ends} {
            set group_of($inst) $end
            break
        }
    }
}

# TALLIES
set classes {logic scan_flop register clock_tree clock_gate hold port_buffer repair_buffer tie tap}
set class_titles {
    logic "unit logic" scan_flop "scan flops" register "other registers" clock_tree "clock tree"
    clock_gate "clock gates" hold "hold cells" port_buffer "port buffers" repair_buffer "repair buffers"
    tie "tie cells" tap "taps" unclassified "unclassified"
}
proc tally {table key inst} {
    upvar $table counts
    global area
    set master [$inst getMaster]
    dict incr counts $key,cells
    dict set counts $key,area [expr {([dict exists $counts $key,area] ? [dict get $counts $key,area] : 0.0) \
        + $area($master)}]
}
proc cells_of {table key} {
    return [expr {[dict exists $table $key,cells] ? [dict get $table $key,cells] : 0}]
}
proc area_of {table key} {
    return [expr {[dict exists $table $key,area] ? [dict get $table $key,area] : 0.0}]
}

set by_class {}
set by_unit {}
set by_hold {}
set by_vt {}
set by_clock {}
set by_origin {}
set by_register_cell {}
set macro_taps 0
foreach inst $cells {
    set class $class_of($inst)
    if {$class eq "macro"} {
        continue
    }
    set master [$inst getMaster]
    tally by_class $class $inst
    dict incr by_vt $class,$vt($master)
    switch $class {
        logic {
            tally by_unit $group_of($inst),logic $inst
            set name [plain [$inst getName]]
            if {[regexp {^_[0-9]+_$} $name] || [string match u_* $name]} {
                set origin synthesis
            } elseif {![regexp {^([A-Za-z_]*[A-Za-z])} $name -> origin]} {
                set origin other
            }
            dict incr by_origin $origin
        }
        scan_flop - register {
            tally by_unit $group_of($inst),register $inst
            tally by_clock $class,$clock_of($inst) $inst
            tally by_register_cell [$master getName] $inst
        }
        clock_gate {
            tally by_unit $group_of($inst),clock_gate $inst
        }
        hold {
            tally by_hold $group_of($inst) $inst
        }
        clock_tree {
            foreach net [output_nets $inst] {
                foreach pin [loads $net] {
                    if {$class_of([$pin getInst]) eq "macro"} {
                        incr macro_taps
                        break
                    }
                }
            }
        }
    }
}

# REPORT
set report [open $::env(COST_REPORT) w]
proc say {text} {
    global report
    puts $report $text
    puts $text
}

say "cost centres of [$block getName] from $db_file"
say ""
set tap_count [cells_of $by_class tap]
set tap_area [area_of $by_class tap]
set cell_area [expr {$total_area - $tap_area}]
say [format "%-18s %7s %10s %7s" class cells area_um2 area_%]
set sum_count 0
set sum_area 0.0
foreach class [concat $classes unclassified] {
    set count [cells_of $by_class $class]
    set class_area [area_of $by_class $class]
    incr sum_count $count
    set sum_area [expr {$sum_area + $class_area}]
    if {$class eq "tap" || ($class eq "unclassified" && !$count)} {
        continue
    }
    say [format "%-18s %7d %10.2f %7.1f" [dict get $class_titles $class] $count $class_area \
        [expr {100.0 * $class_area / $cell_area}]]
}
say [format "%-18s %7d %10.2f" "cells without taps" [expr {$total_count - $tap_count}] $cell_area]
say [format "%-18s %7d %10.2f" "taps" $tap_count $tap_area]
say [format "%-18s %7d %10.2f" "placed cells" $total_count $total_area]
say [format "%-18s %7d %10.2f" "fill (excluded)" $fill_count $fill_area]
say ""

say "registers by clock, then by cell"
say [format "%-18s %-8s %7s %10s" class clock cells area_um2]
foreach class {scan_flop register} {
    foreach clock {free gated none} {
        set count [cells_of $by_clock $class,$clock]
        if {$count} {
            say [format "%-18s %-8s %7d %10.2f" [dict get $class_titles $class] $clock $count \
                [area_of $by_clock $class,$clock]]
        }
    }
}
foreach key [lsort [dict keys $by_register_cell *,cells]] {
    set cell [lindex [split $key ,] 0]
    say [format "%-27s %7d %10.2f" $cell [cells_of $by_register_cell $cell] [area_of $by_register_cell $cell]]
}
say [format "clock tree cells that drive register-file clock pins: %d" $macro_taps]
if {[llength $clock_loads]} {
    say [format "other cells on clock nets: %d, such as %s" [llength $clock_loads] [lindex $clock_loads 0]]
}
say ""

say "unit logic and registers by top unit"
say [format "%-22s %7s %10s %7s %10s %6s" unit logic area_um2 regs area_um2 gates]
set units {}
foreach key [dict keys $by_unit] {
    set unit [lindex [split $key ,] 0]
    if {$unit ni $units} {
        lappend units $unit
    }
}
set units [lsort $units]
if {"other" in $units} {
    set units [concat [lsearch -all -inline -not -exact $units other] other]
}
foreach unit $units {
    say [format "%-22s %7d %10.2f %7d %10.2f %6d" $unit [cells_of $by_unit $unit,logic] \
        [area_of $by_unit $unit,logic] [cells_of $by_unit $unit,register] [area_of $by_unit $unit,register] \
        [cells_of $by_unit $unit,clock_gate]]
}
say ""

say "unit logic by origin of its names"
foreach {origin count} [lsort -stride 2 -index 1 -integer -decreasing $by_origin] {
    say [format "%-22s %7d" $origin $count]
}
say ""

say "hold cells by the end their chain repairs"
say [format "%-18s %7s %10s" end cells area_um2]
foreach end [concat $end_kinds none] {
    set count [cells_of $by_hold $end]
    if {$count} {
        say [format "%-18s %7d %10.2f" $end $count [area_of $by_hold $end]]
    }
}
say [format "hold cells whose chain reaches more than one kind of end: %d" $mixed]
say [format "port input registers: %d" [array size port_register]]
say ""

say "cells by threshold voltage"
say [format "%-18s %7s %7s %7s %7s" class L R SL other]
set vt_totals {L 0 R 0 SL 0 - 0}
foreach class [concat $classes unclassified] {
    if {![cells_of $by_class $class]} {
        continue
    }
    set row {}
    foreach flavour {L R SL -} {
        set count [expr {[dict exists $by_vt $class,$flavour] ? [dict get $by_vt $class,$flavour] : 0}]
        lappend row $count
        if {$class ne "tap"} {
            dict incr vt_totals $flavour $count
        }
    }
    say [format "%-18s %7d %7d %7d %7d" [dict get $class_titles $class] {*}$row]
}
say [format "%-18s %7d %7d %7d %7d" "without taps" {*}[dict values $vt_totals]]
set logic_cells [expr {[tcl::mathop::+ {*}[dict values $vt_totals]]}]
say [format "SLVT share without taps: %.1f%%" [expr {100.0 * [dict get $vt_totals SL] / $logic_cells}]]
close $report

# CLASS FILE
set table [open $::env(COST_CLASSES) w]
puts $table "instance\tcell\tclass\tgroup\tclock\tarea_um2"
foreach inst $cells {
    set master [$inst getMaster]
    puts $table [join [list [plain [$inst getName]] [$master getName] $class_of($inst) $group_of($inst) \
        $clock_of($inst) [format %.6f $area($master)]] \t]
}
close $table

# CHECKS
set failures 0
if {[llength $unclassified]} {
    puts "FAIL  [llength $unclassified] cells in no class, such as [lrange $unclassified 0 4]"
    incr failures
}
if {[llength $unplaced]} {
    puts "FAIL  [llength $unplaced] cells not placed, such as [lrange $unplaced 0 4]"
    incr failures
}
if {$total_count == 0} {
    puts "FAIL  no standard cells in $db_file"
    incr failures
}
if {$sum_count != $total_count || abs($sum_area - $total_area) > 1e-6 * max(1.0, $total_area)} {
    puts [format "FAIL  classes hold %d cells of %.3f um2, the design %d of %.3f um2" $sum_count $sum_area \
        $total_count $total_area]
    incr failures
}
if {$failures} {
    exit 1
}
puts "cost centres: every one of $total_count cells in one class"
