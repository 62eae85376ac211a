source $::env(PROJECT_DIR)/flow/sections.tcl

proc setting {name} {
    set channel [open $::env(CHECK_CONFIG)]
    set text [read $channel]
    close $channel
    if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
        error "flow setting $name is missing from $::env(CHECK_CONFIG)"
    }
    return [string trim $value]
}

set ::env(SHARED_SECTION_UM) [setting SHARED_SECTION_UM]

set failures 0
proc check {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

# OUTLINE AND UTILIZATION
# The starting utilization counts the synthesized cells and the macros over the core, as the floorplan was sized.
# A given outline (CHECK_GIVEN_OUTLINE, revision B) is compared with its reference elsewhere, and its utilization
# floats.
set channel [open $::env(FLOORPLAN_MK)]
set sizing [read $channel]
close $channel
if {[info exists ::env(CHECK_GIVEN_OUTLINE)] && $::env(CHECK_GIVEN_OUTLINE)} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    puts [format "info  given outline, %.1f x %.1f um core, placed cells and macros %.1f%% of it" $core_w $core_h \
        [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
} else {
    if {![regexp {# (\d+) cells of ([0-9.]+) um2, (\d+) macros of ([0-9.]+) um2} $sizing -> cell_count cell_area macro_count macro_area]} {
        error "no synthesized area in $::env(FLOORPLAN_MK)"
    }
    set start [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
    check [expr {abs($start - 0.52) <= 0.02}] [format "starting utilization %.1f%% (52%% wanted, cells and macros over a %.1f x %.1f um core)" [expr {100 * $start}] $core_w $core_h]
}
check [expr {abs($core_w / $core_h - 4.5) <= 0.25}] [format "aspect %.2f:1 (about 4.5:1 wanted)" [expr {$core_w / $core_h}]]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info  placed utilization %.1f%% with %d instances" [expr {100 * $placed_area / ($core_w * $core_h)}] [llength [$block getInsts]]]

# MACROS
set macros [datapath_macros]
set sections [floorplan_sections]
set all_macros [concat [dict values [dict get $macros 0]] [dict values [dict get $macros 1]]]
foreach inst $all_macros {
    set box [$inst getBBox]
    check [expr {[$inst getOrient] in {R0 MY}}] "[$inst getName] is [$inst getOrient] (R0 or MY only)"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "[$inst getName] is fixed ([$inst getPlacementStatus])"
    check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "[$inst getName] lies inside the core"
    check [expr {[$box yMin] % round(0.048 * $units) == 0}] "[$inst getName] pins lie on the M4 tracks"
}
set channel_limit [setting MACRO_CHANNEL_UM]
check [expr {$channel_limit <= 5.0}] "pin channel setting $channel_limit um (at most 5 um)"
foreach port {0 1} {
    set pair_index 0
    set previous ""
    foreach pair [macro_pairs] {
        lassign [lmap role $pair { dict get $macros $port $role }] outer inner
        set west [expr {$port == 0 ? $outer : $inner}]
        set east [expr {$port == 0 ? $inner : $outer}]
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        check [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] "u_port$port pair $pair_index faces its pins into one channel"
        check [expr {$gap > 0 && $gap <= 5.0}] [format "u_port$port pair $pair_index channel %.2f um (at most 5 um)" $gap]
        # No row, and so no cell, stands in a channel.
        set x0 [[$west getBBox] xMax]
        set x1 [[$east getBBox] xMin]
        set y0 [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
        set y1 [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
        set intruders 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr intruders
            }
        }
        check [expr {$intruders == 0}] "u_port$port pair $pair_index channel holds no row ($intruders)"
        if {$previous ne ""} {
            set back [expr {$port == 0 ? [um [expr {[[$west getBBox] xMin] - [[$previous getBBox] xMax]}]] : [um [expr {[[$previous getBBox] xMin] - [[$east getBBox] xMax]}]]}]
            check [expr {abs($back) < 0.001}] [format "u_port$port pair $pair_index abuts the pair before it (gap %.3f um)" $back]
        }
        set previous [expr {$port == 0 ? $east : $west}]
        incr pair_index
    }
    lassign [dict get $sections port$port.pair4] low high
    lassign [dict get $sections port$port.control] control_low control_high
    check [expr {($port == 0 && abs($high - $control_low) < 0.001) || ($port == 1 && abs($low - $control_high) < 0.001)}] "u_port$port descriptor and grant log pair is next to the control section"
}

# No stock halo: rows come within MACRO_ROWS_HALO of the macro row, above and below.
set halo_y [setting MACRO_ROWS_HALO_Y]
check [expr {$halo_y <= 2.0 && [setting MACRO_ROWS_HALO_X] <= 2.0}] "row halo around macros $halo_y um (no 10 um halo)"

# KEEP-OUTS
# No standard cell overlaps a macro or a pin channel.
set overlaps 0
set channels {}
foreach blockage [$block getBlockages] {
    lappend channels [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach other [concat [lmap macro $all_macros { $macro getBBox }] $channels] {
        if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
            incr overlaps
            break
        }
    }
}
check [expr {$overlaps == 0}] "no cell overlaps a macro or a pin channel ($overlaps)"

# PIN SIDES
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^ing[01]_} $name]} {
        set side north
    } elseif {[regexp {^(egr[01]_|crd[01]_return|col_code)} $name]} {
        set side south
    } else {
        set side east
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend wrong "$name (unplaced)"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    switch $side {
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
        east { set ok [expr {[$box xMax] == [$die xMax]}] }
    }
    if {!$ok} {
        lappend wrong "$name (not $side)"
    }
}
check [expr {[llength $wrong] == 0}] "ports on their edges: ingress north, egress, credits and column codes south, the rest east ([llength $wrong] wrong[expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {, }]" : ""}])"

# SCAN CHAINS
# Each chain runs from scan_in[k] through scan flops of one clock to scan_out[k]; chains 0 to 6 are clk_core
# and chain 7 is hclk. No chain ends on a first synchronizer stage, and every scan flop is on one chain.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# The loads of a net, seen through buffers and inverters (repair may split a load off behind an inverter pair).
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            if {[is_buffer [$pin getInst]]} {
                foreach output [[$pin getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend loads $pin
            }
        }
    }
    return $loads
}

# The port behind a pin, back through buffers, inverters and clock gates.
proc source_port {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set next [$driver findITerm $input]
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# The flop that drives a scan output, back through buffers, inverters and the AND with scan enable.
proc chain_tail {bterm} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        } elseif {[is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match AND2* $master] && [source_port [$driver findITerm B]] eq "scan_en"} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set on_chain {}
for {set index 0} {$index < 8} {incr index} {
    set wanted [expr {$index < 7 ? "clk_core" : "hclk"}]
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set last ""
    set problem ""
    while {$problem eq ""} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        if {[dict exists $on_chain [$next getName]]} {
            set problem "[$next getName] is reached twice"
        } elseif {[set clock [source_port [$next findITerm CLK]]] ne $wanted} {
            set problem "[$next getName] is clocked by '$clock'"
        } else {
            dict set on_chain [$next getName] $index
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        }
    }
    if {$problem eq "" && ($last eq "" || $last ne [chain_tail [$block findBTerm scan_out\[$index\]]])} {
        set problem "the chain does not reach scan_out\[$index\]"
    }
    if {$problem eq "" && [string match *sync_stage1* [$last getName]]} {
        set problem "the chain ends on [$last getName]"
    }
    check [expr {$problem eq ""}] "scan chain $index: $length $wanted flops[expr {$problem eq "" ? "" : ", $problem"}]"
}
set loose 0
set enabled 0
set total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr total
        if {![dict exists $on_chain [$inst getName]]} {
            incr loose
        }
        if {[source_port [$inst findITerm SE]] eq "scan_en"} {
            incr enabled
        }
    }
}
check [expr {$loose == 0}] "every scan flop is on a chain ($loose off)"
check [expr {$enabled == $total}] "scan_en reaches every SE pin ($enabled of $total)"
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain
    }
}
check [expr {$plain == 0}] "no flop is left without scan ($plain)"

# ROUTING LAYERS
set top_signal [setting MAX_ROUTING_LAYER]
check [expr {[[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel] <= 7}] "signals route up to $top_signal (M7 at most)"
set supply_layers {}
set high_signal 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$net getSigType] in {POWER GROUND}} {
                dict set supply_layers [$layer getName] 1
            } elseif {[$layer getRoutingLevel] > 7} {
                incr high_signal
            }
        }
    }
}
check [expr {$high_signal == 0}] "no signal shape above M7 ($high_signal)"
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    check [dict exists $supply_layers $layer] "power grid has straps on $layer"
}

# CONTROL REGION DENSITY
set density_limit 0.80
dict for {name box} [density_regions] {
    set density [region_density {*}$box]
    if {[string match *control* $name] || $name eq "shared"} {
        check [expr {$density <= $density_limit}] [format "%s density %.1f%% (at most %.0f%%)" $name [expr {100 * $density}] [expr {100 * $density_limit}]]
    } else {
        puts [format "info  %s density %.1f%%" $name [expr {100 * $density}]]
    }
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
