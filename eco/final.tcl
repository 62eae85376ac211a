read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
global_connect
write_db $::env(ECO_DIR)/6_final.odb

# The DEF goes without routing obstructions, and the netlist without cells that have no signal pin (fill and
# taps), as the flow writes its own.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_DIR)/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog $::env(ECO_DIR)/6_final.v -remove_cells $physical
