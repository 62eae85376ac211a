read_db $::env(ECO_DB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_filler {inst} {
    return [string match FILLER* [[$inst getMaster] getName]]
}

# FROZEN RECORD
# Each standard cell's master and place, and each net's pins, for the later stages to tell changed cells and
# nets from the frozen ones.
set record [open $::env(ECO_RECORD) w]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    puts $record [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    puts $record [list net [$net getName] $pins]
}
close $record

# BARRED INSTANCES
set stream [open $::env(ECO_BARRED)]
set barred_names {}
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        dict set barred_names $line 1
    }
}
close $stream
set barred {}
foreach inst [$block getInsts] {
    if {[dict exists $barred_names [[$inst getMaster] getName]]} {
        lappend barred $inst
    }
}
puts "replace: [llength $barred] barred instances"

# Each barred function as an AND-OR gate of the same Vt into a NOR2 whose other input is C. The AND-OR gate
# takes the original's inputs but C, and the NOR2 drives the original's output net with a shorter pull-up
# stack than the original's.
set recipes {
    AOI211 {AO21x1 {A1 A1 A2 A2 B B} NOR2x1 {C A}}
    AOI221 {AO22x1 {A1 A1 A2 A2 B1 B1 B2 B2} NOR2x1 {C A}}
}

# ROW INDEX
# Cells of the rows within three of a barred instance, by row, for room near it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set wanted {}
foreach inst $barred {
    set y [[$inst getBBox] yMin]
    for {set step -3} {$step <= 3} {incr step} {
        set near [expr {$y + $step * $row_height}]
        if {[dict exists $rows $near]} {
            dict set wanted $near {}
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $wanted [$box yMin]]} {
        dict lappend wanted [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}

proc row_of {y x} {
    foreach row [dict get $::rows $y] {
        lassign $row row_min row_max
        if {$x >= $row_min && $x < $row_max} {
            return $row
        }
    }
    return ""
}

# The span of WIDTH from START must hold only fillers and free sites of one row; returns the fillers in it,
# or "busy".
proc span_fillers {y start width skip} {
    set row [row_of $y $start]
    if {$row eq ""} {
        return busy
    }
    lassign $row row_min row_max
    if {$start < $row_min || $start + $width > $row_max} {
        return busy
    }
    set fillers {}
    foreach cell [dict get $::wanted $y] {
        lassign $cell x0 x1 inst
        if {$x1 <= $start || $x0 >= $start + $width || $inst eq $skip} {
            continue
        }
        if {![is_filler $inst]} {
            return busy
        }
        lappend fillers $inst
    }
    return $fillers
}

# The nearest start, in this row and the three above and below, of a span of WIDTH that holds only fillers and
# free sites; returns {y x orient} or "".
proc nearest_room {x y width} {
    set best ""
    set best_cost ""
    for {set step -3} {$step <= 3} {incr step} {
        set near [expr {$y + $step * $::row_height}]
        if {![dict exists $::wanted $near]} {
            continue
        }
        foreach row [dict get $::rows $near] {
            lassign $row row_min row_max orient site
            # Busy stretches of the row, merged, with the free runs between them.
            set busy {}
            foreach cell [lsort -integer -index 0 [dict get $::wanted $near]] {
                lassign $cell x0 x1 inst
                if {[is_filler $inst] || $x1 <= $row_min || $x0 >= $row_max} {
                    continue
                }
                lappend busy [list $x0 $x1]
            }
            set free_start $row_min
            foreach stretch [concat $busy [list [list $row_max $row_max]]] {
                lassign $stretch x0 x1
                if {$x0 - $free_start >= $width} {
                    set candidate [expr {min(max($x, $free_start), $x0 - $width)}]
                    set candidate [expr {$row_min + (($candidate - $row_min) / $site) * $site}]
                    if {$candidate < $free_start} {
                        incr candidate $site
                    }
                    if {$candidate + $width <= $x0} {
                        set cost [expr {abs($candidate - $x) + abs($near - $y)}]
                        if {$best_cost eq "" || $cost < $best_cost} {
                            set best [list $near $candidate $orient]
                            set best_cost $cost
                        }
                    }
                }
                set free_start [expr {max($free_start, $x1)}]
            }
        }
    }
    return $best
}

proc take_span {y start width} {
    set fillers [span_fillers $y $start $width ""]
    if {$fillers eq "busy"} {
        error "replace: span at ($start, $y) is not free"
    }
    foreach filler $fillers {
        forget $y $filler
        odb::dbInst_destroy $filler
        incr ::removed_fillers
    }
}

proc forget {y inst} {
    dict set ::wanted $y [lsearch -all -inline -not -exact -index 2 [dict get $::wanted $y] $inst]
}

proc place_cell {cell y x orient} {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict lappend ::wanted $y [list $x [expr {$x + [[$cell getMaster] getWidth]}] $cell]
}

# REPLACEMENT
# Both new cells go in the original's span, widened over fillers to its right or left where needed. Where
# neither side has room, the first cell takes the original's place and the second the nearest free span.
set report [open $::env(ECO_REPORT) w]
set removed_fillers 0
set apart 0
foreach inst $barred {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+\d+)x[^_]+(_ASAP7_75t_\w+)$} $master_name -> function flavour]
        || ![dict exists $recipes $function]} {
        error "replace: no recipe for $master_name ($name)"
    }
    lassign [dict get $recipes $function] first_cell first_pins second_cell second_pins
    set first_master [$db findMaster $first_cell$flavour]
    set second_master [$db findMaster $second_cell$flavour]
    set first_width [$first_master getWidth]
    set width [expr {$first_width + [$second_master getWidth]}]

    set box [$inst getBBox]
    set y [$box yMin]
    set original_x [$box xMin]
    set orient [$inst getOrient]
    set start ""
    foreach candidate [list [$box xMin] [expr {[$box xMax] - $width}]] {
        if {[span_fillers $y $candidate $width $inst] ne "busy"} {
            set start $candidate
            break
        }
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    forget $y $inst
    odb::dbInst_destroy $inst

    set first [odb::dbInst_create $block $first_master eco_${name}_a]
    set second [odb::dbInst_create $block $second_master eco_${name}_b]
    set inner [odb::dbNet_create $block eco_${name}_n]
    foreach {old new} $first_pins {
        [$first findITerm $new] connect [dict get $nets $old]
    }
    [$first findITerm Y] connect $inner
    foreach {old new} $second_pins {
        [$second findITerm $new] connect [dict get $nets $old]
    }
    [$second findITerm B] connect $inner
    [$second findITerm Y] connect [dict get $nets Y]

    if {$start ne ""} {
        take_span $y $start $width
        place_cell $first $y $start $orient
        place_cell $second $y [expr {$start + $first_width}] $orient
        set where [format "(%.3f, %.3f)%s" [expr {double($start) / $units}] [expr {double($y) / $units}] \
            [expr {$start == $original_x ? "" : " widened"}]]
    } else {
        place_cell $first $y $original_x $orient
        set room [nearest_room [expr {$original_x + $first_width}] $y [$second_master getWidth]]
        if {$room eq ""} {
            error "replace: no room near $name"
        }
        lassign $room second_y second_x second_orient
        take_span $second_y $second_x [$second_master getWidth]
        place_cell $second $second_y $second_x $second_orient
        incr apart
        set where [format "(%.3f, %.3f), second cell at (%.3f, %.3f)" [expr {double($original_x) / $units}] \
            [expr {double($y) / $units}] [expr {double($second_x) / $units}] [expr {double($second_y) / $units}]]
    }
    puts $report [format "%-28s %-24s -> %s + %s at %s" $name $master_name \
        [$first_master getName] [$second_master getName] $where]
}
puts $report "replaced [llength $barred], fillers removed $removed_fillers, second cell apart $apart"
close $report
puts "replace: [llength $barred] replaced, $removed_fillers fillers removed, $apart with the second cell apart"

write_db $::env(ECO_DB_OUT)
