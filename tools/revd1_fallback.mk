# METAL REVISION D1, ALL-LAYER FALLBACK: THE PATCH ON THE LAYOUT'S LIBRARY
# The patch's logic is synthesized for speed from the slow corner's Liberty of the updated kit, with the
# layout's don't-use list, the kit's wire estimate and its own constraints. Registers keep their names and
# polarity, since each lands on a spare scan flop of revision D.
# $(call revd1_fallback_synthesis,OUT_DIR,RTL,TOP,DONT_USE,SDC)
define revd1_fallback_synthesis
@rm -rf $(1)
@mkdir -p $(1)
@echo "synthesis: $(2) on the layout's library into $(1)"
@gatesyn -e "set_thread_count 4" \
    "foreach lib {$(ECO_KIT_SLOW_LIBS)} { read_liberty \$$lib }" \
    "set_dont_use {$(4)}" \
    "read_lef -tech $(TECH_LEF)" \
    "foreach lef {$(CELL_LEFS)} { read_lef \$$lef }" \
    "flow_source $(KIT_DIR)/setRC.tcl" \
    "set_design_rules -same_polarity" \
    "set_register_policy keep" \
    "set_keep_registers" \
    "read_rtl -top $(3) $(2)" \
    "read_sdc $(5)" \
    "synthesize -goal speed -effort high" \
    "report_cell_usage -flat" \
    "report_estimate" \
    "write_netlist $(1)/patch.v" > $(1)/synth.log 2>&1 \
    || { tail -20 $(1)/synth.log; rm -f $(1)/patch.v; exit 1; }
@grep -E 'FLOW-040|PROOF-001' $(1)/synth.log || { rm -f $(1)/patch.v; exit 1; }
endef
