# HOLD PICTURE
# Hold cells of revision B beside those of release 1.0's hand-off, each coloured by the kind of end that its
# chain repairs. The two DEFs have rules of their own that rebuild the flow, so they are checked in the recipe
# instead of being prerequisites, and the picture is drawn again on every call.
HOLD_PICTURE_PNG = $(PROJECT_DIR)/build/pictures/revb_hold_cells.png
HOLD_PICTURE_REFERENCE = $(ECO_DIR)/6_final.def
HOLD_PICTURE_REVISION = $(BUILD)/results/asap7/$(DESIGN)/revb/6_final.def

.PHONY: hold-picture

hold-picture:
	@for file in $(HOLD_PICTURE_REFERENCE) $(HOLD_PICTURE_REVISION) $(TECH_LEF) $(CELL_LEFS); do \
	    test -f $$file || { echo "hold picture: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(dir $(HOLD_PICTURE_PNG))
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS)" PICTURE_REFERENCE_DEF=$(HOLD_PICTURE_REFERENCE) \
	PICTURE_DEF=$(HOLD_PICTURE_REVISION) PICTURE_PNG=$(HOLD_PICTURE_PNG) PICTURE_WIDTH=2400 \
	    $(PICTURE_PYTHON) $(PROJECT_DIR)/scripts/hold_picture.py || { rm -f $(HOLD_PICTURE_PNG); exit 1; }
