source $::env(FLOW_DIR)/cts_pre.tcl
source $::env(REVB_DIR)/repair.tcl
