# These targets read existing layouts and name none as a prerequisite, so that they never start a flow stage.
# A missing input fails them.
SPARE_WORK = $(PROJECT_DIR)/build/spare_checks_work
SPARE_CASES = $(PROJECT_DIR)/tests/cases
REVD_RESULTS = $(BUILD)/results/asap7/$(DESIGN)/revd
REVD1_DIR = $(PROJECT_DIR)/build/revd1
REVC_RESULTS = $(BUILD)/results/asap7/$(DESIGN)/revc

.PHONY: check-spares check-spares-case compare-wiring compare-wiring-case compare-masks compare-masks-case \
    check-chains check-chains-case

# SPARE POOL
# Spares by type and island, spare flops by clock, share of cells and area, and the largest distance from a cell
# to an island that holds every type (limit SPARE_MAX_DISTANCE_UM).
SPARE_DEF ?= $(REVD_RESULTS)/6_final.def
SPARE_LEFS = $(CELL_LEFS)
SPARE_MAX_DISTANCE_UM ?= 20
SPARE_REPORT = python3 $(PROJECT_DIR)/scripts/spare_report.py

check-spares:
	@for file in $(SPARE_DEF) $(SPARE_LEFS); do test -f $$file || { echo "spares: $$file is missing"; exit 1; }; done
	@mkdir -p $(SPARE_WORK)
	$(SPARE_REPORT) $(SPARE_DEF) $(SPARE_LEFS) --max-distance $(SPARE_MAX_DISTANCE_UM) \
	    --report $(SPARE_WORK)/spares.txt --csv $(SPARE_WORK)/spares.csv

# The small pool of tests/cases/spare_pool.py must pass, and each of its faults must fail with its own message
# (spare_pool_faults.txt: DEF, options, message). Then two copies of SPARE_DEF must fail: one with the first
# NAND2 spare moved 40 um towards the middle of the die, and one whose island of that spare has its XOR2 spares
# renamed out of the pool.
check-spares-case:
	@for file in $(SPARE_DEF) $(SPARE_LEFS); do test -f $$file || { echo "spares case: $$file is missing"; exit 1; }; done
	@mkdir -p $(SPARE_WORK)/cases
	@$(SPARE_REPORT) $(SPARE_CASES)/spare_pool.def $(SPARE_LEFS) --report $(SPARE_WORK)/cases/pool.txt \
	    --csv $(SPARE_WORK)/cases/pool.csv > $(SPARE_WORK)/cases/pool.log \
	    || { cat $(SPARE_WORK)/cases/pool.log; echo "spares case: the good pool fails"; exit 1; }
	@echo "spares case: the good pool passes"
	@status=0; \
	while IFS='|' read -r def options message; do \
	    log=$(SPARE_WORK)/cases/$${def%.def}$$(echo "$$options" | tr -d ' -').log; \
	    if $(SPARE_REPORT) $(SPARE_CASES)/$$def $(SPARE_LEFS) $$options --report $${log%.log}.txt \
	        --csv $${log%.log}.csv > $$log 2>&1; then \
	        echo "spares case: $$def$${options:+ $$options} passes, where it must fail"; status=1; \
	    elif grep -qF -- "$$message" $$log; then \
	        echo "spares case: $$def$${options:+ $$options} fails, as it must: $$(grep -F -- "$$message" $$log | head -1)"; \
	    else \
	        echo "spares case: $$def$${options:+ $$options} fails without '$$message'"; tail -3 $$log; status=1; \
	    fi; \
	done < $(SPARE_CASES)/spare_pool_faults.txt; \
	exit $$status
	@rm -f $(SPARE_WORK)/cases/moved_spare.txt
	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { middle = $$7 / 2 } \
	    !moved && /^ *- spare_i[0-9]+_NAND2_[0-9]+ / { \
	        for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += ($$(i + 1) < middle ? 40 : -40) * units; break } \
	        moved = $$2; print moved > "$(SPARE_WORK)/cases/moved_spare.txt" } \
	    { print }' $(SPARE_DEF) > $(SPARE_WORK)/cases/layout_moved.def
	@test -s $(SPARE_WORK)/cases/moved_spare.txt || { echo "spares case: no NAND2 spare in $(SPARE_DEF)"; exit 1; }
	@island=$$(sed 's/_NAND2_.*//' $(SPARE_WORK)/cases/moved_spare.txt); \
	if $(SPARE_REPORT) $(SPARE_WORK)/cases/layout_moved.def $(SPARE_LEFS) --report $(SPARE_WORK)/cases/layout_moved.txt \
	    --csv $(SPARE_WORK)/cases/layout_moved.csv > $(SPARE_WORK)/cases/layout_moved.log; then \
	    echo "spares case: $$(cat $(SPARE_WORK)/cases/moved_spare.txt) moved 40 um passes, where it must fail"; exit 1; fi; \
	grep -q "^FAIL island $$island spans" $(SPARE_WORK)/cases/layout_moved.log \
	    || { tail -5 $(SPARE_WORK)/cases/layout_moved.log; echo "spares case: no failure of $$island's span"; exit 1; }; \
	echo "spares case: $$(cat $(SPARE_WORK)/cases/moved_spare.txt) moved 40 um fails, as it must: $$(grep "^FAIL island $$island" $(SPARE_WORK)/cases/layout_moved.log)"; \
	sed "s/\b$${island}_XOR2_/kept_$${island}_XOR2_/g" $(SPARE_DEF) > $(SPARE_WORK)/cases/layout_lacking.def; \
	if $(SPARE_REPORT) $(SPARE_WORK)/cases/layout_lacking.def $(SPARE_LEFS) --report $(SPARE_WORK)/cases/layout_lacking.txt \
	    --csv $(SPARE_WORK)/cases/layout_lacking.csv > $(SPARE_WORK)/cases/layout_lacking.log; then \
	    echo "spares case: $$island without XOR2 passes, where it must fail"; exit 1; fi; \
	grep -q "^FAIL island $$island lacks XOR2$$" $(SPARE_WORK)/cases/layout_lacking.log \
	    || { tail -5 $(SPARE_WORK)/cases/layout_lacking.log; echo "spares case: no failure of $$island's XOR2"; exit 1; }; \
	echo "spares case: $$island without XOR2 fails, as it must: $$(grep "^FAIL island $$island" $(SPARE_WORK)/cases/layout_lacking.log)"

# WIRING
# Every net's wiring of two final DEFs, revision D's and D1's by default. With WIRING_EXPECT (net names, one a
# line) it fails unless the nets that differ are exactly those: for D1, the changed nets that its mapping
# listed.
WIRING_A ?= $(REVD_RESULTS)/6_final.def
WIRING_B ?= $(REVD1_DIR)/6_final.def
WIRING_EXPECT ?= $(if $(filter $(REVD1_DIR)/6_final.def,$(WIRING_B)),$(REVD1_DIR)/changed_nets.txt)
WIRING_COMPARE = python3 $(PROJECT_DIR)/scripts/compare_wiring.py

compare-wiring:
	@for file in $(WIRING_A) $(WIRING_B) $(WIRING_EXPECT); do \
	    test -f $$file || { echo "wiring: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(SPARE_WORK)
	$(WIRING_COMPARE) $(WIRING_A) $(WIRING_B) $(if $(WIRING_EXPECT),--expect $(WIRING_EXPECT)) \
	    --list $(SPARE_WORK)/wiring_nets.tsv

# Revision C's final DEF against a copy with one wire segment of one net moved by a track: that net alone must
# differ, so the comparison fails with nothing expected and passes with that net expected. A stray number in
# a wire must fail as unparsed.
WIRING_CASE_DEF ?= $(REVC_RESULTS)/6_final.def
WIRING_CASE = $(SPARE_WORK)/cases/wiring

compare-wiring-case:
	@test -f $(WIRING_CASE_DEF) || { echo "wiring case: $(WIRING_CASE_DEF) is missing"; exit 1; }
	@mkdir -p $(WIRING_CASE)
	@python3 $(SPARE_CASES)/move_wire.py $(WIRING_CASE_DEF) $(WIRING_CASE)/moved.def > $(WIRING_CASE)/net.txt
	@: > $(WIRING_CASE)/none.txt
	@if $(WIRING_COMPARE) $(WIRING_CASE_DEF) $(WIRING_CASE)/moved.def --expect $(WIRING_CASE)/none.txt \
	    > $(WIRING_CASE)/none.log; then \
	    cat $(WIRING_CASE)/none.log; echo "wiring case: a moved wire passes, where it must fail"; exit 1; fi
	@grep -q "^wiring: 1 nets differ " $(WIRING_CASE)/none.log \
	    && grep -qx "  differs but not expected: $$(cat $(WIRING_CASE)/net.txt)" $(WIRING_CASE)/none.log \
	    || { cat $(WIRING_CASE)/none.log; echo "wiring case: the moved net $$(cat $(WIRING_CASE)/net.txt) alone was expected to differ"; exit 1; }
	@echo "wiring case: fails on net $$(cat $(WIRING_CASE)/net.txt) alone, as it must"
	@$(WIRING_COMPARE) $(WIRING_CASE_DEF) $(WIRING_CASE)/moved.def --expect $(WIRING_CASE)/net.txt \
	    > $(WIRING_CASE)/net.log || { cat $(WIRING_CASE)/net.log; echo "wiring case: fails with the moved net expected"; exit 1; }
	@echo "wiring case: passes with net $$(cat $(WIRING_CASE)/net.txt) expected"
	@python3 $(SPARE_CASES)/move_wire.py $(WIRING_CASE_DEF) $(WIRING_CASE)/stray.def --stray > /dev/null
	@if $(WIRING_COMPARE) $(WIRING_CASE_DEF) $(WIRING_CASE)/stray.def > $(WIRING_CASE)/stray.log 2>&1; then \
	    echo "wiring case: a stray number in a wire passes, where it must fail"; exit 1; fi
	@grep -q "not understood" $(WIRING_CASE)/stray.log \
	    || { cat $(WIRING_CASE)/stray.log; echo "wiring case: the stray number was not reported"; exit 1; }
	@echo "wiring case: fails on an unparsed wire, as it must: $$(cat $(WIRING_CASE)/stray.log)"

# MASKS
# Layer-by-layer XOR of two GDS streams, revision D's and D1's by default. A metal revision keeps every layer
# below M1 (MASKS_UNCHANGED), and its own aim is to keep M6, M7 and their vias as well (MASKS_AIM, reported
# only). Layer names come from the kit's KLayout layer properties. D1's changed masks are listed in
# build/revd1/changed_masks.txt, which its hand-off carries.
MASKS_A ?= $(REVD_RESULTS)/6_final.gds
MASKS_B ?= $(REVD1_DIR)/6_final.gds
MASKS_LIST ?= $(if $(filter $(REVD1_DIR)/6_final.gds,$(MASKS_B)),$(REVD1_DIR),$(SPARE_WORK))/changed_masks.txt
# D1's GDS is merged from its final DEF by a stage of its own, so one older than that DEF is of an earlier layout.
MASKS_B_DEF ?= $(if $(filter $(REVD1_DIR)/6_final.gds,$(MASKS_B)),$(REVD1_DIR)/6_final.def)
MASKS_UNCHANGED ?= well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT BOUNDARY
MASKS_AIM ?= V5 M6 V6 M7 V7
MASKS_COMPARE = $(PYTHON_EXE) $(PROJECT_DIR)/scripts/compare_masks.py

compare-masks:
	@test -n "$(PYTHON_EXE)" || { echo "masks: PYTHON_EXE, the Python with the klayout module, is not set"; exit 1; }
	@for file in $(MASKS_A) $(MASKS_B); do test -f $$file || { echo "masks: $$file is missing"; exit 1; }; done
	@$(if $(MASKS_B_DEF),test ! $(MASKS_B_DEF) -nt $(MASKS_B) \
	    || { echo "masks: FAIL $(MASKS_B) is older than $(MASKS_B_DEF)"; exit 1; },:)
	@mkdir -p $(SPARE_WORK)
	$(MASKS_COMPARE) $(MASKS_A) $(MASKS_B) --unchanged $(MASKS_UNCHANGED) --aim $(MASKS_AIM) --list $(MASKS_LIST)

# Revision C's final GDS against a copy with one M7 shape moved by 0.144 um: M7 alone must change, which fails
# the check when M7 must stay. A stream cut short must fail as unreadable.
MASKS_CASE_GDS ?= $(REVC_RESULTS)/6_final.gds
MASKS_CASE = $(SPARE_WORK)/cases/masks

compare-masks-case:
	@test -n "$(PYTHON_EXE)" || { echo "masks case: PYTHON_EXE, the Python with the klayout module, is not set"; exit 1; }
	@test -f $(MASKS_CASE_GDS) || { echo "masks case: $(MASKS_CASE_GDS) is missing"; exit 1; }
	@mkdir -p $(MASKS_CASE)
	@$(PYTHON_EXE) $(SPARE_CASES)/move_shape.py $(MASKS_CASE_GDS) $(MASKS_CASE)/moved.gds --layer 70/0 \
	    > $(MASKS_CASE)/moved_shape.txt
	@if $(MASKS_COMPARE) $(MASKS_CASE_GDS) $(MASKS_CASE)/moved.gds --unchanged M7 --list $(MASKS_CASE)/changed.txt \
	    > $(MASKS_CASE)/moved.log; then \
	    cat $(MASKS_CASE)/moved.log; echo "masks case: a moved M7 shape passes, where it must fail"; exit 1; fi
	@grep -q "^masks: 1 of [0-9]* layers changed: M7 drawing$$" $(MASKS_CASE)/moved.log \
	    && grep -q "^FAIL M7 must not change" $(MASKS_CASE)/moved.log \
	    || { cat $(MASKS_CASE)/moved.log; echo "masks case: M7 alone was expected to change"; exit 1; }
	@echo "masks case: moved $$(cat $(MASKS_CASE)/moved_shape.txt)"
	@echo "masks case: fails on M7 alone, as it must:"; grep '^masks: 1 of\|^FAIL\|^masks: FAIL' $(MASKS_CASE)/moved.log
	@head -c 1000000 $(MASKS_CASE_GDS) > $(MASKS_CASE)/cut.gds
	@if $(MASKS_COMPARE) $(MASKS_CASE_GDS) $(MASKS_CASE)/cut.gds --list $(MASKS_CASE)/cut.txt \
	    > $(MASKS_CASE)/cut.log 2>&1; then \
	    echo "masks case: a stream cut short passes, where it must fail"; exit 1; fi
	@echo "masks case: fails on a stream cut short, as it must: $$(head -1 $(MASKS_CASE)/cut.log)"

# SCAN CHAINS
# The driver of every scan input in two final DEFs, revision D's and D1's by default: a metal revision keeps
# every chain's members, order and length.
CHAINS_A ?= $(REVD_RESULTS)/6_final.def
CHAINS_B ?= $(REVD1_DIR)/6_final.def
CHAINS_COMPARE = python3 $(PROJECT_DIR)/scripts/compare_chains.py

check-chains:
	@for file in $(CHAINS_A) $(CHAINS_B); do test -f $$file || { echo "chains: $$file is missing"; exit 1; }; done
	$(CHAINS_COMPARE) $(CHAINS_A) $(CHAINS_B)

# Revision C's final DEF against revision D's must fail, since revision D's spare flops joined its chains, and
# a copy of revision D's DEF cut off inside its nets must fail as unreadable. The script exits 1 on a missing
# file as well, so the first case is judged by its message.
CHAINS_CASE = $(SPARE_WORK)/cases/chains

check-chains-case:
	@for file in $(REVC_RESULTS)/6_final.def $(REVD_RESULTS)/6_final.def; do \
	    test -f $$file || { echo "chains case: $$file is missing"; exit 1; }; done
	@mkdir -p $(CHAINS_CASE)
	@$(CHAINS_COMPARE) $(REVD_RESULTS)/6_final.def $(REVC_RESULTS)/6_final.def > $(CHAINS_CASE)/revc.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^chains: FAIL [0-9]* links differ' $(CHAINS_CASE)/revc.log; then \
	    echo "chains case: revision C against revision D fails, as it must: $$(grep '^chains: FAIL' $(CHAINS_CASE)/revc.log)"; \
	else cat $(CHAINS_CASE)/revc.log; echo "chains case: revision C against revision D gives exit status $$status"; exit 1; fi
	@awk '/^NETS / { inside = 1 } inside && ++count > 200000 { exit } { print }' $(REVD_RESULTS)/6_final.def \
	    > $(CHAINS_CASE)/cut.def
	@$(CHAINS_COMPARE) $(REVD_RESULTS)/6_final.def $(CHAINS_CASE)/cut.def > $(CHAINS_CASE)/cut.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 2 ]; then echo "chains case: a DEF cut short fails, as it must: $$(head -1 $(CHAINS_CASE)/cut.log)"; \
	else cat $(CHAINS_CASE)/cut.log; echo "chains case: exit status $$status on a DEF cut short, where 2 was expected"; exit 1; fi
