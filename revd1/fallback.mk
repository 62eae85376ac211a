# METAL REVISION D1: ALL-LAYER FALLBACK
# D1's change as an ECO on revision D's final routed database with new cells of any layer: the patch
# synthesized on the layout's library, its registers on revision D's spare scan flops, its gates placed as new
# cells near their aims, repaired and routed, and the final views. It stands for D1 where the metal-only
# layout misses timing, and is listed as a miss of the metal-only target. Its stages read revision D's final
# database, revision D1's patch and the derived kit, and write only build/revd1_fallback.
REVD1_FALLBACK_BUILD = $(PROJECT_DIR)/build/revd1_fallback
REVD1_FALLBACK_STAMPS = $(REVD1_FALLBACK_BUILD)/stamps
REVD1_FALLBACK_LOGS = $(REVD1_FALLBACK_BUILD)/logs
REVD1_FALLBACK_REPORTS = $(REVD1_FALLBACK_BUILD)/reports
REVD1_FALLBACK_START = $(BUILD)/results/asap7/$(DESIGN)/revd
REVD1_FALLBACK_THREADS = 4
REVD1_FALLBACK_RUN = $(subst -threads $(THREADS) ,-threads $(REVD1_FALLBACK_THREADS) ,$(LAYOUT_RUN))
REVD1_FALLBACK_SCRIPTS = $(PROJECT_DIR)/revd1

include $(PROJECT_DIR)/tools/revd1_fallback.mk

.PHONY: revd1-fallback-patch revd1-fallback-place revd1-fallback-repair revd1-fallback-route revd1-fallback-timing-check \
    revd1-fallback-timing-case revd1-fallback revd1-fallback-timing revd1-fallback-moved revd1-fallback-masks \
    revd1-fallback-figures

# PATCH ON THE LAYOUT'S LIBRARY
# Every cell that the flow may place is allowed, but for scan flops: the patch's registers are revision D's
# spare scan flops, so synthesis maps to plain flops of the same polarity. The updated kit's barred cells are
# added where the variant has not added them.
REVD1_FALLBACK_DONT_USE = $(LAYOUT_DONT_USE) SDF*$(if $(BARRED_CELLS),, $(file < $(KIT_DIR)/dont_use.txt))
REVD1_FALLBACK_PATCH = $(REVD1_FALLBACK_BUILD)/patch

$(REVD1_FALLBACK_STAMPS)/patch.hash: FORCE
	@mkdir -p $(REVD1_FALLBACK_STAMPS)
	@$(STAMP) $@ $(REVD1_FALLBACK_SCRIPTS)/patch.sv $(REVD1_FALLBACK_SCRIPTS)/fallback_patch.sdc \
	    $(PROJECT_DIR)/tools/revd1_fallback.mk $(KIT_DIR)/dont_use.txt \
	    REVD1_FALLBACK_DONT_USE='$(REVD1_FALLBACK_DONT_USE)'

$(REVD1_FALLBACK_PATCH)/patch.v: $(REVD1_FALLBACK_STAMPS)/patch.hash
	@test -f $(KIT_DIR)/dont_use.txt || { echo "fallback: no derived kit, run make kit"; exit 1; }
	$(call revd1_fallback_synthesis,$(REVD1_FALLBACK_PATCH),$(REVD1_FALLBACK_SCRIPTS)/patch.sv,revd1_patch,$(REVD1_FALLBACK_DONT_USE),$(REVD1_FALLBACK_SCRIPTS)/fallback_patch.sdc)

revd1-fallback-patch: $(REVD1_FALLBACK_PATCH)/patch.v

# NEW CELLS AND SPARE FLOPS
$(REVD1_FALLBACK_STAMPS)/place.hash: FORCE
	@mkdir -p $(REVD1_FALLBACK_STAMPS)
	@$(STAMP) $@ $(REVD1_FALLBACK_SCRIPTS)/fallback_place.tcl $(PROJECT_DIR)/eco/frozen.tcl \
	    $(REVD1_FALLBACK_SCRIPTS)/patch_ports.txt $(REVD1_FALLBACK_START)/6_final.odb $(TOOL_LAYOUT_FILES)

$(REVD1_FALLBACK_BUILD)/1_place.odb: $(REVD1_FALLBACK_PATCH)/patch.v $(REVD1_FALLBACK_STAMPS)/place.hash
	@test -f $(REVD1_FALLBACK_START)/6_final.odb || { echo "fallback: no revision D layout, run make VARIANT=revd final"; exit 1; }
	@mkdir -p $(REVD1_FALLBACK_LOGS) $(REVD1_FALLBACK_REPORTS)
	REVD1_FALLBACK_LIBS='$(ECO_KIT_SLOW_LIBS)' REVD1_FALLBACK_START_DB=$(REVD1_FALLBACK_START)/6_final.odb \
	REVD1_FALLBACK_PATCH_NETLIST=$< REVD1_FALLBACK_PORT_MAP=$(REVD1_FALLBACK_SCRIPTS)/patch_ports.txt \
	REVD1_FALLBACK_CLOCK=clk_core REVD1_FALLBACK_RECORD=$(REVD1_FALLBACK_BUILD)/revd_record.txt \
	REVD1_FALLBACK_REPORT=$(REVD1_FALLBACK_REPORTS)/1_place.rpt \
	REVD1_FALLBACK_PATCH_NETS=$(REVD1_FALLBACK_BUILD)/patch_nets.txt REVD1_FALLBACK_DB_OUT=$@ \
	    $(REVD1_FALLBACK_RUN) $(REVD1_FALLBACK_SCRIPTS)/fallback_place.tcl > $(REVD1_FALLBACK_LOGS)/1_place.log 2>&1 \
	    || { rm -f $@; tail -20 $(REVD1_FALLBACK_LOGS)/1_place.log; exit 1; }
	@grep -E '^fallback:|DPL-' $(REVD1_FALLBACK_LOGS)/1_place.log
	@tail -3 $(REVD1_FALLBACK_REPORTS)/1_place.rpt

revd1-fallback-place: $(REVD1_FALLBACK_BUILD)/1_place.odb

# REPAIR
# Both corners on placement estimates, since the patch's nets have no wires yet, with the ECO's margins. Only
# the new cells and the patch's nets may change, and the repair may not move a cell or rebuild logic
# (ECO_REPAIR_TOOL_ARGS).
REVD1_FALLBACK_REPAIR_SETTINGS = REVD1_FALLBACK_DONT_USE='$(BASE_HOLD_DONT_USE) $(file < $(KIT_DIR)/dont_use.txt)' \
    REVD1_FALLBACK_SETUP_MARGIN=25 REVD1_FALLBACK_HOLD_MARGIN=10 REVD1_FALLBACK_SLEW_MARGIN=10 \
    REVD1_FALLBACK_CAP_MARGIN=10 REVD1_FALLBACK_REPAIR_TOOL_ARGS='$(ECO_REPAIR_TOOL_ARGS)'

$(REVD1_FALLBACK_STAMPS)/repair.hash: FORCE
	@mkdir -p $(REVD1_FALLBACK_STAMPS)
	@$(STAMP) $@ $(REVD1_FALLBACK_SCRIPTS)/fallback_repair.tcl $(PROJECT_DIR)/eco/frozen.tcl $(KIT_FILES) \
	    $(PROJECT_DIR)/constraints/func_revc.sdc /opt/signoff/sdc.tcl $(TOOL_LAYOUT_FILES) \
	    $(REVD1_FALLBACK_REPAIR_SETTINGS)

$(REVD1_FALLBACK_BUILD)/2_repair.odb: $(REVD1_FALLBACK_BUILD)/1_place.odb $(REVD1_FALLBACK_STAMPS)/repair.hash
	REVD1_FALLBACK_DB_IN=$< REVD1_FALLBACK_DB_OUT=$@ REVD1_FALLBACK_RECORD=$(REVD1_FALLBACK_BUILD)/revd_record.txt \
	REVD1_FALLBACK_SLOW_LIBS='$(ECO_KIT_SLOW_LIBS)' REVD1_FALLBACK_FAST_LIBS='$(ECO_KIT_FAST_LIBS)' \
	REVD1_FALLBACK_RC_TCL='$(ECO_RC_derived)' REVD1_FALLBACK_SDC=$(PROJECT_DIR)/constraints/func_revc.sdc \
	REVD1_FALLBACK_PATCH_NETS=$(REVD1_FALLBACK_BUILD)/patch_nets.txt $(REVD1_FALLBACK_REPAIR_SETTINGS) \
	    $(REVD1_FALLBACK_RUN) $(REVD1_FALLBACK_SCRIPTS)/fallback_repair.tcl > $(REVD1_FALLBACK_LOGS)/2_repair.log 2>&1 \
	    || { rm -f $@; tail -20 $(REVD1_FALLBACK_LOGS)/2_repair.log; exit 1; }
	@grep -E '^repair|RSZ-00(32|51)' $(REVD1_FALLBACK_LOGS)/2_repair.log

revd1-fallback-repair: $(REVD1_FALLBACK_BUILD)/2_repair.odb

# ROUTING
# The ECO's routing stage (eco/route.tcl): every net whose pins differ from revision D's, or any of whose cells
# is new or moved, loses its wires and is routed again, then antenna repair, fill and supply connections.
$(REVD1_FALLBACK_STAMPS)/route.hash: FORCE
	@mkdir -p $(REVD1_FALLBACK_STAMPS)
	@$(STAMP) $@ $(ECO_SCRIPTS)/route.tcl $(ECO_SCRIPTS)/frozen.tcl $(KIT_FILES) $(MACRO_LIBS) \
	    $(PROJECT_DIR)/flow/final_rc.tcl $(PROJECT_DIR)/constraints/func_revc.sdc $(ECO_ROUTE_SETTINGS)

$(REVD1_FALLBACK_BUILD)/3_route.odb: $(REVD1_FALLBACK_BUILD)/2_repair.odb $(REVD1_FALLBACK_STAMPS)/route.hash
	ECO_DB_IN=$< ECO_DB_OUT=$@ ECO_RECORD=$(REVD1_FALLBACK_BUILD)/revd_record.txt ECO_LIBS='$(ECO_KIT_SLOW_LIBS)' \
	ECO_RC_TCL='$(ECO_RC_derived)' ECO_SDC=$(PROJECT_DIR)/constraints/func_revc.sdc \
	ECO_DRC_REPORT=$(REVD1_FALLBACK_REPORTS)/3_route_drc.rpt \
	ECO_ANTENNA_REPORT=$(REVD1_FALLBACK_REPORTS)/3_route_antennas.rpt \
	ECO_NETS=$(REVD1_FALLBACK_REPORTS)/3_route_nets.txt $(ECO_ROUTE_SETTINGS) \
	    $(REVD1_FALLBACK_RUN) $(ECO_SCRIPTS)/route.tcl > $(REVD1_FALLBACK_LOGS)/3_route.log 2>&1 \
	    || { rm -f $@; tail -20 $(REVD1_FALLBACK_LOGS)/3_route.log; exit 1; }
	@grep -E '^route:|Number of violations|ANT-000[12]|DPL-0001' $(REVD1_FALLBACK_LOGS)/3_route.log | tail -6

revd1-fallback-route: $(REVD1_FALLBACK_BUILD)/3_route.odb

# FINAL VIEWS
# The ECO's final stage (eco/final.tcl) writes the database, DEF and netlist into this folder.
$(REVD1_FALLBACK_BUILD)/6_final.odb $(REVD1_FALLBACK_BUILD)/6_final.def $(REVD1_FALLBACK_BUILD)/6_final.v &: \
    $(REVD1_FALLBACK_BUILD)/3_route.odb $(ECO_SCRIPTS)/final.tcl
	ECO_DB_IN=$< ECO_DIR=$(REVD1_FALLBACK_BUILD) \
	    $(REVD1_FALLBACK_RUN) $(ECO_SCRIPTS)/final.tcl > $(REVD1_FALLBACK_LOGS)/6_final.log 2>&1 \
	    || { rm -f $(REVD1_FALLBACK_BUILD)/6_final.odb $(REVD1_FALLBACK_BUILD)/6_final.def \
	        $(REVD1_FALLBACK_BUILD)/6_final.v; tail -20 $(REVD1_FALLBACK_LOGS)/6_final.log; exit 1; }

# The flow's own GDS merge, in a variant of its own whose results are this folder, so that the technology file
# finds the LEFs from the DEF's folder.
$(REVD1_FALLBACK_BUILD)/6_final.gds: $(REVD1_FALLBACK_BUILD)/6_final.def
	@mkdir -p $(REVD1_FALLBACK_BUILD)/orfs/logs/asap7/$(DESIGN)/revd1_fallback
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) FLOORPLAN_MK=$(BUILD)/revd_floorplan.mk \
	    WORK_HOME=$(REVD1_FALLBACK_BUILD)/orfs FLOW_VARIANT=revd1_fallback RESULTS_DIR=$(REVD1_FALLBACK_BUILD) \
	    NUM_CORES=$(REVD1_FALLBACK_THREADS) $(ORFS_TOOL_VARS) do-gds > $(REVD1_FALLBACK_LOGS)/6_gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(REVD1_FALLBACK_LOGS)/6_gds.log; exit 1; }

revd1-fallback: $(REVD1_FALLBACK_BUILD)/6_final.odb $(REVD1_FALLBACK_BUILD)/6_final.gds

# TIMING
# Each corner and mode on OpenROAD's extraction (revc/extract.tcl), as sign-off extracts, by D1's own timing
# script.
# $(call revd1_fallback_timing,CORNER)
define revd1_fallback_timing
REVD1_TIMING_LIBS='$(REVD1_TIMING_LIBS_$(1))' REVD1_TIMING_DB=$(REVD1_FALLBACK_BUILD)/6_final.odb \
REVD1_TIMING_CORNER=$(1) REVD1_EXTRACT_TCL=$(PROJECT_DIR)/revc/extract.tcl TECH_LEF=$(TECH_LEF) SC_LEF='$(CELL_LEFS)' \
SET_RC_TCL=$(KIT_DIR)/setRC.tcl RCX_RULES=$(ECO_RULES_derived) \
REVD1_TIMING_SPEF=$(REVD1_FALLBACK_BUILD)/6_final_$(1).spef \
REVD1_SDC_func=$(PROJECT_DIR)/constraints/func_revc.sdc REVD1_SDC_shift=$(PROJECT_DIR)/constraints/shift.sdc \
REVD1_TIMING_REPORT=$(REVD1_FALLBACK_REPORTS)/timing_$(1).rpt \
    $(REVD1_FALLBACK_RUN) $(REVD1_SCRIPTS)/timing.tcl > $(REVD1_FALLBACK_LOGS)/timing_$(1).log 2>&1 \
    || { tail -20 $(REVD1_FALLBACK_LOGS)/timing_$(1).log; exit 1; }
endef

$(REVD1_FALLBACK_REPORTS)/timing.rpt: $(REVD1_FALLBACK_BUILD)/6_final.odb $(REVD1_SCRIPTS)/timing.tcl
	$(call revd1_fallback_timing,SS)
	$(call revd1_fallback_timing,FF)
	cat $(REVD1_FALLBACK_REPORTS)/timing_SS.rpt $(REVD1_FALLBACK_REPORTS)/timing_FF.rpt > $@

revd1-fallback-timing: $(REVD1_FALLBACK_REPORTS)/timing.rpt
	@grep -E 'worst|limits' $<

# The timing report must hold no negative slack in either mode at SS and FF, hold at FF of at least the
# revision's +5 ps goal, and no slew or capacitance violation. A copy of it with one slack made negative, and
# one with a line cut off, must fail.
REVD1_FALLBACK_LEAST_FF_HOLD_PS = 5
REVD1_FALLBACK_TIMING_CHECK = tclsh $(REVD1_FALLBACK_SCRIPTS)/fallback_timing_check.tcl

revd1-fallback-timing-check: $(REVD1_FALLBACK_REPORTS)/timing.rpt
	$(REVD1_FALLBACK_TIMING_CHECK) $< $(REVD1_FALLBACK_LEAST_FF_HOLD_PS)

revd1-fallback-timing-case: $(REVD1_FALLBACK_REPORTS)/timing.rpt
	@mkdir -p $(REVD1_FALLBACK_BUILD)/cases
	@sed '0,/^func  SS setup worst  *[0-9.]* ps/s//func  SS setup worst     -1.0 ps/' $< > $(REVD1_FALLBACK_BUILD)/cases/negative.rpt
	@grep -q '^func  SS setup worst     -1.0 ps' $(REVD1_FALLBACK_BUILD)/cases/negative.rpt \
	    || { echo "timing case: no slack was made negative"; exit 1; }
	@$(REVD1_FALLBACK_TIMING_CHECK) $(REVD1_FALLBACK_BUILD)/cases/negative.rpt $(REVD1_FALLBACK_LEAST_FF_HOLD_PS); status=$$?; \
	if [ $$status -eq 1 ]; then echo "timing check: fails on a negative slack, as it must"; \
	else echo "timing check: exit status $$status on a negative slack, where 1 was expected"; exit 1; fi
	@grep -v '^shift FF limits' $< > $(REVD1_FALLBACK_BUILD)/cases/cut.rpt
	@$(REVD1_FALLBACK_TIMING_CHECK) $(REVD1_FALLBACK_BUILD)/cases/cut.rpt $(REVD1_FALLBACK_LEAST_FF_HOLD_PS); status=$$?; \
	if [ $$status -eq 1 ]; then echo "timing check: fails on a missing line, as it must"; \
	else echo "timing check: exit status $$status on a missing line, where 1 was expected"; exit 1; fi

# FIGURES
# At least 90% of revision D's placed cells keep their place (eco/moved.tcl); the new cells by master and
# threshold; the layers that changed against revision D's GDS (scripts/compare_masks.py), none required to
# stay; the router's violations after the last pass.
$(REVD1_FALLBACK_REPORTS)/moved.rpt: $(REVD1_FALLBACK_BUILD)/6_final.def $(ECO_SCRIPTS)/moved.tcl
	tclsh $(ECO_SCRIPTS)/moved.tcl $(REVD1_FALLBACK_START)/6_final.def $< 90 > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

$(REVD1_FALLBACK_REPORTS)/new_cells.rpt: $(REVD1_FALLBACK_BUILD)/6_final.def $(REVD1_FALLBACK_SCRIPTS)/fallback_new_cells.tcl
	tclsh $(REVD1_FALLBACK_SCRIPTS)/fallback_new_cells.tcl $(REVD1_FALLBACK_START)/6_final.def $< > $@.new \
	    || { rm -f $@.new; exit 1; }
	mv $@.new $@

$(REVD1_FALLBACK_REPORTS)/masks.rpt: $(REVD1_FALLBACK_BUILD)/6_final.gds $(PROJECT_DIR)/scripts/compare_masks.py
	@test -n "$(PYTHON_EXE)" || { echo "masks: PYTHON_EXE, the Python with the klayout module, is not set"; exit 1; }
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/compare_masks.py $(REVD1_FALLBACK_START)/6_final.gds $< \
	    --aim V5 M6 V6 M7 V7 --list $(REVD1_FALLBACK_BUILD)/changed_masks.txt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

revd1-fallback-moved: $(REVD1_FALLBACK_REPORTS)/moved.rpt
	@cat $<

revd1-fallback-masks: $(REVD1_FALLBACK_REPORTS)/masks.rpt
	@grep '^masks:' $<

revd1-fallback-figures: revd1-fallback-timing-check $(REVD1_FALLBACK_REPORTS)/moved.rpt \
    $(REVD1_FALLBACK_REPORTS)/new_cells.rpt $(REVD1_FALLBACK_REPORTS)/masks.rpt
	@grep -E 'worst|limits' $(REVD1_FALLBACK_REPORTS)/timing.rpt
	@tail -2 $(REVD1_FALLBACK_REPORTS)/moved.rpt
	@cat $(REVD1_FALLBACK_REPORTS)/new_cells.rpt
	@grep '^masks:' $(REVD1_FALLBACK_REPORTS)/masks.rpt
	@echo "router: $$(grep 'Number of violations' $(REVD1_FALLBACK_LOGS)/3_route.log | tail -1 | sed 's/.*= //; s/\.$$//') violations after the last pass"
