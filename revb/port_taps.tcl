# PORT INPUT REGISTERS
# The registers that capture the input ports are clocked late within the port window, and each input then
# takes two or three delay cells for hold at the fast corner. A leaf of the tree that clocks only such
# registers is fed from an earlier net of the tree, so that its registers come REVB_PORT_EARLY_PS sooner.
# Their other ends (the register files' write data, scan neighbours) take the same time from their hold
# margin, and the repair that follows pads the few that then miss.
set early $::env(REVB_PORT_EARLY_PS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Registers whose data pin the input ports reach through at most three cells of logic; reset, scan and
# clock ports aside.
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk_core|hclk|rst_core_n|hresetn|scan_en|scan_in)} [$bterm getName]]} {
        continue
    }
    set nets [list [$bterm getNet] 0]
    while {[llength $nets]} {
        set nets [lassign $nets net depth]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                if {[[$pin getMTerm] getName] eq "D"} {
                    dict set port_registers [$inst getName] 1
                }
            } elseif {$depth < 3 && ![$master isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet] [expr {$depth + 1}]
                    }
                }
            }
        }
    }
}
puts "port taps: [dict size $port_registers] port input registers"

# Leaves whose every sink is a port input register.
set leaves {}
foreach name [dict keys $port_registers] {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    dict set leaves [[$clock_pin getNet] getName] 1
}
set moved 0
set report [open $::env(REPORTS_DIR)/4_cts_port_taps.rpt w]
foreach clock [all_clocks] {
    set root [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    # The register files' own clock buffers are no taps.
    set taps {}
    foreach tap [tree_taps $root] {
        if {![string match *_clock_buffer [[$tap getInst] getName]]} {
            lappend taps $tap
        }
    }
    foreach leaf_name [dict keys $leaves] {
        set leaf [$block findNet $leaf_name]
        set driver ""
        foreach pin [$leaf getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set pure 1
        set sinks 0
        foreach pin [$leaf getITerms] {
            if {[$pin isInputSignal]} {
                if {![dict exists $port_registers [[$pin getInst] getName]]} {
                    set pure 0
                }
                incr sinks
            }
        }
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        if {!$pure || [lsearch -exact $taps $input] >= 0} {
            continue
        }
        set parent [$input getNet]
        if {[lsearch -exact [lmap tap $taps { $tap getNet }] $parent] < 0} {
            continue
        }
        set before [early_arrival $input]
        lassign [$input getAvgXY] ok x y
        set tap [best_tap [lsearch -all -inline -not -exact $taps $driver] [expr {$before - $early}] 0.0 $x $y $units]
        if {[$tap getNet] eq $parent} {
            continue
        }
        # The tree is kept from repair from here on; this step changes it on purpose.
        $buffer setDoNotTouch 0
        $input disconnect
        $input connect [$tap getNet]
        $buffer setDoNotTouch 1
        incr moved
        puts $report [format "%-30s %4d sinks  %-30s -> %-30s" [$buffer getName] $sinks [$parent getName] [[$tap getNet] getName]]
    }
}
estimate_parasitics -placement
puts $report "port taps: $moved leaves of port input registers fed from earlier nets"
close $report
puts "port taps: $moved leaves of port input registers fed from earlier nets"
