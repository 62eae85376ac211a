# D1 PATCH ON REVISION D'S SPARES
# Every cell of the synthesized patch takes a free spare of its own master, and every connection is made on
# revision D's routed database without moving or adding a cell. Revision D's nets keep their wires here; the
# changed nets are listed for the router.
foreach lib $::env(REVD1_LIBS) {
    read_liberty $lib
}
read_db $::env(REVD1_START_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REVD1_MAP_REPORT) w]

# PATCH NETLIST
# One module of library cells, as synthesis writes it: instance, master and named pin connections.
set stream [open $::env(REVD1_PATCH_NETLIST)]
set text [read $stream]
close $stream
regsub -all {/\*.*?\*/} $text {} text
set cells {}
foreach {whole master name body} [regexp -all -inline {\n\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*?)\);} $text] {
    if {$master in {module input output wire assign}} {
        continue
    }
    set name [string trimleft $name \\]
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^)]*?)\s*\)} $body] {
        dict set pins $pin [string trimleft $net \\]
    }
    dict set cells $name [dict create master $master pins $pins]
}
if {![dict size $cells]} {
    error "map: no cell in $::env(REVD1_PATCH_NETLIST)"
}
puts $report "patch: [dict size $cells] cells"

# PORTS
# The patch's port bits on revision D's nets. A read_next_peak bit gets a net of its own, to which its
# register's D pin moves.
# The database keeps the bus brackets of a register's name escaped, and the map names a register by the
# start of its name, up to a closing asterisk.
proc find_register {block pattern} {
    set prefix [string map {[ {\[} ] {\]}} [string trimright $pattern *]]
    set found {}
    foreach inst [$block getInsts] {
        if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "map: $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}
set port_nets {}
set moved_pins {}
set stream [open $::env(REVD1_PORT_MAP)]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> port pattern pin]} {
        error "map: unparsed line in $::env(REVD1_PORT_MAP): $line"
    }
    set iterm [[find_register $block $pattern] findITerm $pin]
    if {[string match read_next_peak* $port]} {
        set net [odb::dbNet_create $block revd1_[string map {[ _ ] {}} $port]]
        lappend moved_pins [list $iterm $net]
    } else {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "map: $pattern/$pin has no net"
        }
    }
    dict set port_nets $port $net
}
close $stream

# SPARES
# Free spares by master, and the clock that reaches each spare flop, found by tracing its clock net back
# through the tree to a clock port.
proc clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set net {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ne "POWER"} {
                set net [$pin getNet]
                break
            }
        }
        if {$net eq {}} {
            return {}
        }
    }
    return {}
}
proc centre {inst units} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_i[0-9]+_([A-Z0-9]+)_[0-9]+$} [$inst getName] -> type] || $type eq "TIELO"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {$type eq "SDFH"} {
        set clock [clock_of [$inst findITerm CLK]]
        if {$clock ne $::env(REVD1_CLOCK)} {
            continue
        }
        set master [string map {SDFHx DFFHQNx} $master]
    }
    dict lappend free $master $inst
}

# PLACES
# Each patch cell's aim is the mean place of what it connects to: revision D's pins on its port nets, the
# spares already taken by other patch cells, and the aims of the rest.
set anchors {}
dict for {port net} $port_nets {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [centre [$iterm getInst] $units]
    }
    foreach entry $moved_pins {
        lassign $entry iterm moved
        if {$moved eq $net} {
            lappend points [centre [$iterm getInst] $units]
        }
    }
    dict set anchors $port $points
}
set net_cells {}
dict for {name cell} $cells {
    dict for {pin net} [dict get $cell pins] {
        dict lappend net_cells $net $name
    }
}
proc relax {cells net_cells anchors fixed aims rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set next $fixed
        dict for {name cell} $cells {
            if {[dict exists $fixed $name]} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            dict for {pin net} [dict get $cell pins] {
                if {$pin eq "CLK"} {
                    continue
                }
                if {[dict exists $anchors $net]} {
                    foreach point [dict get $anchors $net] {
                        set sum_x [expr {$sum_x + [lindex $point 0]}]
                        set sum_y [expr {$sum_y + [lindex $point 1]}]
                        incr count
                    }
                }
                foreach other [dict get $net_cells $net] {
                    if {$other ne $name && [dict exists $aims $other]} {
                        lassign [dict get $aims $other] x y
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                        incr count
                    }
                }
            }
            if {$count} {
                dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
        set aims $next
    }
    return $aims
}

# CHOICE
# One cell at a time takes a spare: the aims are refined with the spares taken so far as fixed places, and the
# cell that lies nearest to a free spare of its master takes that spare.
dict for {name cell} $cells {
    if {![dict exists $free [dict get $cell master]]} {
        error "map: the pool has no spare of [dict get $cell master] for $name"
    }
}
set aims [relax $cells $net_cells $anchors {} {} 30]
set chosen {}
set taken {}
set fixed {}
set first_aims $aims
while {[dict size $chosen] < [dict size $cells]} {
    set best {}
    dict for {name cell} $cells {
        if {[dict exists $chosen $name]} {
            continue
        }
        if {![dict exists $aims $name]} {
            error "map: $name connects to nothing placed"
        }
        lassign [dict get $aims $name] x y
        foreach inst [dict get $free [dict get $cell master]] {
            if {[dict exists $taken [$inst getName]]} {
                continue
            }
            lassign [centre $inst $units] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $name [$inst getName] $sx $sy]
            }
        }
    }
    if {![llength $best]} {
        error "map: no free spare is left for the remaining cells"
    }
    lassign $best distance name spare sx sy
    dict set chosen $name $spare
    dict set taken $spare $name
    dict set fixed $name [list $sx $sy]
    set aims [relax $cells $net_cells $anchors $fixed $aims 4]
}
set aims $first_aims

# CONNECTIONS
# Internal nets of the patch become new nets; a spare flop's output keeps its scan-chain net and gains the
# patch's loads. Tied inputs leave their tie nets. Every net that gains or loses a pin is changed.
set changed {}
set patch_nets {}
set tie_nets {}
dict for {name spare} $chosen {
    set inst [$block findInst $spare]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set tie_nets [$net getName] $net
        }
    }
}
dict for {name spare} $chosen {
    set inst [$block findInst $spare]
    dict for {pin net} [dict get [dict get $cells $name] pins] {
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "QN"} {
            dict set patch_nets $net [[$inst findITerm QN] getNet]
        }
    }
}
dict for {name spare} $chosen {
    set inst [$block findInst $spare]
    lassign [centre $inst $units] sx sy
    lassign [dict get $aims $name] x y
    puts $report [format "%-40s %-22s %-22s aim (%.1f, %.1f) spare (%.1f, %.1f)" $name [dict get [dict get $cells $name] master] $spare $x $y $sx $sy]
    dict for {pin patch_net} [dict get [dict get $cells $name] pins] {
        if {$pin eq "CLK"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "map: $spare has no pin $pin"
        }
        if {[dict exists $port_nets $patch_net]} {
            set net [dict get $port_nets $patch_net]
        } elseif {[dict exists $patch_nets $patch_net]} {
            set net [dict get $patch_nets $patch_net]
        } else {
            set net [odb::dbNet_create $block revd1_[string map {[ _ ] {} $ {}} $patch_net]]
            dict set patch_nets $patch_net $net
        }
        set old [$iterm getNet]
        if {$old eq $net} {
            continue
        }
        if {$old ne "NULL"} {
            dict set changed [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        dict set changed [$net getName] 1
    }
}
foreach entry $moved_pins {
    lassign $entry iterm net
    dict set changed [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
    dict set changed [$net getName] 1
}

# The patch's spares and the tie nets leave sizing and buffering alone from here, as before.
dict for {name spare} $chosen {
    [$block findInst $spare] setDoNotTouch 1
}
dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}

# REPORT
set used {}
dict for {name spare} $chosen {
    regexp {^spare_i[0-9]+_([A-Z0-9]+)_} $spare -> type
    dict incr used $type
}
puts $report "spares used by type:"
dict for {type count} [lsort -stride 2 $used] {
    puts $report [format "  %-6s %3d" $type $count]
}
set total 0.0
dict for {name spare} $chosen {
    lassign [centre [$block findInst $spare] $units] sx sy
    lassign [dict get $aims $name] x y
    set total [expr {$total + abs($sx - $x) + abs($sy - $y)}]
}
puts $report [format "mean distance from aim to spare %.1f um over %d cells" [expr {$total / [dict size $chosen]}] [dict size $chosen]]
puts $report "changed nets: [dict size $changed]"
close $report

set stream [open $::env(REVD1_CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
    puts $stream $name
}
close $stream

write_db $::env(REVD1_PATCHED_DB)
write_def $::env(REVD1_PATCHED_DEF)
write_verilog $::env(REVD1_PATCHED_NETLIST)
