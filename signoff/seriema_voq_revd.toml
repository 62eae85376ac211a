include = ["signoff/seriema_voq_revd.limits.toml", "signoff/seriema_voq_revc_design.toml", "signoff/bumps_revd.toml"]
design = "design_revd.json"

# The constraint audit at the slow corner takes close to an hour in each mode, as for release 1.0.
patience = 2

# Revision D: revision C with a pool of spare cells, the 1 GHz part's tape-out base (make VARIANT=revd).
[files]
synth = "build/flow/synth_revd/seriema_voq.v"
def = "build/flow/results/asap7/seriema_voq/revd/6_final.def"
gds = "build/flow/results/asap7/seriema_voq/revd/6_final.gds"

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

# DROP-IN FOR RELEASE 1.0
[frozen]
start = "signoff/seriema_voq_release10_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision D replaces release 1.0's views in the chip's 1 GHz part without a change to the chip's floorplan or routing"

# TARGETS OF THE REVISION
# Power outside the register files at TT on the workload within release 1.0's at 900 MHz (19.4 mW), hold at
# FF at least +5 ps in both modes, and cell area and placed cells against revision C's (run 27: 9,467.13 um2,
# 63,820).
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
figure = "cell_area_of_revc_pct"
value = "100 * cell_area_um2 / 9467.13"

[[goal]]
figure = "placed_cells_of_revc_pct"
value = "100 * placed_cells / 63820"

[[goal]]
figure = "placed_cells_of_estimate_pct"
value = "100 * placed_cells / 48000"
