# FINAL DATABASE
# The spliced DEF is D1's final layout as it stands. The database and the netlist are made from it, without the
# cells that have no signal pin (fill and taps), as the flow writes its own.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(REVD1_FINAL_DEF)
write_db $::env(REVD1_FINAL_DB)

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
write_verilog $::env(REVD1_FINAL_NETLIST) -remove_cells $physical
