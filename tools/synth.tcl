# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
    read_lef $lef
}
flow_source $::env(SYNTH_RC_TCL)

# REGISTERS
# Registers pair by name with the RTL, keep their polarity and are not merged, so that scan swap, the
# equivalence check and sign-off's register checks see the registers that the RTL writes.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set_reset_inputs {rst_core_n hresetn}
set parameters {}
if {$::env(NUM_THRESH) ne ""} {
    lappend parameters -parameter NUM_THRESH=$::env(NUM_THRESH)
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_OUT)/stages {*}$::env(SYNTH_OPTIONS)
report_results
report_results > $::env(SYNTH_OUT)/results.txt
report_cell_usage -flat > $::env(SYNTH_OUT)/cell_usage.txt
report_estimate > $::env(SYNTH_OUT)/estimate.txt
write_netlist $::env(SYNTH_OUT)/$::env(DESIGN_NAME).v
