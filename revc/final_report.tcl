source $::env(REVC_DIR)/extract.tcl

# FINAL TIMING ON SIGN-OFF'S PARASITICS
# The stage has just timed the router's own extraction. The hand-off SPEF and the stage's report and
# metrics are made again from sign-off's extraction of the same layout.
signoff_parasitics $::env(RESULTS_DIR)/6_final.spef $::env(NUM_CORES)

# CONSTRAINTS ON THE ROUTED TREE
# The port budgets count from the registers' mean clock arrival, which the constraints took from the tree
# before routing and the latency trim; the reference register then lay 10 ps off the routed mean. They are
# read again here, and the SPEF after them, since a load set after the SPEF is timed wrongly until it is
# read again.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
report_metrics 6 "finish"
