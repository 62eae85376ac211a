read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTE_PATCHED_DEF)
set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]

# CHANGED NETS
set changed [dict create]
set list_file [open $::env(ROUTE_CHANGED_NETS)]
foreach name [split [read $list_file] "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "route: changed net $name is not in the patched DEF, so it has nothing to route"
        continue
    }
    if {[$net isSpecial]} {
        error "changed net $name is a special net"
    }
    dict set changed $name 1
}
close $list_file
if {[dict size $changed] == 0} {
    error "no changed net in $::env(ROUTE_CHANGED_NETS)"
}

# HELD NETS
# Every other net becomes special, its wire turned shape by shape into special boxes, because the router
# moves wires of regular nets, fixed or not, to make way for new ones. Patches come out as their own boxes
# and virtual jumps as nothing, exactly as the metal is drawn.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets 0
set held_boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
puts "route: held $held_nets nets as special wiring ($held_boxes shapes), routing [dict size $changed]"

# CHANGED NETS' OLD WIRES
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ROUTING
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(ROUTE_DRC_REPORT) {*}$::env(ROUTE_DETAILED_ARGS)

# CHECKS
set report [open $::env(ROUTE_DRC_REPORT)]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antenna_nets {}
foreach name [dict keys $changed] {
    if {[check_antennas -net $name]} {
        lappend antenna_nets $name
    }
}
set added [expr {[llength [$block getInsts]] - $instance_count}]
puts "route: $violations violations, [llength $antenna_nets] nets over the antenna rules, $added cells added"
write_def $::env(ROUTE_SCRATCH_DEF)

# The scratch DEF is kept for a look, but a metal revision can't take a diode or repeater, and the splice
# must not take a route with violations.
if {$violations || [llength $antenna_nets] || $added} {
    error "route: the changed nets are not routed clean [lrange $antenna_nets 0 9]"
}
