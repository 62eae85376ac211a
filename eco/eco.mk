# The kit update taken by ECO on the frozen routed database: the derived kit in build/kit, the timing of the
# frozen layout under both kits, and the ECO's stages, each with its database in build/eco.
KIT_DIR = $(PROJECT_DIR)/build/kit
ECO_DIR = $(PROJECT_DIR)/build/eco
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_REPORTS = $(ECO_DIR)/reports
ECO_LOGS = $(ECO_DIR)/logs
FROZEN = $(BASE_RESULTS)
ECO_SCRIPTS = $(PROJECT_DIR)/eco

# Every layout run of the ECO takes four threads, whatever THREADS the flow uses.
ECO_THREADS = 4
ECO_RUN = $(subst -threads $(THREADS) ,-threads $(ECO_THREADS) ,$(LAYOUT_RUN))

.PHONY: kit kit-tests eco eco-frozen-timing eco-check-barred eco-check-barred-frozen eco-moved eco-moved-case

# DERIVED KIT
kit_libs = $(patsubst $(KIT_LIB_DIR)/%,$(KIT_DIR)/lib/%,$(patsubst %.gz,%,$(call corner_libs,$(1))))
ECO_KIT_SLOW_LIBS = $(call kit_libs,SS) $(MACRO_LIBS)
ECO_KIT_FAST_LIBS = $(call kit_libs,FF) $(MACRO_LIBS)
KIT_FILES = $(foreach corner,SS TT FF,$(call kit_libs,$(corner))) \
    $(addprefix $(KIT_DIR)/,barred_cells.txt dont_use.txt setRC.tcl rcx_patterns.rules)
KIT_INPUTS = $(foreach corner,SS TT FF,$(call corner_libs,$(corner))) \
    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(TECH_LEF)

$(ECO_STAMPS)/kit_inputs.hash: FORCE
	@$(STAMP) $@ $(ECO_SCRIPTS)/derive_kit.py $(KIT_INPUTS)

$(ECO_STAMPS)/kit.done: $(ECO_STAMPS)/kit_inputs.hash
	python3 $(ECO_SCRIPTS)/derive_kit.py --platform $(PLATFORM_DIR) --out $(KIT_DIR)
	touch $@

# The check reruns whenever the kit's content or the check changes, and every later stage waits for it.
$(ECO_STAMPS)/kit.hash: $(ECO_STAMPS)/kit.done FORCE
	@$(STAMP) $@ $(ECO_SCRIPTS)/check_kit.py $(KIT_FILES)

$(ECO_STAMPS)/kit_check.done: $(ECO_STAMPS)/kit.hash
	python3 $(ECO_SCRIPTS)/check_kit.py --platform $(PLATFORM_DIR) --kit $(KIT_DIR)
	touch $@

kit: $(ECO_STAMPS)/kit_check.done

# The kit's QA on damaged copies of the derived kit, each of which it must fail.
kit-tests: kit
	sh $(ECO_SCRIPTS)/test_check_kit.sh $(PLATFORM_DIR) $(KIT_DIR) $(PROJECT_DIR)/build/kit_tests

# TIMING
# One session per corner and mode: the functional one extracts and writes the corner's SPEF, which the shift
# one reads. The stock kit is the frozen layout's reference.
ECO_LIBS_stock_SS = $(STOCK_SLOW_LIBS)
ECO_LIBS_stock_FF = $(STOCK_FAST_LIBS)
ECO_LIBS_derived_SS = $(ECO_KIT_SLOW_LIBS)
ECO_LIBS_derived_FF = $(ECO_KIT_FAST_LIBS)
ECO_RC_stock = $(PLATFORM_DIR)/setRC.tcl $(PROJECT_DIR)/flow/final_rc.tcl
ECO_RC_derived = $(KIT_DIR)/setRC.tcl $(PROJECT_DIR)/flow/final_rc.tcl
ECO_RULES_stock = $(PLATFORM_DIR)/rcx_patterns.rules
ECO_RULES_derived = $(KIT_DIR)/rcx_patterns.rules
ECO_TIMING_FILES = $(ECO_SCRIPTS)/timing.tcl $(ECO_SCRIPTS)/timing_table.tcl $(PROJECT_DIR)/constraints/func.sdc \
    $(PROJECT_DIR)/constraints/shift.sdc /opt/signoff/sdc.tcl $(PROJECT_DIR)/flow/final_rc.tcl

# $(call eco_timing,DB,KIT,CORNER,OUT): OUT.spef, OUT_func.rpt and OUT_shift.rpt
define eco_timing
@mkdir -p $(dir $(4))
@for mode in func shift; do \
    extract=0; test $$mode = func && extract=1; \
    ECO_DB=$(1) ECO_KIT=$(2) ECO_CORNER=$(3) ECO_MODE=$$mode ECO_EXTRACT=$$extract \
    ECO_LIBS='$(ECO_LIBS_$(2)_$(3))' ECO_RC_TCL='$(ECO_RC_$(2))' ECO_RULES=$(ECO_RULES_$(2)) \
    ECO_SPEF=$(4).spef ECO_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc ECO_BARRED=$(KIT_DIR)/barred_cells.txt \
    ECO_REPORT=$(4)_$$mode.rpt \
        $(ECO_RUN) $(ECO_SCRIPTS)/timing.tcl > $(4)_$$mode.log 2>&1 \
        || { tail -20 $(4)_$$mode.log; exit 1; }; \
    echo "timing: $(2) kit, $(3), $$mode"; \
done
endef

FROZEN_TIMING = $(foreach kit,stock derived,$(foreach corner,SS FF,$(ECO_REPORTS)/frozen/$(kit)_$(corner)))

$(ECO_STAMPS)/frozen_timing.hash: release10-final $(ECO_STAMPS)/kit_check.done FORCE
	@$(STAMP) $@ $(FROZEN)/6_final.odb $(ECO_TIMING_FILES) $(KIT_FILES) $(STOCK_SLOW_LIBS) $(STOCK_FAST_LIBS) \
	    $(ECO_RC_stock) $(ECO_RULES_stock) ECO_THREADS=$(ECO_THREADS)

$(ECO_REPORTS)/frozen_timing.rpt: $(ECO_STAMPS)/frozen_timing.hash
	$(call eco_timing,$(FROZEN)/6_final.odb,stock,SS,$(ECO_REPORTS)/frozen/stock_SS)
	$(call eco_timing,$(FROZEN)/6_final.odb,stock,FF,$(ECO_REPORTS)/frozen/stock_FF)
	$(call eco_timing,$(FROZEN)/6_final.odb,derived,SS,$(ECO_REPORTS)/frozen/derived_SS)
	$(call eco_timing,$(FROZEN)/6_final.odb,derived,FF,$(ECO_REPORTS)/frozen/derived_FF)
	tclsh $(ECO_SCRIPTS)/timing_table.tcl "Frozen layout under the stock and the derived kit" \
	    $(foreach prefix,$(FROZEN_TIMING),$(prefix)_func.rpt $(prefix)_shift.rpt) > $@

eco-frozen-timing: $(ECO_REPORTS)/frozen_timing.rpt
	@cat $<

# STAGE 1: REPLACEMENT
# The record of the frozen cells and nets tells the later stages what changed.
$(ECO_STAMPS)/replace.hash: release10-final $(ECO_STAMPS)/kit_check.done FORCE
	@$(STAMP) $@ $(FROZEN)/6_final.odb $(ECO_SCRIPTS)/replace.tcl $(KIT_DIR)/barred_cells.txt

$(ECO_DIR)/1_replace.odb: $(ECO_STAMPS)/replace.hash
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	ECO_DB_IN=$(FROZEN)/6_final.odb ECO_DB_OUT=$@ ECO_RECORD=$(ECO_DIR)/frozen_record.txt \
	ECO_BARRED=$(KIT_DIR)/barred_cells.txt ECO_REPORT=$(ECO_REPORTS)/1_replace.rpt \
	    $(ECO_RUN) $(ECO_SCRIPTS)/replace.tcl > $(ECO_LOGS)/1_replace.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_LOGS)/1_replace.log; exit 1; }
	@grep '^replace:' $(ECO_LOGS)/1_replace.log

# STAGE 2: LEGALIZATION
$(ECO_STAMPS)/legalize.hash: FORCE
	@$(STAMP) $@ $(ECO_SCRIPTS)/legalize.tcl $(ECO_SCRIPTS)/frozen.tcl

$(ECO_DIR)/2_legalize.odb: $(ECO_DIR)/1_replace.odb $(ECO_STAMPS)/legalize.hash
	ECO_DB_IN=$< ECO_DB_OUT=$@ ECO_RECORD=$(ECO_DIR)/frozen_record.txt \
	    $(ECO_RUN) $(ECO_SCRIPTS)/legalize.tcl > $(ECO_LOGS)/2_legalize.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_LOGS)/2_legalize.log; exit 1; }
	@grep '^legalize:' $(ECO_LOGS)/2_legalize.log

# STAGE 3: REPAIR
# Both corners, on the routed wires extracted with the derived rules. The margins leave room for sign-off's
# own figures, which differ by a few ps. The don't-use list is the frozen block's, whatever VARIANT says; the
# barred cells come from the kit's own list.
ECO_REPAIR_SETTINGS = ECO_DONT_USE='$(BASE_HOLD_DONT_USE)' ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=8 \
    ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_REPAIR_TOOL_ARGS='$(ECO_REPAIR_TOOL_ARGS)' \
    ECO_EXTRACT_TOOL_ARGS='$(ECO_EXTRACT_TOOL_ARGS)'

$(ECO_STAMPS)/repair.hash: $(ECO_STAMPS)/kit_check.done FORCE
	@$(STAMP) $@ $(ECO_SCRIPTS)/repair.tcl $(ECO_SCRIPTS)/frozen.tcl $(KIT_FILES) $(MACRO_LIBS) \
	    $(PROJECT_DIR)/flow/final_rc.tcl $(PROJECT_DIR)/constraints/func.sdc /opt/signoff/sdc.tcl \
	    $(ECO_REPAIR_SETTINGS)

$(ECO_DIR)/3_repair.odb: $(ECO_DIR)/2_legalize.odb $(ECO_STAMPS)/repair.hash
	ECO_DB_IN=$< ECO_DB_OUT=$@ ECO_RECORD=$(ECO_DIR)/frozen_record.txt \
	ECO_SLOW_LIBS='$(ECO_KIT_SLOW_LIBS)' ECO_FAST_LIBS='$(ECO_KIT_FAST_LIBS)' ECO_RC_TCL='$(ECO_RC_derived)' \
	ECO_RULES=$(ECO_RULES_derived) ECO_SPEF=$(ECO_DIR)/2_legalize.spef \
	ECO_SDC=$(PROJECT_DIR)/constraints/func.sdc ECO_BARRED=$(KIT_DIR)/barred_cells.txt $(ECO_REPAIR_SETTINGS) \
	    $(ECO_RUN) $(ECO_SCRIPTS)/repair.tcl > $(ECO_LOGS)/3_repair.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_LOGS)/3_repair.log; exit 1; }
	@grep -E '^repair|RSZ-00(32|51)' $(ECO_LOGS)/3_repair.log

# STAGE 4: ROUTING
# The layers are the flow's, the clock's lowest from the platform.
ECO_ROUTE_SETTINGS = \
    MIN_ROUTING_LAYER=$(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' $(PROJECT_DIR)/flow/config.mk) \
    MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(PROJECT_DIR)/flow/config.mk) \
    MIN_CLK_ROUTING_LAYER=$(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER *?= *//p' $(PLATFORM_DIR)/config.mk) \
    ECO_DETAILED_ROUTE_ARGS='-droute_end_iter 64 -droute_time_limit 2400 -verbose 1' ECO_ANTENNA_ROUNDS=5 \
    ECO_FILL_CELLS='$(FILL_CELLS)'

$(ECO_STAMPS)/route.hash: $(ECO_STAMPS)/kit_check.done FORCE
	@$(STAMP) $@ $(ECO_SCRIPTS)/route.tcl $(ECO_SCRIPTS)/frozen.tcl $(KIT_FILES) $(MACRO_LIBS) \
	    $(PROJECT_DIR)/flow/final_rc.tcl $(PROJECT_DIR)/constraints/func.sdc $(ECO_ROUTE_SETTINGS)

$(ECO_DIR)/4_route.odb: $(ECO_DIR)/3_repair.odb $(ECO_STAMPS)/route.hash
	ECO_DB_IN=$< ECO_DB_OUT=$@ ECO_RECORD=$(ECO_DIR)/frozen_record.txt ECO_LIBS='$(ECO_KIT_SLOW_LIBS)' \
	ECO_RC_TCL='$(ECO_RC_derived)' ECO_SDC=$(PROJECT_DIR)/constraints/func.sdc \
	ECO_DRC_REPORT=$(ECO_REPORTS)/4_route_drc.rpt ECO_ANTENNA_REPORT=$(ECO_REPORTS)/4_route_antennas.rpt \
	ECO_NETS=$(ECO_REPORTS)/4_route_nets.txt $(ECO_ROUTE_SETTINGS) \
	    $(ECO_RUN) $(ECO_SCRIPTS)/route.tcl > $(ECO_LOGS)/4_route.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_LOGS)/4_route.log; exit 1; }
	@grep -E '^route:|Number of violations|ANT-000[12]|DPL-0001' $(ECO_LOGS)/4_route.log | tail -6

# STAGE 5: FINAL VIEWS
$(ECO_STAMPS)/final.hash: FORCE
	@$(STAMP) $@ $(ECO_SCRIPTS)/final.tcl

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v &: $(ECO_DIR)/4_route.odb $(ECO_STAMPS)/final.hash
	ECO_DB_IN=$< ECO_DIR=$(ECO_DIR) \
	    $(ECO_RUN) $(ECO_SCRIPTS)/final.tcl > $(ECO_LOGS)/6_final.log 2>&1 \
	    || { rm -f $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v; \
	        tail -20 $(ECO_LOGS)/6_final.log; exit 1; }

# The flow's own GDS merge, in a variant of its own whose results are build/eco, so that the technology file
# finds the LEFs from the DEF's folder.
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def
	@mkdir -p $(ECO_DIR)/orfs/logs/asap7/$(DESIGN)/eco
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) FLOORPLAN_MK=$(BUILD)/base_floorplan.mk \
	    WORK_HOME=$(ECO_DIR)/orfs FLOW_VARIANT=eco RESULTS_DIR=$(ECO_DIR) NUM_CORES=$(ECO_THREADS) \
	    $(ORFS_TOOL_VARS) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_LOGS)/6_gds.log; exit 1; }

# FINAL TIMING
FINAL_TIMING = $(foreach corner,SS FF,$(ECO_REPORTS)/final/derived_$(corner))

$(ECO_STAMPS)/final_timing.hash: $(ECO_STAMPS)/kit_check.done FORCE
	@$(STAMP) $@ $(ECO_TIMING_FILES) $(KIT_FILES) ECO_THREADS=$(ECO_THREADS)

$(ECO_REPORTS)/final_timing.rpt: $(ECO_DIR)/6_final.odb $(ECO_STAMPS)/final_timing.hash
	$(call eco_timing,$(ECO_DIR)/6_final.odb,derived,SS,$(ECO_REPORTS)/final/derived_SS)
	$(call eco_timing,$(ECO_DIR)/6_final.odb,derived,FF,$(ECO_REPORTS)/final/derived_FF)
	tclsh $(ECO_SCRIPTS)/timing_table.tcl "ECO layout under the derived kit" \
	    $(foreach prefix,$(FINAL_TIMING),$(prefix)_func.rpt $(prefix)_shift.rpt) > $@

# CHECKS
eco-check-barred: $(ECO_DIR)/6_final.def
	tclsh $(ECO_SCRIPTS)/check_barred.tcl $< $(KIT_DIR)/barred_cells.txt

# The same check on the frozen layout, which holds barred cells, must fail with exit status 1.
eco-check-barred-frozen: release10-final $(ECO_STAMPS)/kit_check.done
	@tclsh $(ECO_SCRIPTS)/check_barred.tcl $(FROZEN)/6_final.def $(KIT_DIR)/barred_cells.txt; status=$$?; \
	if [ $$status -eq 1 ]; then echo "check_barred: fails on the frozen layout, as it must"; \
	else echo "check_barred: exit status $$status on the frozen layout, where 1 was expected"; exit 1; fi

# At least 90% of the frozen cells keep their place; a replaced or moved cell counts against it.
$(ECO_REPORTS)/moved.rpt: $(ECO_DIR)/6_final.def $(ECO_SCRIPTS)/moved.tcl
	tclsh $(ECO_SCRIPTS)/moved.tcl $(FROZEN)/6_final.def $(ECO_DIR)/6_final.def 90 > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# The same check on two cells of which one moved by a site must fail with exit status 1.
eco-moved-case:
	@out=$$(tclsh $(ECO_SCRIPTS)/moved.tcl $(PROJECT_DIR)/tests/cases/moved_frozen.def \
	    $(PROJECT_DIR)/tests/cases/moved_one_site.def 90); status=$$?; echo "$$out" | tail -1; \
	if [ $$status -eq 1 ]; then echo "moved: fails on a cell moved by one site, as it must"; \
	else echo "moved: exit status $$status on a moved cell, where 1 was expected"; exit 1; fi

eco-moved: $(ECO_REPORTS)/moved.rpt
	@cat $<

eco: kit $(ECO_REPORTS)/frozen_timing.rpt $(ECO_DIR)/6_final.gds $(ECO_REPORTS)/final_timing.rpt \
    eco-check-barred eco-moved
	@cat $(ECO_REPORTS)/final_timing.rpt
