# usage: tclsh moved.tcl FROZEN_DEF ECO_DEF [LEAST_UNMOVED_PCT]
if {$argc < 2 || $argc > 3} {
    puts stderr "usage: tclsh moved.tcl FROZEN_DEF ECO_DEF \[LEAST_UNMOVED_PCT\]"
    exit 2
}

# Standard cells of a DEF but fill and taps: name -> {master x y orient}.
proc read_cells {path} {
    set stream [open $path]
    set cells {}
    set inside 0
    set entry ""
    while {[gets $stream line] >= 0} {
        if {!$inside} {
            set inside [regexp {^COMPONENTS\s+\d+} $line]
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} {
            set inside 2
            break
        }
        append entry " " $line
        if {![string match *\; [string trimright $line]]} {
            continue
        }
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $entry -> name master]} {
            error "moved: can't read component '$entry'"
        }
        set placed [regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> status x y orient]
        set entry ""
        if {[regexp {^(FILLER|TAPCELL|fakeregfile)} $master]} {
            continue
        }
        if {!$placed} {
            error "moved: $name in $path is not placed"
        }
        dict set cells $name [list $master $x $y $orient]
    }
    close $stream
    if {$inside != 2} {
        error "moved: no complete COMPONENTS section in $path"
    }
    return $cells
}

lassign $argv frozen_path eco_path least
set frozen [read_cells $frozen_path]
set eco [read_cells $eco_path]

set same 0
set moved 0
set resized 0
set removed 0
dict for {name state} $frozen {
    if {![dict exists $eco $name]} {
        incr removed
        continue
    }
    lassign $state master x y orient
    lassign [dict get $eco $name] new_master new_x new_y new_orient
    if {[list $x $y $orient] ne [list $new_x $new_y $new_orient]} {
        incr moved
    } elseif {$master ne $new_master} {
        incr resized
    } else {
        incr same
    }
}
set added 0
dict for {name state} $eco {
    if {![dict exists $frozen $name]} {
        incr added
    }
}

set total [dict size $frozen]
puts [format "%-34s %7s %7s" "frozen standard cells" $total 100.0%]
foreach {label count} [list "same place and master" $same "moved" $moved "resized in place" $resized "removed" $removed] {
    puts [format "  %-32s %7d %6.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "%-34s %7d" "new cells" $added]
puts [format "unmoved share: %.2f%% at their frozen place, %.2f%% with their frozen master too" \
    [expr {100.0 * ($same + $resized) / $total}] [expr {100.0 * $same / $total}]]

# A replaced or moved cell counts against the share.
if {$least ne ""} {
    set share [expr {100.0 * ($same + $resized) / $total}]
    if {$share < $least} {
        puts [format "FAIL  unmoved share %.2f%%, under %s%%" $share $least]
        exit 1
    }
    puts [format "pass  unmoved share %.2f%%, at least %s%%" $share $least]
}
