include = ["signoff/seriema_voq_revd1.limits.toml", "signoff/seriema_voq_revc_design.toml", "signoff/bumps_revd1.toml"]
design = "design_revd1.json"

# The constraint audit at the slow corner takes close to an hour in each mode, as for release 1.0.
patience = 2

# Revision D1: the function change of D1 on revision D's routed layout. The metal-only layout through the spare
# cells (make revd1-final) misses setup at SS by 0.75 ns (run 31), so D1 is the all-layer fallback (make
# revd1-fallback, run 32): its gates are new cells, its registers revision D's spare flops. Its netlist is
# proved against the patched RTL as resynthesized.
[files]
synth = "build/flow/synth_revd1/seriema_voq.v"
def = "build/revd1_fallback/6_final.def"
gds = "build/revd1_fallback/6_final.gds"

# CORNERS
# The updated kit, as for revisions B and C (make kit).
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/*_SS_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/*_TT_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/*_FF_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

# DROP-IN FOR REVISION D
# The fallback adds cells and moves fill, so its base layers change; its ports, pins, pin order and outline stay
# revision D's, and at least 90% of revision D's placed cells keep their place (goal below).
[frozen]
start = "build/flow/results/asap7/seriema_voq/revd/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "D1 replaces revision D's views in the chip's 1 GHz part without a change to the chip's floorplan or routing"

# TARGETS OF THE REVISION
# Power outside the register files at TT on the workload within release 1.0's at 900 MHz (19.4 mW), hold at
# FF at least +5 ps in both modes, and cell area and placed cells against revision D's (run 30: 9,672.12 um2,
# 65,046).
[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 19.4

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "cell_area_of_revd_pct"
value = "100 * cell_area_um2 / 9672.12"

[[goal]]
figure = "placed_cells_of_revd_pct"
value = "100 * placed_cells / 65046"

[[goal]]
figure = "placed_cells_of_estimate_pct"
value = "100 * placed_cells / 48000"

# Share of revision D's 65,046 placed cells (run 30) that keep their place; a removed cell counts as moved.
[[goal]]
figure = "unmoved_cells_pct"
value = "100 * (1 - (cells_moved + cells_removed) / 65046)"
min = 90
