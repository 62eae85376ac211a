# SYNTHESIS
# Slow corner, all three thresholds, the register files last as black boxes with their Liberty timing.
# $(call synthesize,OUT_DIR,RTL_FILES,NUM_THRESH)
define synthesize
@echo "synthesis: $(DESIGN), NUM_THRESH $(if $(3),$(3),as in the RTL), into $(1)"
@mkdir -p $(1)
@SYNTH_LIBS="$(SLOW_LIBS)" \
SYNTH_DONT_USE="$(DONT_USE)" \
SYNTH_TECH_LEF=$(TECH_LEF) \
SYNTH_CELL_LEFS="$(CELL_LEFS)" \
SYNTH_RC_TCL=$(RC_TCL) \
SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
SYNTH_THREADS=$(THREADS) \
SYNTH_RTL="$(2)" \
SYNTH_SDC=$(FUNC_SDC) \
SYNTH_OUT=$(1) \
DESIGN_NAME=$(DESIGN) \
NUM_THRESH=$(3) \
gatesyn --run-record $(1)/run.json $(PROJECT_DIR)/tools/synth.tcl > $(1)/synth.log 2>&1 \
    || { tail -20 $(1)/synth.log; exit 1; }
@grep -E '^(cells|registers|area|worst slack) ' $(1)/synth.log
endef

TOOL_COMMANDS = gatesyn laypnr eqcheck poppy

# LAYOUT
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_RUN = $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit
# The tree builder spends skew on timing unless -max_skew bounds it, and -max_slew at the slow corner keeps
# the clock pins under 60 ps at the typical one. The router stops a route that has not closed in 40 minutes,
# with its violations left for the report.
CLOCK_MAX_SKEW_PS = 20
ORFS_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE) \
    CTS_ARGS='-max_skew $(CLOCK_MAX_SKEW_PS) -max_slew 55' \
    CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) \
    CLOCK_BALANCE_TCL=$(PROJECT_DIR)/tools/clock_balance.tcl \
    DETAILED_ROUTE_ARGS='-droute_end_iter 64 -droute_time_limit 2400 -verbose 1'

# The ECO's repair and extraction on the routed database. Without these options laypnr's repair_timing also
# moves frozen cells, rebuilds logic and pads about 930 ends that already meet the hold margin, and its
# extract_parasitics stops at the rewired nets, whose old wires no longer reach their pins.
ECO_REPAIR_TOOL_ARGS = -skip_cell_moves -skip_remap -skip_placing_again -hold_missed_only
ECO_EXTRACT_TOOL_ARGS = -allow_connection_faults
TOOL_LAYOUT_FILES = $(PROJECT_DIR)/tools/tools.mk $(PROJECT_DIR)/tools/clock_balance.tcl

# EQUIVALENCE
# The last netlist of the placement against the RTL in mode replace, with the synthesis stages as hints. Scan
# enable is held low and the scan outputs come off both sides, since the chains are stitched. With two clocks
# the control rule is off, so glitches on clocks and resets go unchecked. The register files are black boxes,
# compared at their pins. The checker refuses paths through links and inputs in its own folder, so it runs in
# the real folder with its inputs one level below.
# $(call equivalence,REAL_DIR,NETLIST,NUM_THRESH,STAGES)
CELL_LIBS = $(filter-out %fakeregfile_128x64.lib %fakeregfile_64x64.lib,$(SLOW_LIBS))
MACRO_MODELS = $(PROJECT_DIR)/macros/fakeregfile_128x64.v $(PROJECT_DIR)/macros/fakeregfile_64x64.v
define equivalence
@rm -rf $(1)
@mkdir -p $(1)/in
@gatesyn ref --top $(DESIGN) $(foreach lib,$(CELL_LIBS),--lib $(lib)) $(if $(3),-G NUM_THRESH=$(3)) \
    --blackbox fakeregfile_128x64 --blackbox fakeregfile_64x64 --remove-port scan_out \
    --findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL_FILES) $(MACRO_MODELS) > $(1)/ref.log 2>&1 \
    || { tail -20 $(1)/ref.log; exit 1; }
@tclsh $(PROJECT_DIR)/scripts/strip_port.tcl $(2) $(1)/in/net.v scan_out
@cp -r $(4) $(1)/in/stages
@printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(DESIGN)'" \
    "verilog_design2_top: '$(DESIGN)'" \
    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(CELL_LIBS),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['clk_core', 'hclk']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    "threads: $(THREADS)" \
    "budget_wall_s: 1800" \
    "report_json: report.json" \
    "log_file: eqcheck.log" > $(1)/job.yaml
@echo "equivalence: $(2) against the RTL in $(1)"
@cd $(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 $(1)/run.log; exit $$status
endef
comma := ,

# FOUR-STATE SIMULATION
# The reset and scan checks run bench tops of their own from unknown state. The top's name follows this command,
# then the sources and plusargs. Builds take four threads and one thread simulates.
FOUR_STATE_SIM = poppy sim --seed 1 --threads 1 --build-threads 4 --top

# NETLIST EQUIVALENCE
# A netlist against another of the same design, register by register and with every input free, scan
# included. The register files are black boxes, compared at their pins.
# $(call netlist_equivalence,REAL_DIR,GOLDEN,CANDIDATE,LIBS)
define netlist_equivalence
@rm -rf $(1)
@mkdir -p $(1)/in
@cp $(2) $(1)/in/golden.v
@cp $(3) $(1)/in/candidate.v
@echo "equivalence: $(3) against $(2) in $(1)"
@cd $(1) && eqcheck in/golden.v in/candidate.v --top $(DESIGN) $(foreach lib,$(4),--lib $(lib)) --paired \
    --clock clk_core --clock hclk --threads $(THREADS) --wall 1800 --report report.json --log eqcheck.log \
    > run.log 2>&1; status=$$?; tail -5 $(1)/run.log; exit $$status
endef
