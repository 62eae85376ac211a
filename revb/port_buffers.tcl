# PORT BUFFERS
# Repair may rebuild the logic behind an input port's buffer into the cone that the buffer fed, which leaves
# the port on logic pins. Every port that switches drives or is driven by a buffer of its own, so such a port
# gets one again, with its wires routed anew.
set block [ord::get_db_block]
global_route -start_incremental
set mended {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk_core|hclk)$} [$bterm getName]]} {
        continue
    }
    set loads {}
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        } elseif {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    if {[$bterm getIoType] eq "INPUT"} {
        if {![llength $loads]} {
            continue
        }
        if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
    } elseif {$driver eq "" || [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell $::env(REVB_PORT_BUFFER) -buffer_name port_buffer \
        -net_name port_buffer
    lappend mended [$bterm getName]
}
detailed_placement
global_route -end_incremental
puts "port buffers: [llength $mended] ports given a buffer again: $mended"
