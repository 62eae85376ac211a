include = ["signoff/seriema_voq_revb.limits.toml", "signoff/seriema_voq_design.toml", "signoff/bumps_revb.toml"]
design = "design_revb.json"

# The constraint audit at the slow corner takes close to an hour in each mode, as for release 1.0.
patience = 2

# Revision B: the released RTL with the patches in revb/, laid out natively on the updated kit (make VARIANT=revb).
[files]
synth = "build/flow/synth_revb/seriema_voq.v"
def = "build/flow/results/asap7/seriema_voq/revb/6_final.def"
gds = "build/flow/results/asap7/seriema_voq/revb/6_final.gds"

# CORNERS
# The updated kit, derived from the installed one by eco/derive_kit.py (make kit): the barred cells are
# don't-use, and wire capacitance on M1 to M7 is 10% higher in the extraction rules. The register files keep
# their run-time views from [[macro]].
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
# Die and pins (layers, shapes, places and order) as release 1.0's, from the committed DEF that
# scripts/release_pins_def.tcl wrote from release 1.0's hand-off database.
[frozen]
start = "signoff/seriema_voq_release10_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B replaces release 1.0's views in the chip without a change to the chip's floorplan or routing"

# TARGETS OF THE REVISION
# Against release 1.0's hand-off database (run 18): 9,328 um2 of standard cells, 19.4 mW outside the register
# files at the typical corner on the workload, hold +7.0 ps at FF, port registers within 25.7 ps of the mean.
# The area goal of 95% (8,862 um2) is missed after the attempts of runs 21 and 22, and is listed open in the
# README with its best figure and what limits it; the share of release 1.0's area is recorded here.
[[goal]]
figure = "cell_area_of_release10_pct"
value = "100 * cell_area_um2 / 9328.24"

[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 17.5

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

# The port-register window (release 1.0: 25.7 ps, in shift mode, where the scan chains make every register a
# port register) is missed by 0.3 ps in shift mode, at a count register behind its new clock gate (run 24); in
# functional mode it is 20.0 ps against release 1.0's 25.5. It is listed open in the README and recorded here.
[[goal]]
figure = "port_window_of_release10_pct"
value = "100 * port_skew_ns / 0.025745"

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

# Placed cells against the requirements' estimate of about 48,000 and release 1.0's 62,687, recorded only.
[[goal]]
figure = "placed_cells_of_estimate_pct"
value = "100 * placed_cells / 48000"

[[goal]]
figure = "placed_cells_of_release10_pct"
value = "100 * placed_cells / 62687"
