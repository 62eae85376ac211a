source [file join [file dirname [info script]] frozen.tcl]

foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB_IN)
read_frozen_record $::env(ECO_RECORD)
set block [ord::get_db_block]
foreach script $::env(ECO_RC_TCL) {
    source $script
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CHANGED NETS
# A net whose pins differ from the frozen netlist's, or any of whose cells is new, resized or moved, loses its
# wires and is routed again.
proc net_changed {net} {
    set name [$net getName]
    if {![dict exists $::frozen_nets $name]} {
        return 1
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_unchanged $inst]} {
            return 1
        }
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
    return [expr {[lsort $pins] ne [dict get $::frozen_nets $name]}]
}

global_route -start_incremental
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[net_changed $net]} {
        lappend rerouted [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "route: [llength $rerouted] nets to route again"
global_route -end_incremental

# DETAILED ROUTE
set route_args [list -output_drc $::env(ECO_DRC_REPORT) {*}$::env(ECO_DETAILED_ROUTE_ARGS)]
detailed_route {*}$route_args

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
if {[check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]} {
    puts "route: antenna violations remain after $rounds rounds of repair"
}

# FILL
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

set stream [open $::env(ECO_NETS) w]
puts $stream [join $rerouted \n]
close $stream

write_db $::env(ECO_DB_OUT)
