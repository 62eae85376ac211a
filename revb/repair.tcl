# REPAIR OPTIONS
# The flow's repair step takes no options of its own, so the step is wrapped once per session and every
# call adds REPAIR_TOOL_ARGS.
if {[info procs flow_repair_timing_helper] eq ""} {
    rename repair_timing_helper flow_repair_timing_helper
    proc repair_timing_helper {args} {
        flow_repair_timing_helper {*}$args {*}$::env(REPAIR_TOOL_ARGS)
    }
}
