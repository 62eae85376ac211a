# MEASURE REVISION C
# Revision B's routed database timed at revision C's 1.000 ns clk_core period with sign-off's parasitics and
# derates, and at the release period beside sign-off's own figures. Each corner and mode is a session of its
# own. The database and the SPEF are read where they lie and never rebuilt from here.
MEASURE_DB ?= $(BUILD)/results/asap7/$(DESIGN)/revb/6_final.odb
MEASURE_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)_revb/parasitics
MEASURE_SIGNOFF_REPORT ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)_revb/report.json
MEASURE_OUT ?= $(PROJECT_DIR)/build/measure_revc
MEASURE_REPORTS = $(MEASURE_OUT)/reports
MEASURE_LIBS_SS ?= $(ECO_KIT_SLOW_LIBS)
MEASURE_LIBS_FF ?= $(ECO_KIT_FAST_LIBS)
MEASURE_REVC_SDC ?= $(PROJECT_DIR)/constraints/func_revc.sdc
MEASURE_RELEASE_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
MEASURE_SHIFT_SDC ?= $(PROJECT_DIR)/constraints/shift.sdc
MEASURE_SCRIPT = $(PROJECT_DIR)/scripts/measure_revc.tcl
MEASURE_RUN = $(subst -threads $(THREADS) ,-threads 4 ,$(LAYOUT_RUN))

# Sessions as LABEL:MODE:CORNER:SDC:SECTIONS, sections joined by commas.
comma := ,
MEASURE_SESSIONS = \
    revc:func:SS:$(MEASURE_REVC_SDC):summary,setup,paths,tree,ports,loop,vt \
    revc:func:FF:$(MEASURE_REVC_SDC):summary,hold \
    revc:shift:FF:$(MEASURE_SHIFT_SDC):summary,hold \
    release:func:SS:$(MEASURE_RELEASE_SDC):summary \
    release:func:FF:$(MEASURE_RELEASE_SDC):summary

measure_field = $(word $(2),$(subst :, ,$(1)))
measure_name = $(call measure_field,$(1),1)_$(call measure_field,$(1),2)_$(call measure_field,$(1),3)
MEASURE_SECTION_FILES = $(foreach session,$(MEASURE_SESSIONS),$(foreach section,\
    $(subst $(comma), ,$(call measure_field,$(session),5)),$(MEASURE_REPORTS)/$(call measure_name,$(session))_$(section).rpt))

.PHONY: measure-revc

# $(call measure_session,SESSION): the session's log in the report folder; its sign-off comparison only for the
# release period.
define measure_session
MEASURE_LABEL=$(call measure_field,$(1),1) MEASURE_MODE=$(call measure_field,$(1),2) \
MEASURE_CORNER=$(call measure_field,$(1),3) MEASURE_SDC=$(call measure_field,$(1),4) \
MEASURE_SECTIONS='$(subst $(comma), ,$(call measure_field,$(1),5))' \
MEASURE_LIBS='$(MEASURE_LIBS_$(call measure_field,$(1),3))' MEASURE_DB=$(MEASURE_DB) \
MEASURE_SPEF=$(MEASURE_SPEF_DIR)/$(call measure_field,$(1),3).spef MEASURE_REPORTS=$(MEASURE_REPORTS) \
MEASURE_SIGNOFF_REPORT=$(if $(filter release,$(call measure_field,$(1),1)),$(MEASURE_SIGNOFF_REPORT)) \
    $(MEASURE_RUN) $(MEASURE_SCRIPT) > $(MEASURE_REPORTS)/$(call measure_name,$(1)).log 2>&1 \
    || { grep -E '^(Error|\[ERROR)' $(MEASURE_REPORTS)/$(call measure_name,$(1)).log \
        || tail -20 $(MEASURE_REPORTS)/$(call measure_name,$(1)).log; exit 1; }
endef

# Every section must be there and end whole, since a session that stops early leaves its last one out.
measure-revc:
	@for file in $(MEASURE_DB) $(MEASURE_SIGNOFF_REPORT) $(MEASURE_SPEF_DIR)/SS.spef $(MEASURE_SPEF_DIR)/FF.spef \
	    $(MEASURE_LIBS_SS) $(MEASURE_LIBS_FF); do \
	    test -f $$file || { echo "measure: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(MEASURE_REPORTS)
	@rm -f $(MEASURE_REPORTS)/*.rpt $(MEASURE_REPORTS)/*.part
	@$(foreach session,$(MEASURE_SESSIONS),$(call measure_session,$(session));)
	@for file in $(MEASURE_SECTION_FILES); do \
	    test -f $$file && test "$$(tail -1 $$file)" = "end of report" \
	        || { echo "measure: section $$file is missing or cut short"; exit 1; }; \
	done
	@cat $(filter %_summary.rpt,$(MEASURE_SECTION_FILES))
