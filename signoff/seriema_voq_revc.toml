include = ["signoff/seriema_voq_revc.limits.toml", "signoff/seriema_voq_revc_design.toml", "signoff/bumps_revc.toml"]
design = "design_revc.json"

# The constraint audit at the slow corner takes close to an hour in each mode, as for release 1.0.
patience = 2

# Revision C: revision B closed at a 1.000 ns clk_core period, on the updated kit (make VARIANT=revc).
[files]
synth = "build/flow/synth_revc/seriema_voq.v"
def = "build/flow/results/asap7/seriema_voq/revc/6_final.def"
gds = "build/flow/results/asap7/seriema_voq/revc/6_final.gds"

# CORNERS
# The updated kit, as for revision B (make kit).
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
reason = "revision C replaces release 1.0's views in the chip's 1 GHz part without a change to the chip's floorplan or routing"

# TARGETS OF THE REVISION
# Power outside the register files at TT on the workload within release 1.0's at 900 MHz (19.4 mW), hold at
# FF at least +5 ps, and cell area and placed cells against revision B's (run 24: 9,328.24 um2, 62,421).
[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 19.4

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "cell_area_of_revb_pct"
value = "100 * cell_area_um2 / 9328.24"

[[goal]]
figure = "placed_cells_of_revb_pct"
value = "100 * placed_cells / 62421"

[[goal]]
figure = "placed_cells_of_estimate_pct"
value = "100 * placed_cells / 48000"
