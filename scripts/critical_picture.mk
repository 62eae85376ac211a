# CRITICAL PICTURE
# Revision C's routed layout with the cells of its worst setup paths at SS drawn over the units, graded by the
# worst slack through each. The layout and sign-off's SPEF are read where they lie: a missing file stops the
# target, which never starts the flow or sign-off.
CRITICAL_VARIANT ?= revc
CRITICAL_SPEF ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)_revc/parasitics/SS.spef
CRITICAL_RESULTS = $(BUILD)/results/asap7/$(DESIGN)/$(CRITICAL_VARIANT)
CRITICAL_DB ?= $(CRITICAL_RESULTS)/6_final.odb
CRITICAL_DEF ?= $(CRITICAL_RESULTS)/6_final.def
CRITICAL_SDC ?= $(PROJECT_DIR)/constraints/func_revc.sdc
CRITICAL_LIBS ?= $(ECO_KIT_SLOW_LIBS)
CRITICAL_ENDPOINTS ?= 300
CRITICAL_BANDS_PS ?= 20 50 100
CRITICAL_LABEL ?= $(if $(filter revc,$(CRITICAL_VARIANT)),revision C,variant $(CRITICAL_VARIANT))
CRITICAL_PICTURES ?= $(PROJECT_DIR)/build/pictures
CRITICAL_OUT ?= $(PROJECT_DIR)/build/critical/$(CRITICAL_VARIANT)
CRITICAL_RUN = $(subst -threads $(THREADS) ,-threads 4 ,$(LAYOUT_RUN))
CRITICAL_PNG = $(CRITICAL_PICTURES)/$(CRITICAL_VARIANT)_critical.png

# $(call critical_picture,PNG,WIDTH)
define critical_picture
PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS)" PICTURE_DEF=$(CRITICAL_DEF) PICTURE_CELLS=$(CRITICAL_OUT)/cells.tsv \
PICTURE_BANDS_PS='$(CRITICAL_BANDS_PS)' PICTURE_LABEL='$(CRITICAL_LABEL)' PICTURE_PNG=$(1) PICTURE_WIDTH=$(2) \
    $(PICTURE_PYTHON) $(PROJECT_DIR)/scripts/critical_picture.py >> $(CRITICAL_OUT)/picture.log 2>&1 \
    || { tail -20 $(CRITICAL_OUT)/picture.log; rm -f $(1); exit 1; }
endef

.PHONY: critical-picture

critical-picture:
	@for file in $(CRITICAL_DB) $(CRITICAL_DEF) $(CRITICAL_SPEF) $(CRITICAL_SDC) $(CRITICAL_LIBS) $(TECH_LEF) \
	    $(CELL_LEFS); do \
	    test -f $$file || { echo "critical picture: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(CRITICAL_OUT) $(CRITICAL_PICTURES)
	@rm -f $(CRITICAL_OUT)/picture.log
	@CRITICAL_DB=$(CRITICAL_DB) CRITICAL_SPEF=$(CRITICAL_SPEF) CRITICAL_SDC=$(CRITICAL_SDC) \
	CRITICAL_LIBS='$(CRITICAL_LIBS)' CRITICAL_ENDPOINTS=$(CRITICAL_ENDPOINTS) \
	CRITICAL_BANDS_PS='$(CRITICAL_BANDS_PS)' CRITICAL_CELLS=$(CRITICAL_OUT)/cells.tsv \
	CRITICAL_SUMMARY=$(CRITICAL_OUT)/summary.txt \
	    $(CRITICAL_RUN) $(PROJECT_DIR)/scripts/critical_cells.tcl > $(CRITICAL_OUT)/cells.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(CRITICAL_OUT)/cells.log || tail -20 $(CRITICAL_OUT)/cells.log; exit 1; }
	@$(call critical_picture,$(CRITICAL_PNG),2400)
	@$(call critical_picture,$(basename $(CRITICAL_PNG))_small.png,1100)
	@grep '^critical picture' $(CRITICAL_OUT)/picture.log
	@cat $(CRITICAL_OUT)/summary.txt
