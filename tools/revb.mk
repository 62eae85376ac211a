# REVISION B: RTL AGAINST RTL
# The checker takes a netlist as candidate, not a second RTL, and pairs registers by name only against the
# words that synthesis writes of its own netlist. So each RTL is synthesized with its registers kept by name and
# polarity, and written both as a netlist and as the design as read, in words, with the netlist's flip-flops.
# No constraints are read, since function alone is compared, and the installed kit serves whatever the variant.
RTL_EQUIV_THREADS = 4
RTL_EQUIV_LIBS = $(call corner_libs,SS) $(MACRO_LIBS)

# $(call rtl_words,OUT_DIR,RTL_FILES)
define rtl_words
@rm -rf $(1)
@mkdir -p $(1)
@echo "synthesis for equivalence: $(words $(2)) files into $(1)"
@gatesyn -e "set_thread_count $(RTL_EQUIV_THREADS)" \
    "foreach lib {$(RTL_EQUIV_LIBS)} { read_liberty \$$lib }" \
    "set_design_rules -same_polarity" \
    "set_register_policy keep" \
    "set_keep_registers" \
    "set_reset_inputs {rst_core_n hresetn}" \
    "read_rtl -top $(DESIGN) -undefined fixed $(2)" \
    "synthesize -words $(1)/words.v" \
    "write_netlist $(1)/net.v" > $(1)/synth.log 2>&1 \
    || { tail -20 $(1)/synth.log; exit 1; }
@grep -E 'FLOW-040|PROOF-001' $(1)/synth.log || { rm -f $(1)/net.v; exit 1; }
endef

# A netlist against the words of another synthesis, register by register (mode strict), every input free,
# scan_en included. GATED lets a library clock gate of the candidate stand for the enable of its flip-flops,
# for registers that the golden clocks freely. With two clocks the control rule is off. The register files are
# compared at their pins. The verdict file gets equal (exit 0), different (exit 1, a counterexample) or unproved
# (2, no answer, or any other end). The checker refuses paths through links, so it runs in the physical folder.
# $(call rtl_equivalence,DIR,GOLDEN_WORDS,CANDIDATE_NETLIST,GATED)
define rtl_equivalence
@rm -rf $(1)
@mkdir -p $(1)/in
@cp $(2) $(1)/in/golden.v
@cp $(3) $(1)/in/candidate.v
@printf '%s\n' \
    "input_paths: ['in/golden.v', 'in/candidate.v']" \
    "verilog_design1_top: '$(DESIGN)'" \
    "verilog_design2_top: '$(DESIGN)'" \
    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(RTL_EQUIV_LIBS),'$(lib)'))]" \
    "registers: paired" \
    "coarse_cells: words" \
    "golden_x: free" \
    "clock: ['clk_core', 'hclk']" \
    "control_rule: off" \
    $(if $(4),"clock_gates: as_enables") \
    "threads: $(RTL_EQUIV_THREADS)" \
    "budget_wall_s: 1800" \
    "report_json: report.json" \
    "trace_vcd: difference.vcd" \
    "log_file: eqcheck.log" > $(1)/job.yaml
@echo "equivalence: $(3) against $(2) in $(1)"
@cd -P $(1) || exit 1; eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
    grep -m 2 'Found difference for PO' run.log; grep -E 'Verdict' run.log | tail -1; \
    verdict=unproved; \
    if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' run.log; then verdict=equal; fi; \
    if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' run.log; then verdict=different; fi; \
    echo $$verdict > verdict; echo "verdict: $$verdict (exit $$status)"
endef
