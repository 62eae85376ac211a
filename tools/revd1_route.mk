# METAL REVISION ROUTING
# Routes only the changed nets of a patched DEF (revd1/route_changed.tcl) in a scratch session where every other
# net is held as special wiring, and splices their wires into the patched DEF (revd1/splice_routes.py). Every
# net left off the list must be the same in the start and the patched DEF. The layers are the flow's, the
# clock's lowest from the platform. The antenna cure may bridge with metal only, since a metal revision can't
# take a diode or a repeater.
ROUTE_START_DEF ?=
ROUTE_PATCHED_DEF ?=
ROUTE_CHANGED_NETS ?=
ROUTE_OUT_DEF ?=
ROUTE_WORK ?= $(PROJECT_DIR)/build/route_work
ROUTE_THREADS = 4
ROUTE_RUN = $(LAYOUT_EXE) -no_init -threads $(ROUTE_THREADS) -exit
# ROUTE_MAX_LAYER can hold the new wires under the flow's top layer, where upper masks are to stay as they are.
ROUTE_MAX_LAYER ?= $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(PROJECT_DIR)/flow/config.mk)
ROUTE_SETTINGS = \
    MIN_ROUTING_LAYER=$(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' $(PROJECT_DIR)/flow/config.mk) \
    MAX_ROUTING_LAYER=$(ROUTE_MAX_LAYER) \
    MIN_CLK_ROUTING_LAYER=$(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER *?= *//p' $(PLATFORM_DIR)/config.mk) \
    ROUTE_DETAILED_ARGS='-droute_end_iter 64 -droute_time_limit 2400 -verbose 1 -bridge_antennas'

.PHONY: revd1-route revd1-route-case

revd1-route:
	@for name in ROUTE_START_DEF=$(ROUTE_START_DEF) ROUTE_PATCHED_DEF=$(ROUTE_PATCHED_DEF) \
	    ROUTE_CHANGED_NETS=$(ROUTE_CHANGED_NETS) ROUTE_OUT_DEF=$(ROUTE_OUT_DEF); do \
	    test -n "$${name#*=}" || { echo "route: set $${name%%=*}"; exit 1; }; done
	@for file in $(ROUTE_START_DEF) $(ROUTE_PATCHED_DEF) $(ROUTE_CHANGED_NETS); do \
	    test -f $$file || { echo "route: no file $$file"; exit 1; }; done
	@mkdir -p $(ROUTE_WORK)
	@rm -f $(ROUTE_OUT_DEF) $(ROUTE_WORK)/scratch.def $(ROUTE_WORK)/scratch_drc.rpt
	@echo "route: changed nets of $(ROUTE_PATCHED_DEF) in $(ROUTE_WORK)"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' ROUTE_PATCHED_DEF=$(ROUTE_PATCHED_DEF) \
	ROUTE_CHANGED_NETS=$(ROUTE_CHANGED_NETS) ROUTE_SCRATCH_DEF=$(ROUTE_WORK)/scratch.def \
	ROUTE_DRC_REPORT=$(ROUTE_WORK)/scratch_drc.rpt $(ROUTE_SETTINGS) \
	    $(ROUTE_RUN) $(PROJECT_DIR)/revd1/route_changed.tcl > $(ROUTE_WORK)/route.log 2>&1 \
	    || { tail -20 $(ROUTE_WORK)/route.log; exit 1; }
	@grep -E '^route:|GRT-0014|Number of violations|LPN-0001' $(ROUTE_WORK)/route.log | tail -8
	python3 $(PROJECT_DIR)/revd1/splice_routes.py --start $(ROUTE_START_DEF) --patched $(ROUTE_PATCHED_DEF) \
	    --scratch $(ROUTE_WORK)/scratch.def --changed $(ROUTE_CHANGED_NETS) --out $(ROUTE_OUT_DEF)
	@printf '%s\n' 'read_lef $$::env(TECH_LEF)' 'foreach lef $$::env(CELL_LEFS) { read_lef $$lef }' \
	    'read_def $$::env(CHECK_DEF)' 'detailed_route -check_only -output_drc $$::env(CHECK_REPORT)' \
	    > $(ROUTE_WORK)/check_drc.tcl
	@for def in start:$(ROUTE_START_DEF) out:$(ROUTE_OUT_DEF); do \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' CHECK_DEF=$${def#*:} \
	    CHECK_REPORT=$(ROUTE_WORK)/check_drc_$${def%%:*}.rpt \
	        $(ROUTE_RUN) $(ROUTE_WORK)/check_drc.tcl > $(ROUTE_WORK)/check_drc_$${def%%:*}.log 2>&1 \
	        || { tail -20 $(ROUTE_WORK)/check_drc_$${def%%:*}.log; exit 1; }; done
	@start=$$(grep -c '^violation type' $(ROUTE_WORK)/check_drc_start.rpt); \
	out=$$(grep -c '^violation type' $(ROUTE_WORK)/check_drc_out.rpt); \
	echo "route: router's check of the whole layout, $$start violations before, $$out after"; \
	test $$out -le $$start || { echo "route: FAIL the spliced layout has more violations than the start"; \
	    rm -f $(ROUTE_OUT_DEF); exit 1; }

# The splice must pass on a small patched DEF and give the expected DEF byte for byte, and must fail where a net
# changed that the list leaves out, and where the scratch DEF wired a held net.
ROUTE_CASES = $(PROJECT_DIR)/tests/cases
ROUTE_CASE_SPLICE = python3 $(PROJECT_DIR)/revd1/splice_routes.py --start $(ROUTE_CASES)/route_start.def \
    --patched $(ROUTE_CASES)/route_patched.def --out $(ROUTE_WORK)/case_final.def

revd1-route-case:
	@mkdir -p $(ROUTE_WORK)
	@rm -f $(ROUTE_WORK)/case_final.def
	$(ROUTE_CASE_SPLICE) --scratch $(ROUTE_CASES)/route_scratch.def --changed $(ROUTE_CASES)/route_changed.txt
	cmp $(ROUTE_WORK)/case_final.def $(ROUTE_CASES)/route_final.def
	@rm -f $(ROUTE_WORK)/case_final.def
	@$(ROUTE_CASE_SPLICE) --scratch $(ROUTE_CASES)/route_scratch.def \
	    --changed $(ROUTE_CASES)/route_changed_short.txt; status=$$?; \
	if [ $$status -eq 1 ] && [ ! -f $(ROUTE_WORK)/case_final.def ]; then \
	    echo "splice: fails on a changed net left off the list, as it must"; \
	else echo "splice: exit status $$status on a changed net left off the list, where 1 was expected"; exit 1; fi
	@$(ROUTE_CASE_SPLICE) --scratch $(ROUTE_CASES)/route_scratch_held_routed.def \
	    --changed $(ROUTE_CASES)/route_changed.txt; status=$$?; \
	if [ $$status -eq 1 ] && [ ! -f $(ROUTE_WORK)/case_final.def ]; then \
	    echo "splice: fails on a held net wired in the scratch DEF, as it must"; \
	else echo "splice: exit status $$status on a held net wired in the scratch DEF, where 1 was expected"; \
	    exit 1; fi
