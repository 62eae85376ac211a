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
# against 22.7 um without them (run 29).
REVD1_BARRED_TYPES = AO21 OA21
REVD1_PATCH_DIR = $(REVD1_BUILD)/patch

$(REVD1_STAMPS)/patch.hash: FORCE
	@mkdir -p $(REVD1_STAMPS)
	@$(STAMP) $@ $(REVD1_SCRIPTS)/patch.sv $(PROJECT_DIR)/tools/revd1.mk $(REVD1_START)/6_final.def \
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
	$(call revd1_patch_synthesis,$(REVD1_PATCH_DIR),$(REVD1_SCRIPTS)/patch.sv,revd1_patch,$(REVD1_BUILD)/patch_cells.txt)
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
