# REVISION B RTL
# Release 1.0's RTL stays as released. Revision B's RTL is a copy of it with every patch in revb/ applied, in
# name order, and is rebuilt when the RTL or a patch changes in content.
REVB_BUILD = $(PROJECT_DIR)/build/revb
REVB_RTL_DIR = $(REVB_BUILD)/rtl
REVB_STAMPS = $(REVB_BUILD)/stamps
RELEASE_RTL_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
REVB_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/revb/*.patch))
REVB_RTL_FILES = $(patsubst $(PROJECT_DIR)/rtl/%,$(REVB_RTL_DIR)/%,$(RELEASE_RTL_FILES))
REVB_RTL_BUILT = $(REVB_STAMPS)/rtl.done

include $(PROJECT_DIR)/tools/revb.mk

.PHONY: revb-rtl revb-rtl-equivalence revb-rtl-equivalence-case

# The copy is made in a folder of its own and moved into place once every patch has applied without fuzz. A
# patch may touch rtl/ only.
# $(call revb_copy,RTL_DIR,PATCHES)
define revb_copy
@rm -rf $(1).new
@mkdir -p $(1).new/rtl
@cp $(RELEASE_RTL_FILES) $(1).new/rtl/
@for patch in $(2); do \
    if grep -E '^(\+\+\+|---) ' $$patch | grep -v -E '^(\+\+\+ b|--- a)/rtl/'; then \
        echo "revb: $$patch touches files outside rtl/"; rm -rf $(1).new; exit 1; \
    fi; \
    echo "revb: applying $$patch"; \
    patch -p1 -d $(1).new --batch --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
        || { echo "revb: $$patch does not apply"; rm -rf $(1).new; exit 1; }; \
done
@rm -rf $(1)
@mv $(1).new/rtl $(1)
@rmdir $(1).new
endef

$(REVB_STAMPS)/rtl.hash: FORCE
	@$(STAMP) $@ $(RELEASE_RTL_FILES) $(REVB_PATCHES)

$(REVB_RTL_BUILT): $(REVB_STAMPS)/rtl.hash
	@test -n "$(REVB_PATCHES)" || { echo "revb: no patch in revb/"; exit 1; }
	$(call revb_copy,$(REVB_RTL_DIR),$(REVB_PATCHES))
	touch $@

revb-rtl: $(REVB_RTL_BUILT)

# EQUIVALENCE WITH RELEASE 1.0
# Revision B's netlist is proved against release 1.0's RTL, then against its own RTL, both register by register,
# so the two RTL sets are equal register by register. The count gates are the one structural change, so only
# the first proof lets a clock gate stand for an enable. Scan enable stays free: in the RTL it reaches only the
# gates' test enables, and a gate held open by it reloads each count with its held value.
REVB_EQUIV_DIR = $(REVB_BUILD)/rtl_equiv
REVB_EQUIV_FILES = $(PROJECT_DIR)/tools/revb.mk

$(REVB_STAMPS)/release_words.hash: FORCE
	@$(STAMP) $@ $(RELEASE_RTL_FILES) $(REVB_EQUIV_FILES)

$(REVB_EQUIV_DIR)/release/net.v: $(REVB_STAMPS)/release_words.hash
	$(call rtl_words,$(patsubst %/,%,$(dir $@)),$(RELEASE_RTL_FILES))

$(REVB_STAMPS)/revb_words.hash: $(REVB_RTL_BUILT) FORCE
	@$(STAMP) $@ $(REVB_RTL_FILES) $(REVB_EQUIV_FILES)

$(REVB_EQUIV_DIR)/revb/net.v: $(REVB_STAMPS)/revb_words.hash
	$(call rtl_words,$(patsubst %/,%,$(dir $@)),$(REVB_RTL_FILES))

revb-rtl-equivalence: $(REVB_EQUIV_DIR)/release/net.v $(REVB_EQUIV_DIR)/revb/net.v
	$(call rtl_equivalence,$(REVB_EQUIV_DIR)/against_release,$(REVB_EQUIV_DIR)/release/words.v,$(REVB_EQUIV_DIR)/revb/net.v,gated)
	$(call rtl_equivalence,$(REVB_EQUIV_DIR)/against_own,$(REVB_EQUIV_DIR)/revb/words.v,$(REVB_EQUIV_DIR)/revb/net.v,)
	@for proof in against_release against_own; do \
	    verdict=$$(cat $(REVB_EQUIV_DIR)/$$proof/verdict); \
	    test "$$verdict" = equal || { echo "revb equivalence FAIL: $$proof is $$verdict"; exit 1; }; \
	done
	@echo "revb equivalence PASS: revision B's RTL equals release 1.0's, register by register"

# The same proof on copies with a broken count gate, each of which must end with a counterexample, not with no
# answer: one gate misses credit returns, so used keeps its old value on a return, and one misses the reset, so
# the counts keep their power-up values.
REVB_CASES = gate_missing_credit gate_missing_reset
REVB_CASE_TARGETS = $(addprefix revb-rtl-equivalence-case-,$(REVB_CASES))
REVB_CASE_DIR = $(REVB_BUILD)/rtl_case

.PHONY: $(REVB_CASE_TARGETS)
revb-rtl-equivalence-case: $(REVB_CASE_TARGETS)

$(REVB_CASE_TARGETS): revb-rtl-equivalence-case-%: $(REVB_EQUIV_DIR)/release/net.v
	$(call revb_copy,$(REVB_CASE_DIR)/$*,$(REVB_PATCHES) $(PROJECT_DIR)/tests/cases/revb_$*.patch)
	$(call rtl_words,$(REVB_EQUIV_DIR)/case_$*,$(patsubst $(PROJECT_DIR)/rtl/%,$(REVB_CASE_DIR)/$*/%,$(RELEASE_RTL_FILES)))
	$(call rtl_equivalence,$(REVB_EQUIV_DIR)/case_$*_against_release,$(REVB_EQUIV_DIR)/release/words.v,$(REVB_EQUIV_DIR)/case_$*/net.v,gated)
	@verdict=$$(cat $(REVB_EQUIV_DIR)/case_$*_against_release/verdict); \
	test "$$verdict" = different || { echo "revb equivalence case $* FAIL: $$verdict, not different"; exit 1; }
	@echo "revb equivalence case $* PASS: told apart from release 1.0"
