# Mean clock arrival at the registers against release 1.0's, for each clock and corner, and the cells that
# move it: a chain of delay cells after each clock port, put in after the tree, and the threshold voltage of
# the chain and of each level of the tree, chosen on the routed layout.
set ::latency_scenes {SS slow FF fast}

# REFERENCE
# Lines of "clock corner ps", as make clock-arrival-reference writes them.
proc latency_targets {path} {
    set targets {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line clock corner value
        if {![string is double -strict $value]} {
            error "latency: unreadable line in $path: $line"
        }
        dict set targets $clock $corner $value
    }
    close $stream
    return $targets
}

# Mean arrival midway between early and late at the rising-edge registers of a clock in one corner, over
# every STRIDE-th register; a stride of 1 gives the figure that port budgets count from.
proc latency_now {clock corner {stride 1}} {
    set scene [dict get $::latency_scenes $corner]
    set clock [lindex [get_clocks $clock] 0]
    set head "([get_name $clock] ^) r "
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set sum 0.0
    set count 0
    set index 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[incr index] % $stride} {
            continue
        }
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            set sum [expr {$sum + ($early + $late) / 2 - $rise}]
            incr count
        }
    }
    if {!$count} {
        error "latency: no register of [get_name $clock] timed in $scene"
    }
    return [expr {$sum / $count}]
}

# Error of a clock against its targets, the worse corner first, in ps: positive when late.
proc latency_errors {clock targets offsets {stride 1}} {
    set errors {}
    foreach corner {SS FF} {
        set offset [expr {[dict exists $offsets $clock $corner] ? [dict get $offsets $clock $corner] : 0.0}]
        lappend errors [expr {[latency_now $clock $corner $stride] + $offset - [dict get $targets $clock $corner]}]
    }
    return $errors
}

proc latency_worst {errors} {
    return [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]]
}

# TREE
# The buffers and inverters of a clock by their level below the port; clock gates are no level and stay.
# ::trunk_levels is set to the number of levels above the first clock gate and the first register, whose
# cells every register's clock passes through.
proc clock_levels {clock} {
    set block [ord::get_db_block]
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set levels {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    set level 0
    set trunk 1000
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {![$pin isInputSignal] || [dict exists $seen [$inst getName]]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    set trunk [expr {min($trunk, $level)}]
                    continue
                }
                if {[regexp {^ICG} $master]} {
                    set trunk [expr {min($trunk, $level)}]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                    continue
                }
                if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    continue
                }
                dict set seen [$inst getName] 1
                dict lappend levels $level $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
        incr level
    }
    set ::trunk_levels $trunk
    return $levels
}

# The same cell in another threshold voltage: _R, _L or _SL.
proc vt_master {inst vt} {
    set name [regsub {_(L|R|SL)$} [[$inst getMaster] getName] "_$vt"]
    return [[ord::get_db] findMaster $name]
}

proc vt_of {inst} {
    regexp {_(L|R|SL)$} [[$inst getMaster] getName] -> vt
    return $vt
}

# The tree's cells are kept from repair, not from this choice.
proc swap_master {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}

proc set_vt {insts vt} {
    foreach inst $insts {
        set master [vt_master $inst $vt]
        if {$master eq "NULL"} {
            error "latency: no $vt flavour of [[$inst getMaster] getName]"
        }
        swap_master $inst $master
    }
}
