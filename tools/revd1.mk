# METAL REVISION D1: RTL OUTSIDE THE REGISTER BLOCK
# D1 changes the register block alone. Each RTL set is synthesized as for revision B's proof, but with that
# block kept as a black box named by its parameters and pins, so the checker proves the rest register by
# register and compares the box at its pins. The netlist names the box without its port list, which the words
# carry, so the candidate takes the box's declaration from its own words.
REVD1_BOXED_MODULE = core_regs

# $(call revd1_boxed_words,OUT_DIR,RTL_FILES)
define revd1_boxed_words
@rm -rf $(1)
@mkdir -p $(1)
@echo "synthesis for equivalence, $(REVD1_BOXED_MODULE) boxed: $(words $(2)) files into $(1)"
@gatesyn -e "set_thread_count $(RTL_EQUIV_THREADS)" \
    "foreach lib {$(RTL_EQUIV_LIBS)} { read_liberty \$$lib }" \
    "set_design_rules -same_polarity" \
    "set_register_policy keep" \
    "set_keep_registers" \
    "set_reset_inputs {rst_core_n hresetn}" \
    "read_rtl -top $(DESIGN) -undefined fixed -blackbox $(REVD1_BOXED_MODULE) -boxes_by_parameters $(2)" \
    "synthesize -words $(1)/words.v" \
    "write_netlist $(1)/net.v" > $(1)/synth.log 2>&1 \
    || { tail -20 $(1)/synth.log; exit 1; }
@grep -E 'FLOW-040|PROOF-001' $(1)/synth.log || { rm -f $(1)/net.v; exit 1; }
@sed -n '/^module $(REVD1_BOXED_MODULE)__/,/^endmodule/p' $(1)/words.v > $(1)/box.v
@test "$$(grep -c '^module' $(1)/box.v)" = 1 || { echo "revd1: no single box declaration in $(1)/words.v"; rm -f $(1)/net.v; exit 1; }
@cat $(1)/net.v $(1)/box.v > $(1)/net_boxed.v
endef

# METAL REVISION D1: THE PATCH ON SPARE TYPES
# The patch's logic is synthesized from the slow corner's Liberty with every cell barred but the allowed spare
# masters, its registers kept by name, and timed by its own constraints. The layout stage times the patch where
# its spares lie.
# $(call revd1_patch_synthesis,OUT_DIR,RTL,TOP,ALLOWED_FILE,SDC)
define revd1_patch_synthesis
@rm -rf $(1)
@mkdir -p $(1)
@libs='$(ECO_KIT_SLOW_LIBS)'; allowed=" $$(tr '\n' ' ' < $(4)) "; \
barred=$$(sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p' $$libs | sort -u | \
    while read cell; do case "$$allowed" in *" $$cell "*) ;; *) echo $$cell ;; esac; done | tr '\n' ' '); \
gatesyn -e "set_thread_count 4" \
    "foreach lib {$$libs} { read_liberty \$$lib }" \
    "set_dont_use {$$barred}" \
    "set_design_rules -same_polarity" \
    "set_register_policy keep" \
    "set_keep_registers" \
    "read_rtl -top $(3) $(2)" \
    "read_sdc $(5)" \
    "synthesize" \
    "report_cell_usage -flat" \
    "write_netlist $(1)/patch.v" > $(1)/synth.log 2>&1 \
    || { tail -20 $(1)/synth.log; rm -f $(1)/patch.v; exit 1; }
@grep -E 'FLOW-040|PROOF-001' $(1)/synth.log || { rm -f $(1)/patch.v; exit 1; }
endef
