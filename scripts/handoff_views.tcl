read_db $::env(HANDOFF_DB)

# LEF ABSTRACT
# Every layer that the block uses is closed over its whole area, so the top routes nothing across it. Signal
# pins keep their edge shapes on M4 and M5, and the supplies their straps on M9.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# NETLISTS
# Masters without a signal pin (fillers, decaps, taps) carry no logic and stay out of the plain netlist. The
# netlist with supplies keeps all but the flow's fill cells, for comparison with the layout.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $::env(HANDOFF_FILL_CELLS) $::env(HANDOFF_PG_NETLIST)
