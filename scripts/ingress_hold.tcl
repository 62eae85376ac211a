set corner $::env(INGRESS_CORNER)
set register_pattern {u_port*.u_ingress.cell_data*}

foreach lib $::env(INGRESS_LIBS) {
    read_liberty $lib
}
read_db $::env(INGRESS_DB)
foreach script $::env(INGRESS_RC_TCL) {
    source $script
}

# PARASITICS
define_process_corner -ext_model_index 0 $::env(INGRESS_RULES)
extract_parasitics -ext_model_file $::env(INGRESS_RULES)
write_spef $::env(INGRESS_SPEF)
read_spef $::env(INGRESS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(INGRESS_SDC)
set_propagated_clock [all_clocks]
# Port loads set after the SPEF count only once it is read again.
read_spef $::env(INGRESS_SPEF)

# CLOCK ARRIVAL
# The mean is the one that the port budgets count from: every rising-edge register of clk_core.
set arrivals [lindex [dict values [::clock_arrival::sinks clk_core]] 0]
if {![dict size $arrivals]} {
    error "no clock arrival at the clk_core registers"
}
set mean [mean_clock_arrival clk_core]
set arrival_of {}
dict for {pin time} $arrivals {
    dict set arrival_of [get_full_name [$pin instance]] $time
}

proc clock_pin_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk_core arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# The worst hold path to a pin: its slack, the delay from the first hold cell's input to the pin, where it
# starts, and each hold cell on it with its own delay and area.
proc hold_path {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path eq ""} {
        return {}
    }
    set cells {}
    set chain_start ""
    set end_arrival 0.0
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set end_arrival [get_property $point arrival]
        set instance [$point_pin instance]
        if {$instance eq "NULL" || ![regexp {^hold[0-9]+$} [get_full_name $instance]]} {
            continue
        }
        set name [get_full_name $instance]
        if {$chain_start eq ""} {
            set chain_start $end_arrival
        }
        if {[get_property $point_pin direction] eq "input"} {
            set input_arrival($name) $end_arrival
        } elseif {[info exists input_arrival($name)]} {
            set area [get_property [get_lib_cells -of_objects $instance] area]
            dict set cells $name [list [expr {$end_arrival - $input_arrival($name)}] $area]
        }
    }
    set chain [expr {$chain_start eq "" ? 0.0 : $end_arrival - $chain_start}]
    set start [get_property $path startpoint]
    set start_name [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
    return [list [get_property $path slack] $chain $start_name $cells]
}

# INGRESS REGISTERS
set registers [get_cells $register_pattern]
if {![llength $registers]} {
    error "no registers match $register_pattern"
}
set rows {}
foreach register $registers {
    set name [get_full_name $register]
    if {![dict exists $arrival_of $name]} {
        error "no clock arrival at $name"
    }
    set data_pin [get_pins -of_objects $register -filter "lib_pin_name == D"]
    set slack ""
    lassign [hold_path $data_pin] slack chain start cells
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "$name/D has no hold check"
    }
    dict set rows $name [list [expr {[dict get $arrival_of $name] - $mean}] $slack [dict size $cells] $chain $cells]
}

# REGISTER-FILE WRITE DATA
# Each write-data pin whose worst hold path starts at one of the ingress registers. Tied pins have no path.
set write_data {}
set macros [get_cells -filter "ref_name =~ fakeregfile*" *]
foreach pin [get_pins -of_objects $macros -filter "lib_pin_name =~ wdata_in*"] {
    set start ""
    lassign [hold_path $pin] slack chain start cells
    if {$start ne "" && [dict exists $rows $start]} {
        dict set write_data $start [list [get_full_name $pin] $slack [dict size $cells] $cells]
    }
}
set macro_offsets {}
foreach macro $macros {
    lappend macro_offsets [expr {[clock_pin_arrival [get_pins -of_objects $macro -filter "lib_pin_name == wclk"]] - $mean}]
}

# TABLE
proc delays {cells} {
    set text {}
    dict for {cell entry} $cells {
        lappend text [format %s:%.1f $cell [lindex $entry 0]]
    }
    return [expr {[llength $text] ? [join $text ,] : "-"}]
}

set table [open $::env(INGRESS_TABLE) w]
puts $table [join {register clock_offset_ps d_hold_slack_ps hold_cells hold_chain_ps hold_cell_delays_ps wdata_pin
    wdata_hold_slack_ps wdata_hold_cells} \t]
dict for {name row} $rows {
    lassign $row offset slack hold_cells chain cells
    set macro_pin -
    set macro_slack -
    set macro_cells -
    if {[dict exists $write_data $name]} {
        lassign [dict get $write_data $name] macro_pin macro_slack macro_cells
        set macro_slack [format %.1f $macro_slack]
    }
    puts $table [join [list $name [format %.1f $offset] [format %.1f $slack] $hold_cells [format %.1f $chain] \
        [delays $cells] $macro_pin $macro_slack $macro_cells] \t]
}
close $table

# REPORT
proc stats {values} {
    set count [llength $values]
    if {!$count} {
        return "none"
    }
    set sorted [lsort -real $values]
    return [format "min %6.1f  mean %6.1f  max %6.1f" [lindex $sorted 0] \
        [expr {double([tcl::mathop::+ {*}$values]) / $count}] [lindex $sorted end]]
}
proc column {rows index} {
    set values {}
    dict for {name row} $rows {
        lappend values [lindex $row $index]
    }
    return $values
}
proc hold_area {rows index} {
    set total 0.0
    dict for {name row} $rows {
        dict for {cell entry} [lindex $row $index] {
            set total [expr {$total + [lindex $entry 1]}]
        }
    }
    return $total
}

set report [open $::env(INGRESS_REPORT) w]
proc say {text} {
    global report
    puts $report $text
    puts $text
}
say [format "ingress data registers at %s, clk_core mean arrival %.1f ps over %d registers" $corner $mean \
    [dict size $arrivals]]
say [format "registers %d, write-data pins driven by them %d" [dict size $rows] [dict size $write_data]]
say [format "clock offset from the mean, ps       %s" [stats [column $rows 0]]]
say [format "hold slack at D, ps                  %s" [stats [column $rows 1]]]
say [format "hold cells before D                  %s  total %d" [stats [column $rows 2]] \
    [tcl::mathop::+ {*}[column $rows 2]]]
say [format "hold cell area before D, um2         %.2f" [hold_area $rows 4]]
say [format "hold chain delay before D, ps        %s" [stats [column $rows 3]]]
say [format "hold slack at write data, ps         %s" [stats [column $write_data 1]]]
say [format "hold cells before write data         %s  total %d" [stats [column $write_data 2]] \
    [tcl::mathop::+ 0 {*}[column $write_data 2]]]
say [format "write-data hold cell area, um2       %.2f" [hold_area $write_data 3]]
say [format "register-file clock offset, ps       %s" [stats $macro_offsets]]
say ""

say "by clock offset from the mean (5 ps bins)"
say [format "%-14s %9s %10s %10s %11s %12s" offset_ps registers hold_cells chain_ps d_slack_ps wdata_slack_ps]
set bins {}
dict for {name row} $rows {
    lassign $row offset slack hold_cells chain
    set bin [expr {5 * int(floor($offset / 5.0))}]
    dict lappend bins $bin $name
}
foreach bin [lsort -integer [dict keys $bins]] {
    set names [dict get $bins $bin]
    set count [llength $names]
    set cell_count 0
    set chains 0.0
    set slacks 0.0
    set macro_slacks {}
    foreach name $names {
        lassign [dict get $rows $name] offset slack hold_cells chain
        incr cell_count $hold_cells
        set chains [expr {$chains + $chain}]
        set slacks [expr {$slacks + $slack}]
        if {[dict exists $write_data $name]} {
            lappend macro_slacks [lindex [dict get $write_data $name] 1]
        }
    }
    set macro_text [expr {[llength $macro_slacks] ? [format %.1f [tcl::mathfunc::min {*}$macro_slacks]] : "-"}]
    say [format "%-14s %9d %10.2f %10.1f %11.1f %12s" "\[$bin, [expr {$bin + 5}])" $count \
        [expr {double($cell_count) / $count}] [expr {$chains / $count}] [expr {$slacks / $count}] $macro_text]
}
say "hold_cells, chain_ps and d_slack_ps are means per register, wdata_slack_ps the worst in the bin"
close $report
