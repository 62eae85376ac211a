include = ["signoff/seriema_voq_eco.limits.toml", "signoff/seriema_voq_design.toml", "signoff/bumps.toml"]
design = "design.json"

# The constraint audit at the slow corner takes close to an hour in each mode, as for the frozen block.
patience = 2

# The ECO's routed database under the updated kit. Its netlist is proved against the frozen block's final
# netlist, which the ECO starts from.
[files]
synth = "build/flow/results/asap7/seriema_voq/base/6_final.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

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

# FROZEN LAYOUT
# The ECO replaces the barred cells and repairs timing by sizing and buffering, so the netlist and placement
# change in places. Ports, pin shapes and order, the outline and the clock tree stay as frozen.
[frozen]
start = "build/flow/results/asap7/seriema_voq/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "kit-update ECO on the frozen routed block"

# ECO TARGETS
# Share of the frozen block's 62,458 placed cells (taps and fill aside, run 15) that keep their place. A
# replaced cell counts as removed.
[[goal]]
figure = "unmoved_cells_pct"
value = "100 * (1 - (cells_moved + cells_removed) / 62458)"
min = 90
