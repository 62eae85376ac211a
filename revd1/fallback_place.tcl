source [file join [file dirname [info script]] .. eco frozen.tcl]
foreach lib $::env(REVD1_FALLBACK_LIBS) {
    read_liberty $lib
}
read_db $::env(REVD1_FALLBACK_START_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REVD1_FALLBACK_REPORT) w]

# RECORD OF REVISION D
# The later stages tell new, moved and rewired cells and nets from revision D's by it, in the ECO's format.
set stream [open $::env(REVD1_FALLBACK_RECORD) w]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        puts $stream [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    puts $stream [list net [$net getName] $pins]
}
close $stream

# PATCH NETLIST
set stream [open $::env(REVD1_FALLBACK_PATCH_NETLIST)]
set text [read $stream]
close $stream
regsub -all {/\*.*?\*/} $text {} text
set cells {}
foreach {whole master name body} [regexp -all -inline {\n\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*?)\);} $text] {
    if {$master in {module input output wire assign}} {
        continue
    }
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "fallback: no master $master for [string trimleft $name \\]"
    }
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^)]*?)\s*\)} $body] {
        dict set pins $pin [string trimleft $net \\]
    }
    dict set cells [string trimleft $name \\] [dict create master $master pins $pins]
}
if {![dict size $cells]} {
    error "fallback: no cell in $::env(REVD1_FALLBACK_PATCH_NETLIST)"
}
set registers [dict keys [dict filter $cells script {name cell} {string match DFF* [dict get $cell master]}]]
puts $report "patch: [dict size $cells] cells, [llength $registers] of them registers"

# PORTS
# As for the metal-only patch: each port bit on the net at a register's pin, and each read_next_peak bit on a
# net of its own, to which the read-data register's D pin moves. A register is named by the start of its name.
proc find_register {block pattern} {
    set prefix [string map {[ {\[} ] {\]}} [string trimright $pattern *]]
    set found {}
    foreach inst [$block getInsts] {
        if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "fallback: $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}
set port_nets {}
set moved_pins {}
set stream [open $::env(REVD1_FALLBACK_PORT_MAP)]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> port pattern pin]} {
        error "fallback: unparsed line in $::env(REVD1_FALLBACK_PORT_MAP): $line"
    }
    set iterm [[find_register $block $pattern] findITerm $pin]
    if {[string match read_next_peak* $port]} {
        set net [odb::dbNet_create $block revd1_[string map {[ _ ] {}} $port]]
        lappend moved_pins [list $iterm $net]
    } else {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "fallback: $pattern/$pin has no net"
        }
    }
    dict set port_nets $port $net
}
close $stream

# SPARE FLOPS OF THE CLOCK
# Only revision D's spare scan flops that the named clock reaches, traced back through the tree to its port.
# They already sit in that clock's chains.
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
set spare_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_i[0-9]+_SDFH_[0-9]+$} [$inst getName]] && [clock_of [$inst findITerm CLK]] eq $::env(REVD1_FALLBACK_CLOCK)} {
        lappend spare_flops $inst
    }
}
if {[llength $spare_flops] < [llength $registers]} {
    error "fallback: [llength $spare_flops] spare flops of $::env(REVD1_FALLBACK_CLOCK) for [llength $registers] registers"
}

# AIMS
# Each cell's aim is the mean place of what it connects to, refined over the aims of the other patch cells,
# as for the metal-only patch.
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
set aims [relax $cells $net_cells $anchors {} {} 30]

# CHOICE OF SPARE FLOPS
# One register at a time takes a spare flop: the one that lies nearest a free spare flop takes it, and the aims
# are refined with the flops taken so far.
set chosen {}
set taken {}
set fixed {}
set flop_aims {}
while {[dict size $chosen] < [llength $registers]} {
    set best {}
    foreach name $registers {
        if {[dict exists $chosen $name]} {
            continue
        }
        lassign [dict get $aims $name] x y
        foreach inst $spare_flops {
            if {[dict exists $taken [$inst getName]]} {
                continue
            }
            lassign [centre $inst $units] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $name $inst $sx $sy]
            }
        }
    }
    lassign $best distance name inst sx sy
    dict set flop_aims $name [dict get $aims $name]
    dict set chosen $name $inst
    dict set taken [$inst getName] $name
    dict set fixed $name [list $sx $sy]
    set aims [relax $cells $net_cells $anchors $fixed $aims 4]
}
set aims [relax $cells $net_cells $anchors $fixed $aims 30]

# ROOM IN THE ROWS
# Free room is where fill stands: runs of abutting fillers in each row, by row origin, each {start end
# fillers}, in database units.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set rows $row_y [dict create orient [$row getOrient] site [[$row getSite] getWidth] runs {}]
}
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
dict for {y list} $fillers {
    set runs {}
    set run {}
    foreach entry [lsort -integer -index 0 $list] {
        lassign $entry start end inst
        if {[llength $run] && [lindex $run 1] == $start} {
            lset run 1 $end
            lset run 2 [concat [lindex $run 2] [list $entry]]
        } else {
            if {[llength $run]} {
                lappend runs $run
            }
            set run [list $start $end [list $entry]]
        }
    }
    lappend runs $run
    dict set rows $y runs $runs
}

# NEW CELLS
# Each gate of the patch is a new cell named revd1_*, set on the free room nearest its aim. Only the fillers
# under it are removed, and fill goes back after routing.
set reach [expr {40 * $units}]
set removed 0
set placed {}
set new_cells {}
dict for {name cell} $cells {
    if {$name in $registers} {
        continue
    }
    set inst_name revd1_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    if {[$block findInst $inst_name] ne "NULL"} {
        error "fallback: $inst_name exists already"
    }
    set master [[ord::get_db] findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master $inst_name]
    dict set new_cells $name $inst
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [dict get $aims $name] aim_x aim_y
    set want_x [expr {round($aim_x * $units - $width / 2.0)}]
    set want_y [expr {round($aim_y * $units - $height / 2.0)}]

    set best {}
    dict for {y row} $rows {
        if {abs($y - $want_y) > $reach} {
            continue
        }
        set site [dict get $row site]
        set index 0
        foreach run [dict get $row runs] {
            lassign $run start end
            if {$end - $start >= $width && $start - $want_x < $reach && $want_x - $end < $reach} {
                set x [expr {max($start, min($end - $width, $want_x))}]
                set x [expr {$start + (($x - $start) / $site) * $site}]
                set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $y $x $index]
                }
            }
            incr index
        }
    }
    if {![llength $best]} {
        error "fallback: no room within [expr {$reach / $units}] um of the aim of $name"
    }
    lassign $best distance y x index
    set runs [dict get $rows $y runs]
    lassign [lindex $runs $index] start end run_fillers
    set before {}
    set after {}
    foreach entry $run_fillers {
        lassign $entry filler_start filler_end filler
        if {$filler_end <= $x} {
            lappend before $entry
        } elseif {$filler_start >= $x + $width} {
            lappend after $entry
        } else {
            odb::dbInst_destroy $filler
            incr removed
        }
    }
    set pieces {}
    if {[llength $before]} {
        lappend pieces [list $start [lindex $before end 1] $before]
    }
    if {[llength $after]} {
        lappend pieces [list [lindex $after 0 0] $end $after]
    }
    dict set rows $y runs [lreplace $runs $index $index {*}$pieces]

    $inst setOrient [dict get $rows $y orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts $report [format "%-32s %-24s aim (%.2f, %.2f) placed (%.2f, %.2f)" $inst_name [$master getName] \
        $aim_x $aim_y [expr {($x + $width / 2.0) / $units}] [expr {($y + $height / 2.0) / $units}]]
    dict set placed $name [expr {double($distance) / $units}]
}
puts "fallback: [dict size $new_cells] new cells, $removed fillers removed under them"

# CONNECTIONS
# A spare flop keeps its clock, scan input, scan enable and its output net, which is a scan link and gains the
# patch's loads; its D leaves the tie net. Internal nets of the patch are new nets named revd1_*.
set changed {}
set patch_nets {}
dict for {name inst} $chosen {
    set pins [dict get [dict get $cells $name] pins]
    dict set patch_nets [dict get $pins QN] [[$inst findITerm QN] getNet]
}
proc patch_net {block name} {
    upvar port_nets port_nets patch_nets patch_nets
    if {[dict exists $port_nets $name]} {
        return [dict get $port_nets $name]
    }
    if {![dict exists $patch_nets $name]} {
        dict set patch_nets $name [odb::dbNet_create $block revd1_[string map {[ _ ] {} $ {}} $name]]
    }
    return [dict get $patch_nets $name]
}
dict for {name cell} $cells {
    if {[dict exists $chosen $name]} {
        set inst [dict get $chosen $name]
        set connect [dict create D [dict get [dict get $cell pins] D]]
    } else {
        set inst [dict get $new_cells $name]
        set connect [dict get $cell pins]
    }
    dict for {pin patch_name} $connect {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "fallback: [$inst getName] has no pin $pin"
        }
        set net [patch_net $block $patch_name]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set changed [$old getName] 1
            if {[$old isDoNotTouch]} {
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch 1
            } else {
                $iterm disconnect
            }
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

# REPORT
puts $report "spare flops:"
dict for {name inst} $chosen {
    lassign [dict get $flop_aims $name] x y
    lassign [centre $inst $units] sx sy
    puts $report [format "  %-32s %-20s aim (%.2f, %.2f) flop (%.2f, %.2f)" $name [$inst getName] $x $y $sx $sy]
}
set total 0.0
dict for {name distance} $placed {
    set total [expr {$total + $distance}]
}
puts $report [format "mean distance from aim to new cell %.2f um over %d cells" [expr {$total / [dict size $placed]}] [dict size $placed]]
puts $report "fillers removed: $removed"
puts $report "changed nets: [dict size $changed]"
close $report

set stream [open $::env(REVD1_FALLBACK_PATCH_NETS) w]
foreach name [lsort [dict keys $changed]] {
    puts $stream $name
}
close $stream

# LEGALIZATION
# Every cell of revision D and every filler left is locked, so only the new cells can move.
read_frozen_record $::env(REVD1_FALLBACK_RECORD)
set before {}
dict for {name inst} $new_cells {
    dict set before $name [$inst getLocation]
}
legalize_changed
set moved 0
dict for {name inst} $new_cells {
    if {[$inst getLocation] ne [dict get $before $name]} {
        incr moved
    }
}
puts "fallback: legalization moved $moved new cells"

write_db $::env(REVD1_FALLBACK_DB_OUT)
