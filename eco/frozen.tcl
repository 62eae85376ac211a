# Cells (name -> master x y orient) and nets (name -> pins) of the record that eco/replace.tcl writes
proc read_frozen_record {path} {
    set ::frozen_cells {}
    set ::frozen_nets {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        switch [lindex $line 0] {
            cell { dict set ::frozen_cells [lindex $line 1] [lrange $line 2 end] }
            net { dict set ::frozen_nets [lindex $line 1] [lindex $line 2] }
        }
    }
    close $stream
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A frozen cell with its master and place; fillers count as unchanged too, since only new and resized cells
# may move.
proc is_unchanged {inst} {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        return 1
    }
    return [expr {[dict exists $::frozen_cells $name] && [dict get $::frozen_cells $name] eq [cell_state $inst]}]
}

# Every unchanged cell is LOCKED around a legalization and gets its own status back after it.
proc legalize_changed {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isPlaced] && [is_unchanged $inst]} {
            lappend held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    check_placement
}
