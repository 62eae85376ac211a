# SPARE PICTURES
# Revision D's spare islands over its units, D1's used spares and changed wires over its faint units, and the
# new cells, used spare flops and rerouted wires of D1's all-layer fallback, each at full and README width,
# copied to runs/ when both are drawn. The layouts and reports are read where they lie and are no
# prerequisites, so that no target starts a flow or D1 stage. A missing input fails the target, and so does one
# that a stage rewrites while the picture is drawn.
SPARE_PICTURE_DIR = $(PROJECT_DIR)/build/pictures_revd
SPARE_PICTURE_REVD_DEF ?= $(BUILD)/results/asap7/$(DESIGN)/revd/6_final.def
SPARE_PICTURE_REVD_REPORT ?= $(BUILD)/reports/asap7/$(DESIGN)/revd/spares.rpt
SPARE_PICTURE_REVD1_DEF ?= $(PROJECT_DIR)/build/revd1/6_final.def
SPARE_PICTURE_REVD1_MAP ?= $(PROJECT_DIR)/build/revd1/reports/map.rpt
SPARE_PICTURE_REVD1_NETS ?= $(PROJECT_DIR)/build/revd1/changed_nets.txt
SPARE_PICTURE_FALLBACK_DEF ?= $(PROJECT_DIR)/build/revd1_fallback/6_final.def
SPARE_PICTURE_FALLBACK_PLACE ?= $(PROJECT_DIR)/build/revd1_fallback/reports/1_place.rpt
SPARE_PICTURE_FALLBACK_NETS ?= $(PROJECT_DIR)/build/revd1_fallback/reports/3_route_nets.txt
SPARE_PICTURE_WIDTHS = 2400 800
SPARE_PICTURE_RUN = PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS)" $(PICTURE_PYTHON) $(PROJECT_DIR)/scripts/spare_picture.py

REVD_PICTURE_INPUTS = PICTURE_DEF=$(SPARE_PICTURE_REVD_DEF) PICTURE_SPARE_REPORT=$(SPARE_PICTURE_REVD_REPORT)
REVD1_PICTURE_INPUTS = PICTURE_DEF=$(SPARE_PICTURE_REVD1_DEF) PICTURE_MAP_REPORT=$(SPARE_PICTURE_REVD1_MAP) \
    PICTURE_CHANGED_NETS=$(SPARE_PICTURE_REVD1_NETS)
FALLBACK_PICTURE_INPUTS = PICTURE_DEF=$(SPARE_PICTURE_FALLBACK_DEF) \
    PICTURE_PLACE_REPORT=$(SPARE_PICTURE_FALLBACK_PLACE) PICTURE_REROUTED_NETS=$(SPARE_PICTURE_FALLBACK_NETS)

# $(call spare_picture,KIND,INPUTS,NAME): NAME.png and NAME_small.png, logged in NAME.log
define spare_picture
@for file in $(filter-out PICTURE_%,$(subst =, ,$(2))) $(TECH_LEF) $(CELL_LEFS); do \
    test -f $$file || { echo "spare picture: $$file is missing"; exit 1; }; \
done
@mkdir -p $(SPARE_PICTURE_DIR)
@rm -f $(SPARE_PICTURE_DIR)/$(3).log $(SPARE_PICTURE_DIR)/$(3).png $(SPARE_PICTURE_DIR)/$(3)_small.png
@for width in $(SPARE_PICTURE_WIDTHS); do \
    png=$(SPARE_PICTURE_DIR)/$(3)$$(test $$width = $(firstword $(SPARE_PICTURE_WIDTHS)) || echo _small).png; \
    start=$$(date +%s); \
    $(2) PICTURE_PNG=$$png PICTURE_WIDTH=$$width $(SPARE_PICTURE_RUN) $(1) >> $(SPARE_PICTURE_DIR)/$(3).log 2>&1 \
        || { tail -5 $(SPARE_PICTURE_DIR)/$(3).log; rm -f $$png; exit 1; }; \
    echo "$$png drawn in $$(( $$(date +%s) - start )) s" >> $(SPARE_PICTURE_DIR)/$(3).log; \
done
@cp $(SPARE_PICTURE_DIR)/$(3).png $(SPARE_PICTURE_DIR)/$(3)_small.png $(PROJECT_DIR)/runs/
@awk '/ picture: .*_small.png/ { exit } { print }' $(SPARE_PICTURE_DIR)/$(3).log
@grep -E '^(spare|patch|layout) picture: .*_small.png|_small.png drawn' $(SPARE_PICTURE_DIR)/$(3).log
endef

.PHONY: revd-picture revd1-picture revd1-fallback-picture spare-picture-case

revd-picture:
	$(call spare_picture,pool,$(REVD_PICTURE_INPUTS),$(DESIGN)_revd_spares)

revd1-picture:
	$(call spare_picture,patch,$(REVD1_PICTURE_INPUTS),$(DESIGN)_revd1_patch)

revd1-fallback-picture:
	$(call spare_picture,fallback,$(FALLBACK_PICTURE_INPUTS),$(DESIGN)_revd1_layout)

# Six bad inputs, each made from the real one, must fail with their own message: the spare report without
# one island, a mapping report with a spare that the layout lacks or with a line it does not know, a
# changed-net list with a net that the layout lacks, the fallback's placement report with a new cell that the
# layout lacks, and its rerouted-net list without a net of a new cell.
SPARE_PICTURE_CASES = $(SPARE_PICTURE_DIR)/cases

# $(call spare_picture_case,NAME,KIND,INPUTS,MESSAGE)
define spare_picture_case
@if $(3) PICTURE_PNG=$(SPARE_PICTURE_CASES)/$(1).png PICTURE_WIDTH=800 $(SPARE_PICTURE_RUN) $(2) \
    > $(SPARE_PICTURE_CASES)/$(1).log 2>&1; then \
    echo "spare picture case: $(1) is drawn, where it must fail"; exit 1; \
elif grep -q "$(4)" $(SPARE_PICTURE_CASES)/$(1).log; then \
    echo "spare picture case: $(1) fails, as it must: $$(tail -1 $(SPARE_PICTURE_CASES)/$(1).log)"; \
else \
    echo "spare picture case: $(1) fails without '$(4)'"; tail -3 $(SPARE_PICTURE_CASES)/$(1).log; exit 1; \
fi
endef

SPARE_CASE_NO_ISLAND = PICTURE_DEF=$(SPARE_PICTURE_REVD_DEF) PICTURE_SPARE_REPORT=$(SPARE_PICTURE_CASES)/no_island.rpt
SPARE_CASE_FOREIGN_SPARE = PICTURE_DEF=$(SPARE_PICTURE_REVD1_DEF) \
    PICTURE_MAP_REPORT=$(SPARE_PICTURE_CASES)/foreign_spare.rpt PICTURE_CHANGED_NETS=$(SPARE_PICTURE_REVD1_NETS)
SPARE_CASE_UNKNOWN_LINE = PICTURE_DEF=$(SPARE_PICTURE_REVD1_DEF) \
    PICTURE_MAP_REPORT=$(SPARE_PICTURE_CASES)/unknown_line.rpt PICTURE_CHANGED_NETS=$(SPARE_PICTURE_REVD1_NETS)
SPARE_CASE_FOREIGN_NET = PICTURE_DEF=$(SPARE_PICTURE_REVD1_DEF) PICTURE_MAP_REPORT=$(SPARE_PICTURE_REVD1_MAP) \
    PICTURE_CHANGED_NETS=$(SPARE_PICTURE_CASES)/foreign_net.txt
SPARE_CASE_FOREIGN_CELL = PICTURE_DEF=$(SPARE_PICTURE_FALLBACK_DEF) \
    PICTURE_PLACE_REPORT=$(SPARE_PICTURE_CASES)/foreign_cell.rpt PICTURE_REROUTED_NETS=$(SPARE_PICTURE_FALLBACK_NETS)
SPARE_CASE_UNLISTED_NET = PICTURE_DEF=$(SPARE_PICTURE_FALLBACK_DEF) \
    PICTURE_PLACE_REPORT=$(SPARE_PICTURE_FALLBACK_PLACE) PICTURE_REROUTED_NETS=$(SPARE_PICTURE_CASES)/unlisted_net.txt

spare-picture-case:
	@for file in $(SPARE_PICTURE_REVD_DEF) $(SPARE_PICTURE_REVD_REPORT) $(SPARE_PICTURE_REVD1_DEF) \
	    $(SPARE_PICTURE_REVD1_MAP) $(SPARE_PICTURE_REVD1_NETS) $(SPARE_PICTURE_FALLBACK_DEF) \
	    $(SPARE_PICTURE_FALLBACK_PLACE) $(SPARE_PICTURE_FALLBACK_NETS) $(TECH_LEF) $(CELL_LEFS); do \
	    test -f $$file || { echo "spare picture case: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(SPARE_PICTURE_CASES)
	@grep -v '^island spare_i05 ' $(SPARE_PICTURE_REVD_REPORT) > $(SPARE_PICTURE_CASES)/no_island.rpt
	@sed '0,/ spare_i[0-9]*_[A-Z0-9]*_[0-9]* /s// spare_i99_AND2_9 /' $(SPARE_PICTURE_REVD1_MAP) \
	    > $(SPARE_PICTURE_CASES)/foreign_spare.rpt
	@{ cat $(SPARE_PICTURE_REVD1_MAP); echo "spares left over: 3"; } > $(SPARE_PICTURE_CASES)/unknown_line.rpt
	@sed '0,/^[^ :][^ :]*$$/s//no_such_net/' $(SPARE_PICTURE_REVD1_NETS) > $(SPARE_PICTURE_CASES)/foreign_net.txt
	@sed '0,/^revd1_[0-9]* /s//revd1_foreign /' $(SPARE_PICTURE_FALLBACK_PLACE) > $(SPARE_PICTURE_CASES)/foreign_cell.rpt
	@sed '0,/^revd1_/{/^revd1_/d}' $(SPARE_PICTURE_FALLBACK_NETS) > $(SPARE_PICTURE_CASES)/unlisted_net.txt
	$(call spare_picture_case,no_island,pool,$(SPARE_CASE_NO_ISLAND),islands differ between the layout)
	$(call spare_picture_case,foreign_spare,patch,$(SPARE_CASE_FOREIGN_SPARE),onto spare_i99_AND2_9. which is no spare)
	$(call spare_picture_case,unknown_line,patch,$(SPARE_CASE_UNKNOWN_LINE),unparsed line: spares left over)
	$(call spare_picture_case,foreign_net,patch,$(SPARE_CASE_FOREIGN_NET),changed nets are not in)
	$(call spare_picture_case,foreign_cell,fallback,$(SPARE_CASE_FOREIGN_CELL),only in the report revd1_foreign)
	$(call spare_picture_case,unlisted_net,fallback,$(SPARE_CASE_UNLISTED_NET),used spare flops are not in)
