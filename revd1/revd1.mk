# METAL REVISION D1
# D1's change made through revision D's spare cells and the routing layers alone, as stages on revision D's
# final routed database: the patch synthesized on spare types, mapped onto free spares, the changed nets
# routed with every other net held, and the final views. Each stage reruns when its inputs change in content.
REVD1_START = $(BUILD)/results/asap7/$(DESIGN)/revd
REVD1_LOGS = $(REVD1_BUILD)/logs
REVD1_REPORTS = $(REVD1_BUILD)/reports
REVD1_SCRIPTS = $(PROJECT_DIR)/revd1
REVD1_THREADS = 4
REVD1_RUN = $(subst -threads $(THREADS) ,-threads $(REVD1_THREADS) ,$(LAYOUT_RUN))
REVD1_LIBS = $(ECO_KIT_SLOW_LIBS)
REVD1_SYNTH = $(BUILD)/synth_revd1/$(DESIGN).v

# PATCH ON SPARE TYPES
# The patch may use every spare type of revision D but AO21 and OA21. With them, synthesis asked for 25 AO21
# and 14 OA21 against one of each in an island, and the mapped cells lay 36.7 um from their aims on average,
# against 22.7 um without them (run 31).
REVD1_BARRED_TYPES = AO21 OA21
REVD1_PATCH_DIR = $(REVD1_BUILD)/patch

$(REVD1_STAMPS)/patch.hash: FORCE
	@mkdir -p $(REVD1_STAMPS)
	@$(STAMP) $@ $(REVD1_SCRIPTS)/patch.sv $(REVD1_SCRIPTS)/patch.sdc $(PROJECT_DIR)/tools/revd1.mk $(REVD1_START)/6_final.def \
	    REVD1_BARRED_TYPES='$(REVD1_BARRED_TYPES)'

# The allowed masters are those of revision D's spares, a spare scan flop standing for the plain flop that
# synthesis maps to.
$(REVD1_PATCH_DIR)/patch.v: $(REVD1_STAMPS)/patch.hash
	@test -f $(REVD1_START)/6_final.def || { echo "revd1: no revision D layout, run make VARIANT=revd final"; exit 1; }
	@mkdir -p $(REVD1_BUILD)
	@sed -n 's/^ *- spare_i[0-9]*_\([A-Z0-9]*\)_[0-9]* \([A-Za-z0-9_]*\) .*/\1 \2/p' $(REVD1_START)/6_final.def \
	    | sort -u | grep -v -E '^($(subst $(eval) ,|,TIELO $(REVD1_BARRED_TYPES))) ' | cut -d ' ' -f 2 \
	    | sed 's/^SDFHx/DFFHQNx/' > $(REVD1_BUILD)/patch_cells.txt
	@test -s $(REVD1_BUILD)/patch_cells.txt || { echo "revd1: no spare in $(REVD1_START)/6_final.def"; exit 1; }
	$(call revd1_patch_synthesis,$(REVD1_PATCH_DIR),$(REVD1_SCRIPTS)/patch.sv,revd1_patch,$(REVD1_BUILD)/patch_cells.txt,$(REVD1_SCRIPTS)/patch.sdc)
	@cp $(REVD1_BUILD)/patch_cells.txt $(REVD1_PATCH_DIR)/

# MAP ONTO SPARES
$(REVD1_STAMPS)/map.hash: FORCE
	@mkdir -p $(REVD1_STAMPS)
	@$(STAMP) $@ $(REVD1_SCRIPTS)/map_spares.tcl $(REVD1_SCRIPTS)/patch_ports.txt $(REVD1_START)/6_final.odb \
	    $(TOOL_LAYOUT_FILES)

$(REVD1_BUILD)/1_patched.def: $(REVD1_PATCH_DIR)/patch.v $(REVD1_STAMPS)/map.hash
	@mkdir -p $(REVD1_LOGS) $(REVD1_REPORTS)
	REVD1_LIBS='$(REVD1_LIBS)' REVD1_START_DB=$(REVD1_START)/6_final.odb \
	REVD1_PATCH_NETLIST=$(REVD1_PATCH_DIR)/patch.v REVD1_PORT_MAP=$(REVD1_SCRIPTS)/patch_ports.txt \
	REVD1_MAP_REPORT=$(REVD1_REPORTS)/map.rpt REVD1_CLOCK=clk_core \
	REVD1_CHANGED_NETS=$(REVD1_BUILD)/changed_nets.txt REVD1_PATCHED_DB=$(REVD1_BUILD)/1_patched.odb \
	REVD1_PATCHED_DEF=$@.new REVD1_PATCHED_NETLIST=$(REVD1_BUILD)/1_patched.v \
	    $(REVD1_RUN) $(REVD1_SCRIPTS)/map_spares.tcl > $(REVD1_LOGS)/1_map.log 2>&1 \
	    || { rm -f $@.new; tail -20 $(REVD1_LOGS)/1_map.log; exit 1; }
	@mv $@.new $@
	@tail -14 $(REVD1_REPORTS)/map.rpt

.PHONY: revd1-patch revd1-map
revd1-patch: $(REVD1_PATCH_DIR)/patch.v
revd1-map: $(REVD1_BUILD)/1_patched.def

# ROUTE THE CHANGED NETS
# Every other net is held as it is (tools/revd1_route.mk). The new wires stay on M5 and below, so that M6 and
# M7 keep revision D's masks where no changed net had wire there before.
REVD1_ROUTE_MAX_LAYER = M5

$(REVD1_STAMPS)/route.hash: FORCE
	@mkdir -p $(REVD1_STAMPS)
	@$(STAMP) $@ $(REVD1_SCRIPTS)/route_changed.tcl $(REVD1_SCRIPTS)/splice_routes.py \
	    $(PROJECT_DIR)/tools/revd1_route.mk $(REVD1_START)/6_final.def REVD1_ROUTE_MAX_LAYER=$(REVD1_ROUTE_MAX_LAYER)

$(REVD1_BUILD)/2_routed.def: $(REVD1_BUILD)/1_patched.def $(REVD1_STAMPS)/route.hash
	$(MAKE) --no-print-directory revd1-route ROUTE_START_DEF=$(REVD1_START)/6_final.def \
	    ROUTE_PATCHED_DEF=$(REVD1_BUILD)/1_patched.def ROUTE_CHANGED_NETS=$(REVD1_BUILD)/changed_nets.txt \
	    ROUTE_OUT_DEF=$@ ROUTE_WORK=$(REVD1_BUILD)/route ROUTE_MAX_LAYER=$(REVD1_ROUTE_MAX_LAYER)

# FINAL VIEWS
$(REVD1_BUILD)/6_final.def: $(REVD1_BUILD)/2_routed.def
	cp $< $@

$(REVD1_BUILD)/6_final.odb $(REVD1_BUILD)/6_final.v &: $(REVD1_BUILD)/6_final.def $(REVD1_SCRIPTS)/final.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' REVD1_FINAL_DEF=$< REVD1_FINAL_DB=$(REVD1_BUILD)/6_final.odb \
	REVD1_FINAL_NETLIST=$(REVD1_BUILD)/6_final.v \
	    $(REVD1_RUN) $(REVD1_SCRIPTS)/final.tcl > $(REVD1_LOGS)/6_final.log 2>&1 \
	    || { rm -f $(REVD1_BUILD)/6_final.odb $(REVD1_BUILD)/6_final.v; tail -20 $(REVD1_LOGS)/6_final.log; exit 1; }

# The flow's own GDS merge, in a variant of its own whose results are build/revd1, so that the technology file
# finds the LEFs from the DEF's folder.
$(REVD1_BUILD)/6_final.gds: $(REVD1_BUILD)/6_final.def
	@mkdir -p $(REVD1_BUILD)/orfs/logs/asap7/$(DESIGN)/revd1
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) FLOORPLAN_MK=$(BUILD)/revd_floorplan.mk \
	    WORK_HOME=$(REVD1_BUILD)/orfs FLOW_VARIANT=revd1 RESULTS_DIR=$(REVD1_BUILD) NUM_CORES=$(REVD1_THREADS) \
	    $(ORFS_TOOL_VARS) do-gds > $(REVD1_LOGS)/6_gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(REVD1_LOGS)/6_gds.log; exit 1; }

.PHONY: revd1-route-stage revd1-final
revd1-route-stage: $(REVD1_BUILD)/2_routed.def
revd1-final: $(REVD1_BUILD)/6_final.odb $(REVD1_BUILD)/6_final.gds

# TIMING
# Each corner and mode on OpenROAD's extraction (revc/extract.tcl), as sign-off extracts.
REVD1_TIMING_LIBS_SS = $(ECO_KIT_SLOW_LIBS)
REVD1_TIMING_LIBS_FF = $(ECO_KIT_FAST_LIBS)

# $(call revd1_timing,CORNER)
define revd1_timing
REVD1_TIMING_LIBS='$(REVD1_TIMING_LIBS_$(1))' REVD1_TIMING_DB=$(REVD1_BUILD)/6_final.odb REVD1_TIMING_CORNER=$(1) \
REVD1_EXTRACT_TCL=$(PROJECT_DIR)/revc/extract.tcl TECH_LEF=$(TECH_LEF) SC_LEF='$(CELL_LEFS)' \
SET_RC_TCL=$(KIT_DIR)/setRC.tcl RCX_RULES=$(ECO_RULES_derived) REVD1_TIMING_SPEF=$(REVD1_BUILD)/6_final_$(1).spef \
REVD1_SDC_func=$(PROJECT_DIR)/constraints/func_revc.sdc REVD1_SDC_shift=$(PROJECT_DIR)/constraints/shift.sdc \
REVD1_TIMING_REPORT=$(REVD1_REPORTS)/timing_$(1).rpt \
    $(REVD1_RUN) $(REVD1_SCRIPTS)/timing.tcl > $(REVD1_LOGS)/timing_$(1).log 2>&1 \
    || { tail -20 $(REVD1_LOGS)/timing_$(1).log; exit 1; }
endef

$(REVD1_REPORTS)/timing.rpt: $(REVD1_BUILD)/6_final.odb $(REVD1_SCRIPTS)/timing.tcl
	$(call revd1_timing,SS)
	$(call revd1_timing,FF)
	cat $(REVD1_REPORTS)/timing_SS.rpt $(REVD1_REPORTS)/timing_FF.rpt > $@

.PHONY: revd1-timing
revd1-timing: $(REVD1_REPORTS)/timing.rpt
	@grep -E 'worst|limits' $<
