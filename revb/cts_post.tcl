source $::env(FLOW_DIR)/cts_post.tcl
source $::env(REVB_DIR)/clock_latency.tcl

# CLOCK LATENCY
# Release 1.0's views fix where the chip's clock meets the block, so each clock's mean arrival at the
# registers must stay within 10 ps of release 1.0's (design review B2). A tree built anew lands anywhere
# from 60 ps early to 50 ps late. A chain of delay cells after the port brings an early one to a little past
# its target, and the routed layout takes back the rest by the chain's threshold voltage (revb/latency.tcl).
# The placement estimate reads later than extraction by REVB_LATENCY_OFFSETS, measured on trial layouts.
# A chain cell drives every root buffer of its clock, so a weak delay cell with several of them to drive can
# land far past the aim: it is then taken out and the next, stronger cell tried.
set ::latency_chain_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R \
    BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

proc latency_remove {inserted} {
    set inst [[ord::get_db_block] findInst [$inserted getName]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst} {
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $kept
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set targets [latency_targets $::env(REVB_ARRIVAL_REFERENCE)]
set offsets {}
foreach {clock ss ff} $::env(REVB_LATENCY_OFFSETS) {
    dict set offsets $clock SS $ss
    dict set offsets $clock FF $ff
}
set aim $::env(REVB_LATENCY_AIM_PS)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/4_cts_latency.rpt w]
estimate_parasitics -placement

foreach clock [dict keys $targets] {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set bterm [$block findBTerm $port]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]

    set errors [latency_errors $clock $targets $offsets]
    puts $report [format "%-8s before   SS %+6.1f ps  FF %+6.1f ps" $clock {*}$errors]
    set count 0
    while {[lindex $errors 0] < $aim - 6.0 && $count < 10} {
        set need [expr {$aim - [lindex $errors 0]}]
        set first [expr {$need > 45 ? 0 : ($need > 25 ? 1 : 2)}]
        set placed 0
        foreach cell [lrange $::latency_chain_cells $first end] {
            set x [expr {$x - 1.0}]
            set inst [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -location [list $x $y] \
                -buffer_name ${clock}_latency -net_name ${clock}_latency]
            estimate_parasitics -placement
            set tried [latency_errors $clock $targets $offsets]
            puts $report [format "%-8s + %-22s SS %+6.1f ps  FF %+6.1f ps" $clock $cell {*}$tried]
            if {[lindex $tried 0] <= $aim + 6.0} {
                $inst setDoNotTouch 1
                set errors $tried
                set placed 1
                break
            }
            latency_remove $inst
            estimate_parasitics -placement
            puts $report [format "%-8s - %-22s past the aim, taken out" $clock $cell]
        }
        if {!$placed} {
            break
        }
        incr count
    }
}
close $report
detailed_placement
estimate_parasitics -placement
