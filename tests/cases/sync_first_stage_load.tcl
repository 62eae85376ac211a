# Moves the input of the ing0_ready port buffer onto the first stage of the core reset synchronizer, so that
# the flow checks' synchronizer rule has a netlist to fail on. Reads CHECK_DB_IN and writes CHECK_DB_OUT.
read_db $::env(CHECK_DB_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *u_rst_core*sync_stage1* [$inst getName]]} {
        set first_stage $inst
    }
}
foreach pin [$first_stage getITerms] {
    if {[$pin isOutputSignal]} {
        set first_net [$pin getNet]
    }
}

foreach pin [[$block findNet ing0_ready] getITerms] {
    if {[$pin isOutputSignal]} {
        set port_buffer [$pin getInst]
    }
}
foreach pin [$port_buffer getITerms] {
    if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $first_net
        puts "[$port_buffer getName]/[[$pin getMTerm] getName] now on [$first_net getName]"
        break
    }
}

write_db $::env(CHECK_DB_OUT)
