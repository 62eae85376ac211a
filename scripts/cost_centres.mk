# COST CENTRES
# Standard-cell area and power by cost centre of a routed database, and the hold of the ingress data path at
# both corners, into build/measure/NAME. The defaults measure release 1.0's hand-off database, the ECO's, with
# the power per instance from its sign-off. The database and the power file are read where they lie and never
# rebuilt from here.
COST_NAME ?= release10
COST_OUT ?= $(PROJECT_DIR)/build/measure/$(COST_NAME)
COST_DB ?= $(ECO_DIR)/6_final.odb
COST_POWER ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)_eco/power/instances.tsv
COST_SIGNOFF_REPORT ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)_eco/report.json
COST_LIMITS ?= $(PROJECT_DIR)/signoff/$(DESIGN)_eco.limits.toml
COST_CLOCK_PORTS = clk_core hclk
COST_RUN = $(subst -threads $(THREADS) ,-threads 4 ,$(LAYOUT_RUN))

# Timing of the ingress data path, under the updated kit that both release 1.0's hand-off and revision B use.
COST_LIBS_SS ?= $(ECO_KIT_SLOW_LIBS)
COST_LIBS_FF ?= $(ECO_KIT_FAST_LIBS)
COST_RC_TCL ?= $(KIT_DIR)/setRC.tcl $(PROJECT_DIR)/flow/final_rc.tcl
COST_RC_RULES ?= $(KIT_DIR)/rcx_patterns.rules

.PHONY: cost-centres ingress-hold cost-centres-case

# $(call cost_inputs,FILES): stop on the first file that is missing
define cost_inputs
@for file in $(1); do \
    test -f $$file || { echo "cost centres: $$file is missing"; exit 1; }; \
done
endef

cost-centres:
	$(call cost_inputs,$(COST_DB) $(COST_POWER) $(COST_SIGNOFF_REPORT) $(COST_LIMITS))
	@mkdir -p $(COST_OUT)
	COST_DB=$(COST_DB) COST_LEFS="$(TECH_LEF) $(CELL_LEFS)" COST_CLOCK_PORTS='$(COST_CLOCK_PORTS)' \
	COST_REPORT=$(COST_OUT)/cost_centres.rpt COST_CLASSES=$(COST_OUT)/cost_classes.tsv \
	    $(COST_RUN) $(PROJECT_DIR)/scripts/cost_centres.tcl > $(COST_OUT)/cost_centres.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(COST_OUT)/cost_centres.log || tail -20 $(COST_OUT)/cost_centres.log; \
	        rm -f $(COST_OUT)/cost_centres.rpt $(COST_OUT)/cost_classes.tsv; exit 1; }
	@cat $(COST_OUT)/cost_centres.rpt
	python3 $(PROJECT_DIR)/scripts/power_groups.py $(COST_OUT)/cost_classes.tsv $(COST_POWER) \
	    --limits $(COST_LIMITS) --signoff $(COST_SIGNOFF_REPORT) > $(COST_OUT)/power_groups.rpt \
	    || { cat $(COST_OUT)/power_groups.rpt; rm -f $(COST_OUT)/power_groups.rpt; exit 1; }
	@cat $(COST_OUT)/power_groups.rpt

# One session per corner, each with the SPEF of its own extraction.
# $(call ingress_hold,CORNER)
define ingress_hold
INGRESS_CORNER=$(1) INGRESS_LIBS='$(COST_LIBS_$(1))' INGRESS_DB=$(COST_DB) INGRESS_RC_TCL='$(COST_RC_TCL)' \
INGRESS_RULES=$(COST_RC_RULES) INGRESS_SPEF=$(COST_OUT)/ingress_$(1).spef \
INGRESS_SDC=$(PROJECT_DIR)/constraints/func.sdc INGRESS_TABLE=$(COST_OUT)/ingress_hold_$(1).tsv \
INGRESS_REPORT=$(COST_OUT)/ingress_hold_$(1).rpt \
    $(COST_RUN) $(PROJECT_DIR)/scripts/ingress_hold.tcl > $(COST_OUT)/ingress_hold_$(1).log 2>&1 \
    || { grep -E '^Error' $(COST_OUT)/ingress_hold_$(1).log || tail -20 $(COST_OUT)/ingress_hold_$(1).log; \
        rm -f $(COST_OUT)/ingress_hold_$(1).rpt $(COST_OUT)/ingress_hold_$(1).tsv; exit 1; }
endef

ingress-hold:
	$(call cost_inputs,$(COST_DB) $(COST_LIBS_SS) $(COST_LIBS_FF) $(COST_RC_TCL) $(COST_RC_RULES))
	@mkdir -p $(COST_OUT)
	$(call ingress_hold,SS)
	$(call ingress_hold,FF)
	@cat $(COST_OUT)/ingress_hold_SS.rpt $(COST_OUT)/ingress_hold_FF.rpt

# BAD INPUTS
# A cell named as a hold buffer that is a gate leaves a cell in no class, and power files with a missing
# instance or a line that does not read stop the power groups. Each must fail with exit status 1 and its own
# message, and the good inputs beside them must pass.
COST_CASES = $(PROJECT_DIR)/tests/cases
COST_CASE_OUT = $(PROJECT_DIR)/build/measure/cases
COST_CASE_POWER = python3 $(PROJECT_DIR)/scripts/power_groups.py $(COST_CASE_OUT)/cost_cells.tsv \
    --limits $(COST_LIMITS) --signoff $(COST_CASES)/cost_signoff_report.json
# $(call cost_case_cells,NAME)
cost_case_cells = COST_DB=$(COST_CASES)/$(1).def COST_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
    COST_CLOCK_PORTS='$(COST_CLOCK_PORTS)' COST_REPORT=$(COST_CASE_OUT)/$(1).rpt \
    COST_CLASSES=$(COST_CASE_OUT)/$(1).tsv $(COST_RUN) $(PROJECT_DIR)/scripts/cost_centres.tcl

# $(call cost_expect_failure,LABEL,COMMAND,MESSAGE)
define cost_expect_failure
@out=$$($(2) 2>&1); status=$$?; \
if [ $$status -eq 1 ] && echo "$$out" | grep -q '$(3)'; then echo "$(1): fails, as it must"; \
else echo "$$out" | tail -5; echo "$(1): exit status $$status, where 1 and '$(3)' were expected"; exit 1; fi
endef

cost-centres-case:
	@mkdir -p $(COST_CASE_OUT)
	@$(call cost_case_cells,cost_cells) > $(COST_CASE_OUT)/cost_cells.log 2>&1 \
	    || { tail -5 $(COST_CASE_OUT)/cost_cells.log; echo "cost centres: the good cells fail"; exit 1; }
	@echo "cost centres: the good cells pass"
	$(call cost_expect_failure,cost centres on a gate named as a hold cell,$(call cost_case_cells,cost_unclassified),FAIL  1 cells in no class)
	@$(COST_CASE_POWER) $(COST_CASES)/cost_power.tsv > $(COST_CASE_OUT)/cost_power.rpt \
	    || { cat $(COST_CASE_OUT)/cost_power.rpt; echo "power groups: the good power file fails"; exit 1; }
	@echo "power groups: the good power file passes"
	$(call cost_expect_failure,power groups on a missing instance,$(COST_CASE_POWER) $(COST_CASES)/cost_power_missing.tsv,in the class file but not in the power file)
	$(call cost_expect_failure,power groups on a line that does not read,$(COST_CASE_POWER) $(COST_CASES)/cost_power_unparsable.tsv,cannot read)
