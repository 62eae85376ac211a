define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_DB)
read_spef -corner slow $::env(HANDOFF_SLOW_SPEF)
read_spef -corner fast $::env(HANDOFF_FAST_SPEF)

# MODE CONSTRAINTS
# The flow's own final SDC has the scan case analysis lifted for repair, so each mode is written afresh from
# its committed constraints on the built tree. Each port delay then names its reference register, and the
# file stands without the sign-off procedures that it sources.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC_OUT)
