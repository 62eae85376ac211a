# METAL REVISION D1 RTL
# D1's RTL is revision D's, which is revision B's, with the patches in revd1/ applied on top in name order. It
# is rebuilt when the release RTL or any patch of either revision changes in content.
REVD1_BUILD = $(PROJECT_DIR)/build/revd1
REVD1_RTL_DIR = $(REVD1_BUILD)/rtl
REVD1_STAMPS = $(REVD1_BUILD)/stamps
REVD1_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/revd1/*.patch))
REVD1_RTL_FILES = $(patsubst $(PROJECT_DIR)/rtl/%,$(REVD1_RTL_DIR)/%,$(RELEASE_RTL_FILES))
REVD1_RTL_BUILT = $(REVD1_STAMPS)/rtl.done

include $(PROJECT_DIR)/tools/revd1.mk

.PHONY: revd1-rtl

$(REVD1_STAMPS)/rtl.hash: FORCE
	@$(STAMP) $@ $(RELEASE_RTL_FILES) $(REVB_PATCHES) $(REVD1_PATCHES)

# A copy that has lost a file is made again, whatever the stamp says.
$(REVD1_RTL_BUILT): $(REVD1_STAMPS)/rtl.hash $(if $(filter-out $(wildcard $(REVD1_RTL_FILES)),$(REVD1_RTL_FILES)),FORCE)
	@test -n "$(REVD1_PATCHES)" || { echo "revd1: no patch in revd1/"; exit 1; }
	$(call revb_copy,$(REVD1_RTL_DIR),$(REVB_PATCHES) $(REVD1_PATCHES))
	touch $@

revd1-rtl: $(REVD1_RTL_BUILT)

# PROOF AGAINST RELEASE 1.0
# Three proofs, each register by register, make up the proof of D1's RTL against release 1.0's:
# - outside: every register outside the register block, with that block boxed and compared at its pins, by the
#   equivalence checker, which lets revision B's count gates stand for enables as in revision B's proof;
# - registers: every register and output of the register block but the read-data register, with no
#   assumption, by Yosys;
# - read_data: the register block again with the read-data register, by Yosys, assuming that the held address
#   is none of 0x000, 0x050 and 0x070. The equivalence checker holds an input only at a constant, so it cannot
#   take this assumption.
# Only the PEAK registers are left without partner.
REVD1_PROOF_DIR = $(REVD1_BUILD)/proof
REVD1_PROOF_FILES = $(PROJECT_DIR)/tools/revd1.mk $(PROJECT_DIR)/tools/revb.mk
REVD1_UNPAIRED = peak_cells
REVD1_PROOF_SECONDS = 600

# The register block is proved at the top's own parameter values.
revd1_top_parameter = $(shell sed -n 's/^ *parameter int $(1) *= *\([0-9][0-9]*\).*/\1/p' $(PROJECT_DIR)/rtl/$(DESIGN).sv)

# The verdict file gets equal, different (a cell left unproved by the solver) or unproved (any other end).
# $(call revd1_regs_proof,DIR,CANDIDATE_RTL_DIR,CLAIM)
define revd1_regs_proof
@rm -rf $(1)
@mkdir -p $(1)
@echo "register block, $(3): $(2) against $(PROJECT_DIR)/rtl in $(1)"
@num_thresh="$(call revd1_top_parameter,NUM_THRESH)"; flight_cycles="$(call revd1_top_parameter,FLIGHT_CYCLES)"; \
    test -n "$$num_thresh" -a -n "$$flight_cycles" || { echo "revd1: parameters not found in $(DESIGN).sv"; exit 1; }; \
    PROOF_CLAIM=$(3) PROOF_DIR=$(1) PROOF_NUM_THRESH=$$num_thresh PROOF_FLIGHT_CYCLES=$$flight_cycles \
    PROOF_RELEASE_RTL=$(PROJECT_DIR)/rtl PROOF_CANDIDATE_RTL=$(2) PROOF_UNPAIRED="$(REVD1_UNPAIRED)" \
    PROOF_ASSUMPTION=$(PROJECT_DIR)/revd1/held_address.sv TMPDIR=/tmp \
    timeout $(REVD1_PROOF_SECONDS) yosys -q -l $(1)/proof.log -c $(PROJECT_DIR)/revd1/regs_proof.tcl > $(1)/run.log 2>&1; \
    status=$$?; grep 'regs_proof:' $(1)/run.log; grep -E 'Of those cells|^ERROR' $(1)/proof.log; \
    verdict=unproved; \
    if [ $$status -eq 0 ] && grep -q 'Equivalence successfully proven' $(1)/proof.log; then verdict=equal; fi; \
    if [ $$status -eq 1 ] && grep -q "^ERROR: Found [0-9]* unproven .equiv cells in 'equiv_status -assert'" $(1)/proof.log; then \
        verdict=different; \
    fi; \
    echo $$verdict > $(1)/verdict; echo "verdict: $$verdict (exit $$status)"
endef

# $(call revd1_proof,PROOF_DIR,CANDIDATE_WORDS_DIR,CANDIDATE_RTL_DIR)
define revd1_proof
$(call rtl_equivalence,$(1)/outside,$(REVD1_PROOF_DIR)/release/words.v,$(2)/net_boxed.v,gated)
$(call revd1_regs_proof,$(1)/registers,$(3),registers)
$(call revd1_regs_proof,$(1)/read_data,$(3),read_data)
endef

.PHONY: revd1-rtl-proof revd1-rtl-proof-case

$(REVD1_STAMPS)/release_boxed.hash: FORCE
	@$(STAMP) $@ $(RELEASE_RTL_FILES) $(REVD1_PROOF_FILES)

$(REVD1_PROOF_DIR)/release/net_boxed.v: $(REVD1_STAMPS)/release_boxed.hash
	$(call revd1_boxed_words,$(patsubst %/,%,$(dir $@)),$(RELEASE_RTL_FILES))

$(REVD1_STAMPS)/revd1_boxed.hash: $(REVD1_RTL_BUILT) FORCE
	@$(STAMP) $@ $(REVD1_RTL_FILES) $(REVD1_PROOF_FILES)

$(REVD1_PROOF_DIR)/revd1/net_boxed.v: $(REVD1_STAMPS)/revd1_boxed.hash
	$(call revd1_boxed_words,$(patsubst %/,%,$(dir $@)),$(REVD1_RTL_FILES))

revd1-rtl-proof: $(REVD1_PROOF_DIR)/release/net_boxed.v $(REVD1_PROOF_DIR)/revd1/net_boxed.v
	$(call revd1_proof,$(REVD1_PROOF_DIR),$(REVD1_PROOF_DIR)/revd1,$(REVD1_RTL_DIR))
	@for part in outside registers read_data; do \
	    verdict=$$(cat $(REVD1_PROOF_DIR)/$$part/verdict); \
	    test "$$verdict" = equal || { echo "revd1 proof FAIL: $$part is $$verdict"; exit 1; }; \
	done
	@echo "revd1 proof PASS: D1's RTL equals release 1.0's register by register but for the PEAK registers," \
	    "and its read data wherever the held address is none of 0x000, 0x050 and 0x070"

# The same proof on a copy whose patch decodes PEAK0 at 0x04C and ORs it into the FREE0_SLOTS read. It must end
# with a difference in the read data, not with no answer.
REVD1_CASE = peak0_at_04c
REVD1_CASE_DIR = $(REVD1_BUILD)/proof_case

revd1-rtl-proof-case: $(REVD1_PROOF_DIR)/release/net_boxed.v
	$(call revb_copy,$(REVD1_CASE_DIR)/rtl,$(REVB_PATCHES) $(REVD1_PATCHES) $(PROJECT_DIR)/tests/cases/revd1_$(REVD1_CASE).patch)
	$(call revd1_boxed_words,$(REVD1_CASE_DIR)/words,$(patsubst $(PROJECT_DIR)/rtl/%,$(REVD1_CASE_DIR)/rtl/%,$(RELEASE_RTL_FILES)))
	$(call revd1_proof,$(REVD1_CASE_DIR),$(REVD1_CASE_DIR)/words,$(REVD1_CASE_DIR)/rtl)
	@verdict=$$(cat $(REVD1_CASE_DIR)/read_data/verdict); \
	test "$$verdict" = different || { echo "revd1 proof case $(REVD1_CASE) FAIL: read data is $$verdict, not different"; exit 1; }
	@echo "revd1 proof case $(REVD1_CASE) PASS: the read data differs from release 1.0's"
