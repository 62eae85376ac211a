# SPARE CELLS
# Islands of spare cells on a regular grid over the standard-cell rows, and one more island on each unit of
# control logic. Every island holds every spare type, in the proportions of the block's own cells. The islands
# are placed here, after the first global placement has shown where the control logic sits, and fixed, so that
# the placements that follow work round them. The spare flops join the scan chains in the stitch below.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/spares.rpt w]

# The flow skips its placement without pins, as every pin is placed. One placement shows where the control
# logic sits; the stitch below places again, round the fixed islands.
global_placement -density $::env(PLACE_DENSITY)

# TYPES
# Each spare type and the families of the block's cells that it stands for. A cell that no family matches is
# left out of the mix: fill, taps, ties and macros have no spare.
set types {
    INV   {INV CKINV}
    BUF   {BUF HB}
    BUFS  {}
    NAND2 {NAND}
    NOR2  {NOR}
    AND2  {AND ICG}
    OR2   {OR}
    AOI21 {AOI21 AOI211 AOI31 AOI311}
    OAI21 {OAI21 OAI211 OAI31 OAI311}
    AOI22 {AOI22 AOI221 AOI222 AOI32 AOI33}
    OAI22 {OAI22 OAI221 OAI222 OAI32 OAI33}
    AO21  {AO21 AO211 AO31}
    OA21  {OA21 OA211 OA31}
    AO22  {AO22 AO221 AO222 AO32 AO33 AO331 AO332 MAJ}
    OA22  {OA22 OA221 OA222 OA33 OA331 OA332 OA333}
    XOR2  {XOR FA HA}
    XNOR2 {XNOR}
    SDFH  {SDFH DFF}
}
# The strong buffer is BUFx12f, the XOR gates are x1 since the updated kit bars the xp5 ones, and the scan flop
# is the block's most common one.
set sizes {
    INV INVx2 BUF BUFx2 BUFS BUFx12f NAND2 NAND2x1 NOR2 NOR2x1 AND2 AND2x2 OR2 OR2x2
    AOI21 AOI21x1 OAI21 OAI21x1 AOI22 AOI22x1 OAI22 OAI22x1 AO21 AO21x1 OA21 OA21x2 AO22 AO22x1
    OA22 OA22x2 XOR2 XOR2x1 XNOR2 XNOR2x1 SDFH SDFHx1
}

# MIX
# Family counts of the block's cells, and of their threshold flavours. Families are matched longest first, so
# that AOI21 is not counted as AO.
set family_of {}
dict for {type families} $types {
    foreach family $families {
        dict set family_of $family $type
    }
}
set families [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $family_of]]
set mix {}
set flavours {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+[0-9]*)[x_].*_ASAP7_75t_(L|R|SL)$} $master -> stem flavour]} {
        continue
    }
    foreach family $families {
        if {[string match $family* $stem]} {
            set type [dict get $family_of $family]
            dict incr mix $type
            dict incr flavours $flavour
            break
        }
    }
}
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
set counted [tcl::mathop::+ {*}[dict values $mix]]
puts $report "block cells by spare type ($counted cells), most common flavour $flavour"
dict for {type families} $types {
    puts $report [format "  %-6s %6d" $type [expr {[dict exists $mix $type] ? [dict get $mix $type] : 0}]]
}

# CONTROL LOGIC
# The centre of each control unit's cells after the first placement, and the clock of its spare flops.
set control {}
foreach {unit pattern clock} $::env(REVD_CONTROL_UNITS) {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
        incr count
    }
    if {!$count} {
        error "spares: control unit $unit matches no cell ($pattern)"
    }
    lappend control [list $unit [expr {$sum_x / $count}] [expr {$sum_y / $count}] $clock]
    puts $report [format "control unit %-12s %5d cells, centre (%.1f, %.1f), spare flops on %s" \
        $unit $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] $clock]
}

# ROWS
# Free sites of each row: taps, macros and placement blockages are taken.
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set site_width [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    lappend rows [dict create row $row x [lindex $origin 0] y [lindex $origin 1] step $site_width \
        sites [$row getSiteCount] height $height taken {}]
}
proc take {rows_name index from to} {
    upvar $rows_name rows
    set row [lindex $rows $index]
    dict lappend row taken [list $from $to]
    lset rows $index $row
}
proc take_box {rows_name x0 y0 x1 y1} {
    upvar $rows_name rows
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set row [lindex $rows $index]
        set row_y [dict get $row y]
        if {$y1 <= $row_y || $y0 >= $row_y + [dict get $row height]} {
            continue
        }
        set step [dict get $row step]
        set from [expr {int(floor(($x0 - [dict get $row x]) / double($step)))}]
        set to [expr {int(ceil(($x1 - [dict get $row x]) / double($step)))}]
        if {$to > 0 && $from < [dict get $row sites]} {
            take rows $index $from $to
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        continue
    }
    set box [$inst getBBox]
    take_box rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_box rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The free start nearest to site TARGET for a cell WIDTH sites wide, as {start distance}, or {} if none.
proc nearest_fit {row target width} {
    set taken [lsort -integer -index 0 [dict get $row taken]]
    set best {}
    set gap_start 0
    foreach interval [concat $taken [list [list [dict get $row sites] [dict get $row sites]]]] {
        lassign $interval from to
        if {$from - $gap_start >= $width} {
            set start [expr {max($gap_start, min($from - $width, $target - $width / 2))}]
            set distance [expr {abs($start + $width / 2 - $target)}]
            if {![llength $best] || $distance < [lindex $best 1]} {
                set best [list $start $distance]
            }
        }
        set gap_start [expr {max($gap_start, $to)}]
    }
    return $best
}

set masters {}
dict for {type size} $sizes {
    set master [$db findMaster ${size}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "spares: no master ${size}_ASAP7_75t_$flavour"
    }
    dict set masters $type $master
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavour]

# PLACE
# Each cell goes to the free site nearest the island's centre over the nearest rows, counted in um, so that
# an island grows as a compact block.
proc place_near {rows_name master cx cy units shift} {
    upvar $rows_name rows
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set row [lindex $rows $index]
        set row_cy [expr {([dict get $row y] + [dict get $row height] / 2.0) / $units}]
        set dy [expr {abs($row_cy - $cy)}]
        if {$dy > $shift} {
            continue
        }
        set step [dict get $row step]
        set width [expr {int(ceil([$master getWidth] / double($step)))}]
        set target [expr {int(round(($cx * $units - [dict get $row x]) / double($step)))}]
        set fit [nearest_fit $row $target $width]
        if {![llength $fit]} {
            continue
        }
        set dx [expr {[lindex $fit 1] * $step / double($units)}]
        set cost [expr {$dx + $dy}]
        if {$cost <= $shift && (![llength $best] || $cost < [lindex $best 0])} {
            set best [list $cost $index [lindex $fit 0] $width]
        }
    }
    if {![llength $best]} {
        return {}
    }
    lassign $best cost index start width
    take rows $index $start [expr {$start + $width}]
    set row [lindex $rows $index]
    return [list [expr {[dict get $row x] + $start * [dict get $row step]}] [dict get $row y] \
        [[dict get $row row] getOrient]]
}

# ISLANDS
# A grid with cells at most REVD_ISLAND_PITCH_UM apart in x and in y, centred on the core, and the control
# units' islands. A grid point on a macro moves to the nearest free row space within REVD_ISLAND_SHIFT_UM, or
# is dropped; the report lists both.
set pitch $::env(REVD_ISLAND_PITCH_UM)
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set levels [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $levels}]
set centres {}
for {set level 0} {$level < $levels} {incr level} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list grid [expr {$core_x0 + ($column + 0.5) * $step_x}] \
            [expr {$core_y0 + ($level + 0.5) * $step_y}] clk_core]
    }
}
set centres [concat $centres $control]
puts $report [format "grid %d x %d, pitch %.1f x %.1f um; %d control islands" $columns $levels $step_x $step_y [llength $control]]

# Centres with no room for a spare flop within the shift are dropped before the cells are shared out.
set kept {}
foreach centre $centres {
    lassign $centre kind cx cy clock
    set trial $rows
    if {[llength [place_near trial [dict get $masters SDFH] $cx $cy $units $::env(REVD_ISLAND_SHIFT_UM)]]} {
        lappend kept $centre
    } else {
        puts $report [format "island at (%.1f, %.1f) %s: no room within %s um, dropped" $cx $cy $kind $::env(REVD_ISLAND_SHIFT_UM)]
    }
}
set centres $kept

# Cells of one island, largest first, from the mix: every type at least once, the rest by share.
set spare_total $::env(REVD_SPARE_CELLS)
set island_count [llength $centres]
set per_island [expr {int(round(double($spare_total) / $island_count))}]
# Room for the ties, about one for every REVD_TIE_FANOUT tied inputs, is kept out of the recipe first.
set ties_per_island [expr {int(ceil(2.2 * $per_island / $::env(REVD_TIE_FANOUT)))}]
set shares {}
set free_count [expr {$per_island - $ties_per_island - [dict size $types]}]
set mix_total 0
dict for {type families} $types {
    set count [expr {[dict exists $mix $type] ? [dict get $mix $type] : 0}]
    dict set shares $type $count
    incr mix_total $count
}
set recipe {}
set remainders {}
set given 0
dict for {type count} $shares {
    set exact [expr {double($free_count) * $count / $mix_total}]
    dict set recipe $type [expr {1 + int(floor($exact))}]
    incr given [expr {int(floor($exact))}]
    lappend remainders [list $type [expr {$exact - floor($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $free_count} {
        break
    }
    dict incr recipe [lindex $entry 0]
    incr given
}
puts $report "island recipe ($per_island cells, $ties_per_island of them ties):"
dict for {type count} $recipe {
    puts $report [format "  %-6s %3d  %s_ASAP7_75t_%s" $type $count [dict get $sizes $type] $flavour]
}

# Tied inputs of one island, and the ties that they need.
set tied_inputs 0
dict for {type count} $recipe {
    foreach mterm [[dict get $masters $type] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} {
            incr tied_inputs $count
        }
    }
}
set ties_needed [expr {int(ceil(double($tied_inputs) / $::env(REVD_TIE_FANOUT)))}]
if {$ties_needed > $ties_per_island} {
    error "spares: $tied_inputs tied inputs need $ties_needed ties, and the recipe keeps room for $ties_per_island"
}
set ties_per_island $ties_needed
puts $report "island ties: $ties_per_island for $tied_inputs inputs"

# Island cells in placing order: flops, the strong buffer, then the rest, ties last.
set order [lmap entry [lsort -integer -decreasing -index 1 [lmap type [dict keys $recipe] {
    list $type [[dict get $masters $type] getWidth]
}]] { lindex $entry 0 }]

set scan_enable [[$block findBTerm scan_en] getNet]

set island 0
set placed_spares 0
foreach centre $centres {
    lassign $centre kind cx cy clock
    set name [format spare_i%02d $island]
    set clock_net [[$block findBTerm $clock] getNet]

    # A trial on a copy of the rows: an island that does not fit whole within the shift is dropped.
    set trial $rows
    set spots {}
    set fits 1
    foreach type $order {
        for {set k 0} {$k < [dict get $recipe $type]} {incr k} {
            set spot [place_near trial [dict get $masters $type] $cx $cy $units $::env(REVD_ISLAND_SHIFT_UM)]
            if {![llength $spot]} {
                set fits 0
                break
            }
            lappend spots [list $type $k $spot]
            if {[llength $spots] == 1} {
                # The island grows round its first and largest cell, wherever that found room.
                lassign $spot x y
                set cx [expr {($x + [[dict get $masters $type] getWidth] / 2.0) / $units}]
                set cy [expr {($y + [[dict get $masters $type] getHeight] / 2.0) / $units}]
            }
        }
        if {!$fits} {
            break
        }
    }
    for {set k 0} {$fits && $k < $ties_per_island} {incr k} {
        set spot [place_near trial $tie_master $cx $cy $units $::env(REVD_ISLAND_SHIFT_UM)]
        if {![llength $spot]} {
            set fits 0
            break
        }
        lappend spots [list TIELO $k $spot]
    }
    if {!$fits} {
        puts $report [format "island at (%.1f, %.1f) %s: no room within %s um, dropped" $cx $cy $kind $::env(REVD_ISLAND_SHIFT_UM)]
        continue
    }
    set rows $trial

    # Ties first, so that each spare input can take one in turn.
    set tie_nets {}
    set untouchable {}
    foreach spot $spots {
        lassign $spot type k location
        if {$type ne "TIELO"} {
            continue
        }
        set inst [odb::dbInst_create $block $tie_master ${name}_TIELO_$k]
        lassign $location x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set net [odb::dbNet_create $block ${name}_tie_$k]
        [$inst findITerm L] connect $net
        lappend tie_nets $net
        lappend untouchable $inst
    }
    set next_tie 0

    foreach spot $spots {
        lassign $spot type k location
        if {$type eq "TIELO"} {
            continue
        }
        set inst [odb::dbInst_create $block [dict get $masters $type] ${name}_${type}_$k]
        lassign $location x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach pin [$inst getITerms] {
            set mterm [$pin getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch [$mterm getName] {
                CLK { $pin connect $clock_net }
                SE { $pin connect $scan_enable }
                SI { }
                default {
                    $pin connect [lindex $tie_nets $next_tie]
                    set next_tie [expr {($next_tie + 1) % [llength $tie_nets]}]
                }
            }
        }
        # Flops stay free, so that the tree takes them as sinks and the stitch chains them.
        if {$type ne "SDFH"} {
            lappend untouchable $inst
        }
        incr placed_spares
    }

    # Sizing, buffering and removal leave the ties, their nets and the gates alone.
    foreach inst $untouchable {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts $report [format "island %s at (%.1f, %.1f) %s, flops on %s" $name $cx $cy $kind $clock]
    incr island
}
puts $report "$island islands, $placed_spares spare cells and [expr {$island * $ties_per_island}] ties"
close $report
puts "spares: $island islands, $placed_spares spare cells"

# Supplies of the new cells, and the chains through the spare flops.
global_connect
source $::env(FLOW_DIR)/scan_stitch.tcl
