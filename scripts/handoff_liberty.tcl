set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# PARASITICS
# The functional session extracts the corner's SPEF, and the shift-mode session of the same corner reads it
# (HANDOFF_SPEF_IN). The kit's extraction rules hold one model, so every corner takes model 0. Revision C
# extracts as sign-off does (HANDOFF_EXTRACT_TCL).
if {[info exists ::env(HANDOFF_SPEF_IN)] && $::env(HANDOFF_SPEF_IN) ne ""} {
    read_spef $::env(HANDOFF_SPEF_IN)
    set ::env(HANDOFF_SPEF) $::env(HANDOFF_SPEF_IN)
} elseif {[info exists ::env(HANDOFF_EXTRACT_TCL)] && $::env(HANDOFF_EXTRACT_TCL) ne ""} {
    source $::env(HANDOFF_EXTRACT_TCL)
    signoff_parasitics $::env(HANDOFF_SPEF) 4
} else {
    define_process_corner -ext_model_index 0 $::env(HANDOFF_RC_RULES)
    extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
    write_spef $::env(HANDOFF_SPEF)
    read_spef $::env(HANDOFF_SPEF)
}

# CONSTRAINTS
# The mode's constraints (functional or scan shift) are read from a copy without set_driving_cell, since the
# model would otherwise count the driving cell into every arc from an input.
set in [open $::env(HANDOFF_SDC)]
set lines [split [read $in] \n]
close $in
set kept {}
set command ""
set dropped 0
foreach line $lines {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[regexp {^\s*set_driving_cell\M} $command]} {
        incr dropped
    } else {
        append kept $command
    }
    set command ""
}
set out [open $::env(HANDOFF_SDC_COPY) w]
puts -nonewline $out $kept
close $out
puts "handoff: $dropped set_driving_cell commands left out of [file tail $::env(HANDOFF_SDC_COPY)]"

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_COPY)
set_propagated_clock [all_clocks]
# Port loads set after the SPEF count only once it is read again.
read_spef $::env(HANDOFF_SPEF)

# TIMING MODEL
# A model covers one mode at one corner, and its library name says which: ports that the mode's case analysis
# holds constant (scan enable, the chains' inputs and outputs in functional operation) get no timing in it.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $::env(HANDOFF_LIB)
