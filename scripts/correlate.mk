# TIMER CORRELATION
# The flow's worst setup and hold of a routed layout at SS and FF in functional mode, on the flow's own
# extraction, beside the same timer on sign-off's SPEF and beside sign-off's own figures. It fails where any
# two lie more than CORRELATE_LIMIT_PS apart. CORRELATE_EXTRACT_TCL is the hook that extracts in place of the
# router (revision C's); left empty, the router's own extraction is timed, as the flow's final report does
# before revision C. Sign-off's run must be of the same layout: its report's hash of the DEF is compared.
CORRELATE_VARIANT ?= $(if $(REVC),$(VARIANT),revb)
CORRELATE_DB ?= $(BUILD)/results/asap7/$(DESIGN)/$(CORRELATE_VARIANT)/6_final.odb
CORRELATE_DEF ?= $(basename $(CORRELATE_DB)).def
CORRELATE_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)_$(CORRELATE_VARIANT)
CORRELATE_SDC ?= $(FUNC_SDC)
# Sign-off's own figures hold for its own constraints only: leave this empty with any other CORRELATE_SDC.
CORRELATE_FIGURES ?= $(CORRELATE_SIGNOFF)/report.json
CORRELATE_EXTRACT_TCL ?= $(PROJECT_DIR)/revc/extract.tcl
CORRELATE_OUT ?= $(PROJECT_DIR)/build/correlation/$(CORRELATE_VARIANT)
CORRELATE_LIMIT_PS ?= 5
CORRELATE_RUN = $(subst -threads $(THREADS) ,-threads 4 ,$(LAYOUT_RUN))

.PHONY: correlate-timing correlate-timing-case

correlate-timing:
	@for file in $(CORRELATE_DB) $(CORRELATE_DEF) $(CORRELATE_SIGNOFF)/report.json $(CORRELATE_SIGNOFF)/parasitics/SS.spef \
	    $(CORRELATE_SIGNOFF)/parasitics/FF.spef $(ECO_KIT_SLOW_LIBS) $(ECO_KIT_FAST_LIBS); do \
	    test -f $$file || { echo "correlation: $$file is missing"; exit 1; }; \
	done
	@recorded=$$(grep -o '"[^"]*/$(notdir $(CORRELATE_DEF))": "[0-9a-f]*"' $(CORRELATE_SIGNOFF)/report.json \
	    | sed 's/.*: "//; s/"$$//'); \
	test -n "$$recorded" && test "$$recorded" = "$$(sha256sum $(CORRELATE_DEF) | cut -d ' ' -f 1)" \
	    || { echo "correlation: sign-off's run in $(CORRELATE_SIGNOFF) is of another layout than $(CORRELATE_DEF)"; exit 1; }
	@mkdir -p $(CORRELATE_OUT)
	@CORRELATE_DB=$(CORRELATE_DB) CORRELATE_SDC=$(CORRELATE_SDC) \
	CORRELATE_SLOW_LIBS='$(ECO_KIT_SLOW_LIBS)' CORRELATE_FAST_LIBS='$(ECO_KIT_FAST_LIBS)' \
	CORRELATE_RC_TCL='$(KIT_DIR)/setRC.tcl $(FINAL_SCRIPTS)' CORRELATE_RULES=$(KIT_DIR)/rcx_patterns.rules \
	CORRELATE_SIGNOFF_SPEF='SS $(CORRELATE_SIGNOFF)/parasitics/SS.spef FF $(CORRELATE_SIGNOFF)/parasitics/FF.spef' \
	CORRELATE_SIGNOFF_REPORT=$(CORRELATE_FIGURES) CORRELATE_EXTRACT_TCL=$(CORRELATE_EXTRACT_TCL) \
	CORRELATE_DIR=$(CORRELATE_OUT) CORRELATE_LIMIT_PS=$(CORRELATE_LIMIT_PS) CORRELATE_THREADS=4 \
	TECH_LEF=$(TECH_LEF) SC_LEF='$(CELL_LEFS)' SET_RC_TCL=$(KIT_DIR)/setRC.tcl RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	    $(CORRELATE_RUN) $(PROJECT_DIR)/scripts/correlate_timing.tcl > $(CORRELATE_OUT)/correlate.log 2>&1; \
	    status=$$?; sed -n '/^flow extraction:/,$$p' $(CORRELATE_OUT)/correlate.log; \
	    test $$status -eq 0 || grep -E '^(Error|\[ERROR)' $(CORRELATE_OUT)/correlate.log; exit $$status

# The router's own extraction on revision B's layout must fail the check, by its figures and not by a fault.
correlate-timing-case:
	@! $(MAKE) --no-print-directory correlate-timing CORRELATE_EXTRACT_TCL= CORRELATE_OUT=$(CORRELATE_OUT)_case
	@grep -q '^correlation: FAIL' $(CORRELATE_OUT)_case/correlate.log \
	    || { echo "correlation case: the check did not fail on the router's own extraction"; exit 1; }
	@echo "correlation case: the check fails on the router's own extraction, as it must"
