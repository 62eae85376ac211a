set failures 0
proc check {ok text {detail ""}} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        if {$detail ne ""} {
            puts $detail
        }
        incr failures
    }
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# The mode's constraints are read afresh: every name in them must match an object.
with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
set unmatched [regexp -all -line -inline {^.*(?:WARNING|ERROR).*$} $sdc_messages]
check [expr {[llength $unmatched] == 0}] "[file tail $::env(CHECK_SDC)] matches objects in every command" [join $unmatched \n]

source $::env(CHECK_RC_TCL)
estimate_parasitics -placement
with_output_to_variable setup_messages { check_setup -verbose }
set gaps [regexp -all -line -inline {^Warning.*$} $setup_messages]
check [expr {[llength $gaps] == 0}] "no unconstrained endpoint, missing port delay, unclocked register or loop" [string range $setup_messages 0 3000]

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check [expr {[llength $macros] == 20}] "[llength $macros] macros (20 wanted)"
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend illegal "[$inst getName] not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend illegal "[$inst getName] is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] leaves the core"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
check [expr {[llength $illegal] == 0}] "every macro fixed, R0 or MY, inside the core and apart" [join $illegal \n]
# check_placement stops with an error on an illegal placement.
set illegal_placement [catch {check_placement -verbose} violations]
check [expr {!$illegal_placement && ($violations eq "" || $violations == 0)}] "placement is legal" $violations

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
check [expr {[llength $unconnected] == 0}] "every supply pin is on a supply net ([llength $unconnected] not)" [join [lrange $unconnected 0 19] \n]
foreach net {VDD VSS} {
    check [expr {![catch {check_power_grid -net $net} message]}] "power grid of $net is connected" $message
}

# SYNCHRONIZERS
# A first stage may settle for a whole cycle only if it feeds nothing but its second stage. Scan inputs are
# allowed, because they only load the net in shift.
proc functional_loads {net} {
    set loads {}
    foreach port [$net getBTerms] {
        lappend loads "port [$port getName]"
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$pin getMTerm] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[functional_loads [$out getNet]]
                }
            }
        } elseif {$pin_name ne "SI"} {
            lappend loads "[$inst getName]/$pin_name"
        }
    }
    return $loads
}

set first_stages 0
set stray_loads {}
foreach inst [$block getInsts] {
    if {![string match *sync_stage1* [$inst getName]]} {
        continue
    }
    incr first_stages
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        set loads [functional_loads [$pin getNet]]
        if {[llength $loads] != 1 || ![string match *sync_stage2*/D [lindex $loads 0]]} {
            lappend stray_loads "[$inst getName] drives [join $loads {, }]"
        }
    }
}
check [expr {$first_stages > 0 && [llength $stray_loads] == 0}] \
    "$first_stages synchronizer first stages, each feeding only its second stage" [join $stray_loads \n]

if {$failures} {
    puts "flow checks: $failures failed"
    exit 1
}
puts "flow checks: all passed"
