# usage: tclsh fallback_new_cells.tcl START_DEF FINAL_DEF
if {$argc != 2} {
    puts stderr "usage: tclsh fallback_new_cells.tcl START_DEF FINAL_DEF"
    exit 2
}

# Standard cells of a DEF but fill and taps: name -> master.
proc read_masters {path} {
    set stream [open $path]
    set cells {}
    set inside 0
    while {[gets $stream line] >= 0} {
        if {!$inside} {
            set inside [regexp {^COMPONENTS\s+\d+} $line]
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} {
            set inside 2
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master] && ![regexp {^(FILLER|TAPCELL)} $master]} {
            dict set cells $name $master
        }
    }
    close $stream
    if {$inside != 2} {
        error "new cells: no complete COMPONENTS section in $path"
    }
    return $cells
}

lassign $argv start_path final_path
set start [read_masters $start_path]
set final [read_masters $final_path]

# NEW CELLS BY MASTER AND THRESHOLD
set masters {}
set thresholds {}
dict for {name master} $final {
    if {[dict exists $start $name]} {
        continue
    }
    dict incr masters $master
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        error "new cells: no threshold in $master"
    }
    dict incr thresholds [dict get {L LVT R RVT SL SLVT} $vt]
}
set total 0
puts [format "%-26s %5s" master cells]
foreach master [lsort [dict keys $masters]] {
    puts [format "%-26s %5d" $master [dict get $masters $master]]
    incr total [dict get $masters $master]
}
puts [format "%-26s %5d" total $total]
puts ""
puts [format "%-26s %5s" threshold cells]
foreach vt {LVT RVT SLVT} {
    puts [format "%-26s %5d" $vt [expr {[dict exists $thresholds $vt] ? [dict get $thresholds $vt] : 0}]]
}

# CELLS THAT CHANGED MASTER
set resized 0
dict for {name master} $start {
    if {[dict exists $final $name] && [dict get $final $name] ne $master} {
        incr resized
    }
}
puts ""
puts "cells of the start layout with another master: $resized"
