PROJECT_DIR := $(CURDIR)
DESIGN = seriema_voq
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# VARIANTS
# base is release 1.0's frozen block on the installed kit, and the ECO and its hand-off start from it whatever
# VARIANT says. revb is revision B: the released RTL with the patches in revb/, on the updated kit (make kit),
# inside release 1.0's die and pins. A NUM_THRESH value builds that size apart, into synth_ntN and the
# variant ntN.
NUM_THRESH ?=
ifeq ($(NUM_THRESH),)
VARIANT ?= base
else
VARIANT ?= nt$(NUM_THRESH)
endif

BUILD = $(PROJECT_DIR)/build/flow
STAMPS = $(BUILD)/stamps
# D1's layout is the all-layer fallback of revd1/fallback.mk, since its metal-only layout (revd1/revd1.mk, in
# build/revd1) misses setup at SS (run 31).
REVD1_LAYOUT = $(PROJECT_DIR)/build/revd1_fallback
RESULTS = $(if $(filter revd1,$(VARIANT)),$(REVD1_LAYOUT),$(BUILD)/results/asap7/$(DESIGN)/$(VARIANT))
REPORTS = $(BUILD)/reports/asap7/$(DESIGN)/$(VARIANT)
LOGS = $(BUILD)/logs/asap7/$(DESIGN)/$(VARIANT)
BASE_RESULTS = $(BUILD)/results/asap7/$(DESIGN)/base
STAMP = $(PROJECT_DIR)/scripts/stamp.sh

# Variants named revb_* are trial builds of revision B, each with its own synthesis folder. Revision C (revc,
# trials revc_*) is revision B at a 1.000 ns clk_core period: it takes every setting of revision B, its own
# functional constraints, and the settings of its own block below. Revision D (revd, trials revd_*) takes
# every setting of revision C and adds its spare cells. VARIANT=revd1 only synthesizes D1's RTL as revision D's
# is synthesized: D1's layout is a metal revision of revision D's (revd1/revd1.mk).
REVD = $(filter revd revd_%,$(VARIANT))
REVD1 = $(filter revd1,$(VARIANT))
REVC = $(filter revc revc_% revd revd_% revd1,$(VARIANT))
REVB = $(filter revb revb_% revc revc_% revd revd_% revd1,$(VARIANT))
FUNC_SDC = $(PROJECT_DIR)/constraints/func$(if $(REVC),_revc).sdc
SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)
ifneq ($(REVB),)
ifneq ($(NUM_THRESH),)
$(error revision B is built at the RTL's own NUM_THRESH)
endif
SYNTH_DIR = $(BUILD)/synth_$(VARIANT)
RTL_FILES = $(if $(REVD1),$(REVD1_RTL_FILES),$(REVB_RTL_FILES))
else ifeq ($(NUM_THRESH),)
SYNTH_DIR = $(BUILD)/synth
else
SYNTH_DIR = $(BUILD)/synth_nt$(NUM_THRESH)
endif
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
NETLIST = $(SYNTH_DIR)/$(DESIGN).v

# Cells that synthesis and repair may not use: the platform's list, the flop without a scan twin, and the
# falling-edge and asynchronous-reset flops, which have none either.
# Revision B adds the updated kit's barred cells to every list.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*$(if $(BARRED_CELLS), $(BARRED_CELLS))
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*$(if $(BARRED_CELLS), $(BARRED_CELLS))
# From the clock tree on, the platform's weak cells stay barred but for the delay cells (HB*xp67), which hold
# repair needs: each port input takes some 60 ps of hold delay at the slow corner, one delay cell instead of
# four buffers.
WEAK_CELLS = $(foreach family,A O HA INV MAJ NAND NOR X,$(family)*xp*_ASAP7*)
BASE_HOLD_DONT_USE = *x1p*_ASAP7* $(WEAK_CELLS) ICG* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
HOLD_DONT_USE = $(BASE_HOLD_DONT_USE)$(if $(BARRED_CELLS), $(BARRED_CELLS))

# KIT VIEWS
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,\
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIBS = $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib
STOCK_SLOW_LIBS = $(call corner_libs,SS) $(MACRO_LIBS)
STOCK_FAST_LIBS = $(call corner_libs,FF) $(MACRO_LIBS)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Revision B takes the updated kit from synthesis on: its Liberty at every corner (the barred cells marked
# don't-use there too), its layer RC and extraction rules. KIT_DIR and the derived libraries are set in
# eco/eco.mk.
ifneq ($(REVB),)
SLOW_LIBS = $(ECO_KIT_SLOW_LIBS)
FAST_LIBS = $(ECO_KIT_FAST_LIBS)
SIM_CELL_LIBS = $(call kit_libs,SS)
RC_TCL = $(KIT_DIR)/setRC.tcl
RC_RULES = $(KIT_DIR)/rcx_patterns.rules
BARRED_CELLS = $(file < $(KIT_DIR)/dont_use.txt)
KIT_PLATFORM = $(PROJECT_DIR)/build/kit/platform
KIT_BUILT = $(PROJECT_DIR)/build/eco/stamps/kit_check.done $(KIT_PLATFORM)/setRC.tcl
KIT_ORFS_VARS = PLATFORM_DIR=$(KIT_PLATFORM) LIB_FILES='$(SLOW_LIBS)' RCX_RULES=$(RC_RULES)
else
SLOW_LIBS = $(STOCK_SLOW_LIBS)
FAST_LIBS = $(STOCK_FAST_LIBS)
SIM_CELL_LIBS = $(call corner_libs,SS)
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
BARRED_CELLS =
KIT_BUILT =
KIT_ORFS_VARS =
endif

# The flow takes the layer RC from the platform's folder, so revision B's flow runs on a copy of the platform
# whose entries link to the installed one, but for the updated kit's layer RC and extraction rules.
$(PROJECT_DIR)/build/kit/platform/setRC.tcl: $(PROJECT_DIR)/build/eco/stamps/kit_check.done
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	for entry in $(PLATFORM_DIR)/*; do ln -s $$entry $(dir $@); done
	rm $(dir $@)setRC.tcl $(dir $@)rcx_patterns.rules
	cp $(PROJECT_DIR)/build/kit/rcx_patterns.rules $(PROJECT_DIR)/build/kit/setRC.tcl $(dir $@)

# REVISION B
# Its own hooks and settings, on top of the flow's: the die and pins of release 1.0 (REVB_PINS_DEF), and the
# repair options of tools/revb_flow.mk, which the hook revb/repair.tcl adds to every timing repair of the
# flow, and the clock tree's options.
ifneq ($(REVB),)
REVB_DIR = $(PROJECT_DIR)/revb
REVB_PINS_DEF ?= $(PROJECT_DIR)/signoff/$(DESIGN)_release10_pins.def
REVB_ORFS_VARS = PRE_CTS_TCL=$(REVB_DIR)/cts_pre.tcl POST_CTS_TCL=$(REVB_DIR)/cts_post.tcl \
    PRE_GLOBAL_ROUTE_TCL=$(REVB_DIR)/repair.tcl POST_GLOBAL_ROUTE_TCL=$(REVB_DIR)/port_buffers.tcl \
    POST_DETAIL_ROUTE_TCL=$(REVB_DIR)/latency.tcl REVB_PORT_BUFFER=BUFx2_ASAP7_75t_L \
    REVB_DIR=$(REVB_DIR) REPAIR_TOOL_ARGS='$(REVB_REPAIR_TOOL_ARGS)' CTS_ARGS='$(REVB_CTS_ARGS)' \
    REVB_ARRIVAL_REFERENCE=$(PROJECT_DIR)/signoff/clock_arrival_release10.txt \
    REVB_LATENCY_OFFSETS='$(REVB_LATENCY_OFFSETS)' REVB_LATENCY_AIM_PS=$(REVB_LATENCY_AIM_PS) \
    REVB_LATENCY_TOLERANCE_PS=$(REVB_LATENCY_TOLERANCE_PS) HOLD_SLACK_MARGIN=$(REVB_HOLD_MARGIN_PS)
# Clock latency against release 1.0's (revb/cts_post.tcl, revb/latency.tcl): the placement estimate's
# excess over extraction at SS and FF for each clock, from trial layouts, the chain's aim past the target,
# and the tolerance of the routed layout, within the drop-in check's 10 ps.
REVB_LATENCY_OFFSETS ?= clk_core -30 -18 hclk -17 -9
REVB_LATENCY_AIM_PS ?= 10
REVB_LATENCY_TOLERANCE_PS ?= 4
# Hold margin of every repair. Sign-off reads hold about 4.5 ps below the flow's timer on the routed layout, and
# revision B pads only the ends that miss, so the margin is 12 ps against release 1.0's 5 (trial run 15:
# sign-off's hold +7.5 ps at FF).
REVB_HOLD_MARGIN_PS ?= 12
REVB_SYNTH_SETTINGS = 'SYNTH_OPTIONS=$(SYNTH_OPTIONS)'
REVB_SETTINGS = "REVB_ORFS_VARS=$(REVB_ORFS_VARS)" $(REVB_SYNTH_SETTINGS)
VARIANT_SYNTH_FILES = $(PROJECT_DIR)/tools/revb_flow.mk $(KIT_FILES)
VARIANT_FILES = $(VARIANT_SYNTH_FILES) $(REVB_PINS_DEF) $(PROJECT_DIR)/signoff/clock_arrival_release10.txt \
    $(wildcard $(REVB_DIR)/*.tcl)
SYNTH_OPTIONS = $(REVB_SYNTH_OPTIONS)
else
REVB_ORFS_VARS =
REVB_SYNTH_SETTINGS =
REVB_SETTINGS =
VARIANT_SYNTH_FILES =
VARIANT_FILES =
SYNTH_OPTIONS =
endif

# REVISION C
# Revision B's settings at a 1.000 ns clk_core period: the flow reads revision C's functional constraints at
# every stage, and the hooks in revc/ on top of revision B's. The final stage times the routed layout on
# OpenROAD's extraction, as sign-off does (revc/extract.tcl), since the router's own reads about 10% more wire
# capacitance from the same rules.
ifneq ($(REVC),)
REVC_DIR = $(PROJECT_DIR)/revc
REVC_ORFS_VARS = SDC_FILE=$(FUNC_SDC) TREE_SDC_FILE=$(FUNC_SDC) REVC_DIR=$(REVC_DIR) \
    POST_FINAL_REPORT_TCL=$(REVC_DIR)/final_report.tcl
REVC_SETTINGS = "REVC_ORFS_VARS=$(REVC_ORFS_VARS)"
VARIANT_FILES += $(FUNC_SDC) $(wildcard $(REVC_DIR)/*.tcl)
else
REVC_ORFS_VARS =
REVC_SETTINGS =
endif
# REVISION D
# Revision C with a pool of spare cells, placed in islands and chained before the scan stitch
# (revd/spares.tcl). About 2% of revision C's 63,820 placed cells (run 27). Islands lie on a grid at most 28 um
# apart, so that every cell is within about 20 um of one, with one more on each unit of control logic. The
# clock-latency trim reads sign-off's extraction, against release 1.0's arrival on that extraction.
ifneq ($(REVD),)
REVD_DIR = $(PROJECT_DIR)/revd
REVD_SPARE_CELLS = 1280
REVD_ISLAND_PITCH_UM = 28
REVD_ISLAND_SHIFT_UM = 12
REVD_TIE_FANOUT = 16
REVD_CONTROL_UNITS = registers u_regs.* clk_core ahb_slave u_ahb.* hclk \
    port0_free_list u_port0.u_free_list.* clk_core port0_egress u_port0.u_egress.* clk_core \
    port1_free_list u_port1.u_free_list.* clk_core port1_egress u_port1.u_egress.* clk_core
REVD_ARRIVAL_REFERENCE = $(PROJECT_DIR)/signoff/clock_arrival_release10_rcx.txt
REVD_ORFS_VARS = POST_GLOBAL_PLACE_SKIP_IO_TCL=$(REVD_DIR)/spares.tcl REVD_DIR=$(REVD_DIR) \
    REVD_SPARE_CELLS=$(REVD_SPARE_CELLS) REVD_ISLAND_PITCH_UM=$(REVD_ISLAND_PITCH_UM) \
    REVD_ISLAND_SHIFT_UM=$(REVD_ISLAND_SHIFT_UM) REVD_TIE_FANOUT=$(REVD_TIE_FANOUT) \
    'REVD_CONTROL_UNITS=$(REVD_CONTROL_UNITS)' LATENCY_EXTRACT_TCL=$(REVC_DIR)/extract.tcl \
    REVB_ARRIVAL_REFERENCE=$(REVD_ARRIVAL_REFERENCE)
REVD_SETTINGS = "REVD_ORFS_VARS=$(REVD_ORFS_VARS)"
VARIANT_FILES += $(wildcard $(REVD_DIR)/*.tcl) $(REVD_ARRIVAL_REFERENCE)
else
REVD_ORFS_VARS =
REVD_SETTINGS =
endif
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/revd1_route.mk
include $(PROJECT_DIR)/tools/revb_flow.mk
include $(PROJECT_DIR)/revb/rtl.mk
-include $(PROJECT_DIR)/revd1/rtl.mk

# FLOORPLAN TARGETS
CORE_UTIL_TARGET = 0.52
CORE_ASPECT_TARGET = 4.5
CORE_MARGIN_UM = 2.16
MACRO_CHANNEL_UM = $(shell sed -n 's/^export MACRO_CHANNEL_UM *= *//p' $(PROJECT_DIR)/flow/config.mk)
# Five macro pairs of 8.36 um macros and a channel each, and at least CONTROL_LEAST_UM between the datapaths.
DATAPATH_LENGTH_UM = $(shell echo "5 * (2 * 8.36 + $(MACRO_CHANNEL_UM))" | bc -l)
CONTROL_LEAST_UM = 60
FLOORPLAN_MK = $(BUILD)/$(VARIANT)_floorplan.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
    PROJECT_DIR=$(PROJECT_DIR) \
    WORK_HOME=$(BUILD) \
    FLOW_VARIANT=$(VARIANT) \
    FLOORPLAN_MK=$(FLOORPLAN_MK) \
    NUM_CORES=$(THREADS) \
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
    $(ORFS_TOOL_VARS) $(KIT_ORFS_VARS) $(REVB_ORFS_VARS) $(REVC_ORFS_VARS) $(REVD_ORFS_VARS)

# Scripts and settings of the clock tree and later stages, which the floorplan and placement don't read.
CTS_SCRIPTS = $(PROJECT_DIR)/flow/cts_pre.tcl $(PROJECT_DIR)/flow/cts_post.tcl
FINAL_SCRIPTS = $(PROJECT_DIR)/flow/final_rc.tcl
LATE_CONFIG = $(PROJECT_DIR)/flow/config_route.mk
FLOW_SCRIPTS = $(filter-out $(CTS_SCRIPTS) $(FINAL_SCRIPTS),$(wildcard $(PROJECT_DIR)/flow/*.tcl)) \
    $(wildcard $(PROJECT_DIR)/flow/pins/*.pins) $(PROJECT_DIR)/flow/config.mk
COMMON_SETTINGS = NUM_THRESH=$(NUM_THRESH) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) 'DONT_USE=$(DONT_USE)' \
    'LAYOUT_DONT_USE=$(LAYOUT_DONT_USE)' 'HOLD_DONT_USE=$(HOLD_DONT_USE)' 'FILL_CELLS=$(FILL_CELLS)' \
    CORE_UTIL_TARGET=$(CORE_UTIL_TARGET) \
    CORE_ASPECT_TARGET=$(CORE_ASPECT_TARGET) CORE_MARGIN_UM=$(CORE_MARGIN_UM)
SETTINGS = $(COMMON_SETTINGS) $(REVB_SETTINGS) $(REVC_SETTINGS) $(REVD_SETTINGS)
SYNTH_SETTINGS = $(COMMON_SETTINGS) $(REVB_SYNTH_SETTINGS)

.PHONY: all synth floorplan place cts route final bumps signoff final-picture check-floorplan flow-checks \
    hold-estimate exception-endpoints congestion picture ci ci-flow ci-early ci-function ci-eco-lock ci-revb-lock ci-revc-lock check-tools equivalence macro-lib pins clean \
    FORCE
all: place

# SYNTHESIS
$(STAMPS)/$(notdir $(SYNTH_DIR)).hash: $(KIT_BUILT) $(if $(REVB),$(REVB_RTL_BUILT)) $(if $(REVD1),$(REVD1_RTL_BUILT)) FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl \
	    $(PROJECT_DIR)/tools/tools.mk $(VARIANT_SYNTH_FILES) $(SYNTH_SETTINGS)

$(NETLIST): $(STAMPS)/$(notdir $(SYNTH_DIR)).hash
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	rm -rf $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES),$(NUM_THRESH))

synth: $(NETLIST)

# The fill cells of every layout stage, D1's and the ECO's included.
FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

ifeq ($(REVD1),)
# FLOORPLAN
# The base variant sizes its core from the synthesized area. Revision B takes release 1.0's die from the
# committed DEF of its die and pins, with the same core margin, so its utilization floats.
$(STAMPS)/$(VARIANT)_floorplan.hash: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) $(FUNC_SDC) $(FLOW_SCRIPTS) \
	    $(PROJECT_DIR)/scripts/floorplan_size.tcl $(PROJECT_DIR)/tools/tools.mk $(VARIANT_FILES) $(SETTINGS)

$(STAMPS)/$(VARIANT)_floorplan.done: $(STAMPS)/$(VARIANT)_floorplan.hash
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(FLOORPLAN_MK) $(STAMPS)/$(VARIANT)_*.done
	mkdir -p $(RESULTS)
ifneq ($(REVB),)
	tclsh $(PROJECT_DIR)/scripts/floorplan_from_def.tcl $(REVB_PINS_DEF) $(CORE_MARGIN_UM) $(FLOORPLAN_MK)
else
	FLOORPLAN_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	FLOORPLAN_NETLIST=$(NETLIST) FLOORPLAN_MK=$(FLOORPLAN_MK) DESIGN_NAME=$(DESIGN) \
	CORE_UTIL_TARGET=$(CORE_UTIL_TARGET) CORE_ASPECT_TARGET=$(CORE_ASPECT_TARGET) \
	CORE_MARGIN_UM=$(CORE_MARGIN_UM) DATAPATH_LENGTH_UM=$(DATAPATH_LENGTH_UM) \
	CONTROL_LEAST_UM=$(CONTROL_LEAST_UM) \
	    $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/floorplan_size.tcl
endif
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

floorplan: $(STAMPS)/$(VARIANT)_floorplan.done

# PLACEMENT
# Scan flops are swapped at the floorplan, stitched after a first global placement, and the timing-driven
# placement, repair and detailed placement follow.
$(STAMPS)/$(VARIANT)_place.done: $(STAMPS)/$(VARIANT)_floorplan.done
	$(ORFS) do-place
	touch $@

place: $(STAMPS)/$(VARIANT)_place.done

# CLOCK TREE
# From the tree on, the flow times the slow and the fast corner together, the register files in both. The
# platform appends decap cells of the other thresholds to any FILL_CELLS of the design's configuration, and
# decaps put in after routing can break spacing to the wires, so the fillers are set (FILL_CELLS above).
LATE_VARS = CORNERS='slow fast' SLOW_LIB_FILES='$(SLOW_LIBS)' FAST_LIB_FILES='$(FAST_LIBS)' \
    DONT_USE_CELLS='$(HOLD_DONT_USE)' FILL_CELLS='$(FILL_CELLS)'
$(STAMPS)/$(VARIANT)_cts.hash: FORCE
	@$(STAMP) $@ $(CTS_SCRIPTS) $(LATE_CONFIG) $(TOOL_LAYOUT_FILES) $(FUNC_SDC) $(VARIANT_FILES) \
	    $(SETTINGS)

$(STAMPS)/$(VARIANT)_cts.done: $(STAMPS)/$(VARIANT)_place.done $(STAMPS)/$(VARIANT)_cts.hash
	rm -f $(STAMPS)/$(VARIANT)_route.done $(STAMPS)/$(VARIANT)_final.done
	$(ORFS) $(LATE_VARS) do-cts
	touch $@

cts: $(STAMPS)/$(VARIANT)_cts.done

# ROUTING
# Global routing stops on overflow, ahead of the detailed route. Routing, antenna repair and fill.
$(STAMPS)/$(VARIANT)_route.hash: FORCE
	@$(STAMP) $@ $(LATE_CONFIG) $(TOOL_LAYOUT_FILES) $(VARIANT_FILES) $(SETTINGS)

$(STAMPS)/$(VARIANT)_route.done: $(STAMPS)/$(VARIANT)_cts.done $(STAMPS)/$(VARIANT)_route.hash
	rm -f $(STAMPS)/$(VARIANT)_final.done
	$(ORFS) $(LATE_VARS) do-route
	touch $@

route: $(STAMPS)/$(VARIANT)_route.done

# FINISH
# The final database and DEF (written ahead of extraction), the report and the merged GDS.
$(STAMPS)/$(VARIANT)_final.hash: FORCE
	@$(STAMP) $@ $(FINAL_SCRIPTS) $(LATE_CONFIG) $(TOOL_LAYOUT_FILES) $(VARIANT_FILES) $(SETTINGS)

$(STAMPS)/$(VARIANT)_final.done: $(STAMPS)/$(VARIANT)_route.done $(STAMPS)/$(VARIANT)_final.hash
	$(ORFS) $(LATE_VARS) do-final do-gds
	touch $@

final: $(STAMPS)/$(VARIANT)_final.done
else
# D1's layout is made by its own stages on revision D's (revd1/fallback.mk).
$(STAMPS)/revd1_final.done: $(REVD1_LAYOUT)/6_final.odb $(REVD1_LAYOUT)/6_final.gds
	@mkdir -p $(STAMPS)
	touch $@

final: $(STAMPS)/revd1_final.done
endif

# BUMPS
# The chip's supply bumps on M9 as sign-off's power sources: a 40 um pitch with the supplies alternating, and
# each 16 um pad a row of points on the straps of its net beneath it.
BUMP_TOML = $(BUILD)/bumps/$(VARIANT).toml
bumps: $(BUMP_TOML)

# Revisions D and D1 take the final DEF as it stands, by content, so that the model never starts a flow stage
# or one of D1's stages.
ifneq ($(REVD)$(REVD1),)
BUMP_BUILT = $(STAMPS)/$(VARIANT)_bumps.hash
$(BUMP_BUILT): FORCE
	@$(STAMP) $@ $(RESULTS)/6_final.def
else
BUMP_BUILT = $(STAMPS)/$(VARIANT)_final.done
endif

$(BUMP_TOML): $(BUMP_BUILT) $(PROJECT_DIR)/scripts/bumps.tcl
	@mkdir -p $(dir $@)
	BUMP_LEFS="$(TECH_LEF) $(CELL_LEFS)" BUMP_DEF=$(RESULTS)/6_final.def BUMP_TOML=$@ \
	BUMP_LAYER=M9 BUMP_PITCH_UM=40 BUMP_PAD_UM=16 BUMP_POINT_STEP_UM=2 \
	    $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/bumps.tcl

# SIGN-OFF
# Release 1.3 from a clean checkout: release 1.0's frozen block to GDS and its kit-update ECO (the base
# variant), revisions B, C and D to GDS, D1's stages on revision D's layout and D1's synthesis for sign-off's
# equivalence, then the six sign-offs and every set of the project's own checks. Most of each sign-off is a
# constraint audit in one thread. The sign-offs run in waves (SIGNOFF_WAVES, configurations of one wave joined
# by +), and the own checks beside them from the start. SIGNOFF_ARGS=--record renews runs/signoff.csv,
# --release applies the release bars.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS = $(PROJECT_DIR)/build/signoff
# Four sign-offs side by side, each holding some 7 GB, ran out of the machine's 47 GB within four minutes
# (run 27), so they run in waves of two; two of them peaked at 31.5 GB in use in run 35, which leaves no room
# for a third.
SIGNOFF_WAVES ?= $(DESIGN)+$(DESIGN)_revc $(DESIGN)_eco+$(DESIGN)_revb $(DESIGN)_revd+$(DESIGN)_revd1
OWN_CHECKS_LOG = $(SIGNOFF_LOGS)/own_checks.log
signoff:
	$(MAKE) --no-print-directory VARIANT=base NUM_THRESH= final macro-lib bumps eco
	$(MAKE) --no-print-directory VARIANT=revb NUM_THRESH= final bumps
	$(MAKE) --no-print-directory VARIANT=revc NUM_THRESH= final bumps
	$(MAKE) --no-print-directory VARIANT=revd NUM_THRESH= final bumps
	$(MAKE) --no-print-directory VARIANT=revd1 NUM_THRESH= synth revd1-final revd1-fallback
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	{ $(MAKE) --no-print-directory VARIANT=base NUM_THRESH= own-checks && \
	  $(MAKE) --no-print-directory VARIANT=base NUM_THRESH= eco-checks && \
	  $(MAKE) --no-print-directory VARIANT=revb NUM_THRESH= own-checks revb-checks && \
	  $(MAKE) --no-print-directory VARIANT=revc NUM_THRESH= own-checks revc-checks && \
	  $(MAKE) --no-print-directory VARIANT=revd NUM_THRESH= own-checks revd-checks && \
	  $(MAKE) --no-print-directory VARIANT=revd1 NUM_THRESH= own-checks revd1-checks; } > $(OWN_CHECKS_LOG) 2>&1 & \
	checks=$$!; \
	for wave in $(SIGNOFF_WAVES); do \
	    pids=""; \
	    for config in $$(echo $$wave | tr + ' '); do \
	        signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$$config.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	wait $$checks || { echo "own checks FAILED, see $(OWN_CHECKS_LOG)"; status=1; }; \
	for config in $$(echo $(SIGNOFF_WAVES) | tr + ' '); do cat $(SIGNOFF_LOGS)/$$config.log; done; \
	grep -E 'PASS|FAIL|pass|same as|DIFFERS|MISSING|as it must|^chains: every|^masks: [0-9]+ of' $(OWN_CHECKS_LOG) \
	    | grep -v '^pass  u_port'; \
	exit $$status

# CHECKS
# Revisions D and D1 are checked on their layouts as they stand, so that a check never starts a flow stage or
# one of D1's stages (make signoff builds them first). D1 has no placement of its own, since it keeps revision
# D's cells where they are (sign-off's frozen check of its base layers), so revision D's placed database
# stands for it here, and D1's own chains are compared with revision D's link by link (make check-chains).
OWN_CHECK_PLACED = $(if $(REVD)$(REVD1),,$(STAMPS)/$(VARIANT)_place.done)
FLOORPLAN_CHECK_VARIANT = $(if $(REVD1),revd,$(VARIANT))
check-floorplan: $(OWN_CHECK_PLACED)
	CHECK_DB=$(BUILD)/results/asap7/$(DESIGN)/$(FLOORPLAN_CHECK_VARIANT)/3_place.odb \
	CHECK_CONFIG=$(PROJECT_DIR)/flow/config.mk CHECK_GIVEN_OUTLINE=$(if $(REVB),1,0) \
	FLOORPLAN_MK=$(BUILD)/$(FLOORPLAN_CHECK_VARIANT)_floorplan.mk PROJECT_DIR=$(PROJECT_DIR) \
	    $(CHECK_RUN) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# The flow's gate for CI: each mode's constraints match objects and leave no endpoint unconstrained, and the
# macros and supplies are legal.
flow-checks: $(STAMPS)/$(VARIANT)_place.done
	for mode in func shift; do \
	    CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$$(test $$mode = func && echo $(FUNC_SDC) || echo $(SHIFT_SDC)) \
	    CHECK_LIBS="$(SLOW_LIBS)" CHECK_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	        $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/ci_checks.tcl > $(REPORTS)/flow_checks_$$mode.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL|flow checks)' $(REPORTS)/flow_checks_$$mode.log; \
	    test $$status -eq 0 || exit 1; \
	done

# The placed netlist against the RTL.
EQUIV_DIR = $(realpath $(PROJECT_DIR)/build)/flow/equiv_$(VARIANT)
equivalence: $(STAMPS)/$(VARIANT)_place.done
	$(call equivalence,$(EQUIV_DIR),$(RESULTS)/3_place.v,$(NUM_THRESH),$(SYNTH_DIR)/stages)

# Endpoints under each path exception of each mode, on the routed layout at the slow corner.
exception-endpoints: $(STAMPS)/$(VARIANT)_final.done
	for mode in func shift; do \
	    CHECK_DB=$(RESULTS)/6_final.odb CHECK_SPEF=$(RESULTS)/6_final.spef CHECK_LIBS="$(SLOW_LIBS)" \
	    CHECK_SDC=$$(test $$mode = func && echo $(FUNC_SDC) || echo $(SHIFT_SDC)) \
	        $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/exception_endpoints.tcl > $(REPORTS)/exception_endpoints_$$mode.log 2>&1 \
	        || { tail -20 $(REPORTS)/exception_endpoints_$$mode.log; exit 1; }; \
	    echo "mode $$mode"; grep -E '^exception' $(REPORTS)/exception_endpoints_$$mode.log; \
	done

# Hold buffers to expect after the clock tree, for skews of 10, 15 and 20 ps between neighbouring registers.
hold-estimate: $(STAMPS)/$(VARIANT)_place.done
	for skew in 10 15 20; do \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" CHECK_DB=$(RESULTS)/3_place.odb \
	    CHECK_SDC=$(FUNC_SDC) CHECK_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	    HOLD_SKEW_PS=$$skew BUFFER_DELAY_PS=12 $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/hold_estimate.tcl 2>&1 \
	        | sed -n '/^hold estimate/,$$p'; \
	done | tee $(REPORTS)/3_place_hold_estimate.rpt

# Congestion after global routing of the placed design, and a picture of it.
congestion: $(STAMPS)/$(VARIANT)_place.done
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(FUNC_SDC) \
	CHECK_LIBS="$(SLOW_LIBS)" CHECK_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 CONGESTION_REPORT=$(REPORTS)/3_place_congestion.rpt \
	    $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/congestion.tcl > $(REPORTS)/3_place_congestion.log 2>&1
	grep -E 'GRT-|overflow|worst|tns' $(REPORTS)/3_place_congestion.log | tail -20

picture: $(STAMPS)/$(VARIANT)_place.done
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_PNG=$(REPORTS)/3_place.png PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit $(PROJECT_DIR)/scripts/picture.tcl > $(REPORTS)/3_place_picture.log 2>&1

# The routed layout with its cells coloured by unit, at full and README width, and the track use of each
# routing layer, drawn from the DEF with KLayout's Python module.
PICTURE_PYTHON ?= python3
PICTURE_INPUTS = PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS)" PICTURE_DEF=$(RESULTS)/6_final.def
PICTURE_LOG = $(REPORTS)/6_final_picture.log

final-picture: $(STAMPS)/$(VARIANT)_final.done
	$(PICTURE_INPUTS) PICTURE_PNG=$(REPORTS)/6_final_units.png PICTURE_WIDTH=2400 \
	    $(PICTURE_PYTHON) $(PROJECT_DIR)/scripts/unit_picture.py > $(PICTURE_LOG) 2>&1 \
	    || { tail -20 $(PICTURE_LOG); exit 1; }
	$(PICTURE_INPUTS) PICTURE_PNG=$(REPORTS)/6_final_units_small.png PICTURE_WIDTH=1100 \
	    $(PICTURE_PYTHON) $(PROJECT_DIR)/scripts/unit_picture.py >> $(PICTURE_LOG) 2>&1 \
	    || { tail -20 $(PICTURE_LOG); exit 1; }
	$(PICTURE_INPUTS) PICTURE_PNG=$(REPORTS)/6_final_routing.png PICTURE_WIDTH=2400 \
	    $(PICTURE_PYTHON) $(PROJECT_DIR)/scripts/routing_picture.py >> $(PICTURE_LOG) 2>&1 \
	    || { tail -20 $(PICTURE_LOG); exit 1; }
	grep -E '^(unit|routing) picture|^cells|^  M[0-9]' $(PICTURE_LOG)

# LANDING CHECKS
# The flow through placement with its gate and the floorplan check, the placed netlist against the RTL, and
# sign-off's early constraint and tap check on the placed DEF.
ci: flow-checks check-floorplan equivalence

ci-flow: ci

ci-early: $(STAMPS)/$(VARIANT)_place.done macro-lib
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(RESULTS)/3_place.def --out build/signoff/ci-early

ci-function:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,mutants,coverage \
	    --out build/signoff/ci-function

# The ECO configuration's lock, and its design check, which reads the updated kit.
ci-eco-lock: kit
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) --only lock,design --out build/signoff/ci-eco-lock

# Revision B's lock, and its design check on the patched RTL under the updated kit.
ci-revb-lock: kit revb-rtl
	signoff run signoff/$(DESIGN)_revb.toml -j $(THREADS) --only lock,design --out build/signoff/ci-revb-lock

# Revision C's lock, and its design check at 1.000 ns.
ci-revc-lock: kit revb-rtl
	signoff run signoff/$(DESIGN)_revc.toml -j $(THREADS) --only lock,design --out build/signoff/ci-revc-lock

check-tools:
	@for tool in $(TOOL_COMMANDS) openroad signoff tclsh bc; do \
	    command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done

# Run-time copy of the register files' Liberty for power analysis, without their placeholder power.
MACRO_LIB_DIR = $(BUILD)/lib
macro-lib: $(MACRO_LIB_DIR)/fakeregfile_128x64.lib $(MACRO_LIB_DIR)/fakeregfile_64x64.lib

$(STAMPS)/macro_lib.hash: FORCE
	@$(STAMP) $@ $(MACRO_LIBS) $(PROJECT_DIR)/scripts/macro_lib.tcl

$(MACRO_LIB_DIR)/%.lib: $(STAMPS)/macro_lib.hash
	@mkdir -p $(MACRO_LIB_DIR)
	tclsh $(PROJECT_DIR)/scripts/macro_lib.tcl $(KIT_LIB_DIR)/$*.lib $@

# PIN ORDER FILES
pins:
	tclsh $(PROJECT_DIR)/scripts/make_pins.tcl $(PROJECT_DIR)/flow/pins

clean:
	rm -rf $(BUILD)

FORCE:

# OWN CHECKS
# The RTL from unknown state through both resets, a shift through every scan chain of the final netlist, the
# SLVT share of the final layout, the committed bump model, and the floorplan and scan targets. Revision B adds
# its drop-in checks: no barred cell, the die and pins of release 1.0, and the mean clock arrival at the port
# registers within 10 ps of release 1.0's. Revisions D and D1 take the same checks, D1 on its RTL, netlist and
# final DEF in build/revd1.
CHECK_DIR ?= $(PROJECT_DIR)/build/ver$(if $(filter-out base,$(VARIANT)),_$(VARIANT))
SCAN_NETLIST ?= $(RESULTS)/6_final.v
BUMP_COMMITTED = $(PROJECT_DIR)/signoff/bumps$(if $(filter-out base,$(VARIANT)),_$(VARIANT)).toml
OWN_CHECK_LAYOUT = $(if $(REVD)$(REVD1),,$(STAMPS)/$(VARIANT)_final.done)
CHECK_RUN = $(subst -threads $(THREADS) ,-threads 4 ,$(LAYOUT_RUN))

.PHONY: reset-sim scan-sim check-vt check-bumps own-checks check-barred check-pins check-pins-case

reset-sim: $(if $(REVD1),$(REVD1_RTL_BUILT),$(if $(REVB),$(REVB_RTL_BUILT)))
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' sh $(PROJECT_DIR)/scripts/reset_sim.sh $(CHECK_DIR)/reset_sim \
	    $(RTL_FILES) $(wildcard $(PROJECT_DIR)/macros/fakeregfile_*.v) $(if $(REVD1),+version=00010001)

scan-sim: $(OWN_CHECK_LAYOUT)
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' sh $(PROJECT_DIR)/scripts/scan_sim.sh '$(SCAN_NETLIST)' $(CHECK_DIR)/scan_sim \
	    $(SIM_CELL_LIBS)

check-vt: $(OWN_CHECK_LAYOUT)
	tclsh $(PROJECT_DIR)/scripts/check_vt_share.tcl $(RESULTS)/6_final.def 35

# The committed bump model must equal the one made from this layout.
check-bumps: $(BUMP_TOML)
	cmp $(BUMP_TOML) $(BUMP_COMMITTED) && echo "bump model: committed copy is current"

check-barred: $(OWN_CHECK_LAYOUT) kit
	tclsh $(ECO_SCRIPTS)/check_barred.tcl $(RESULTS)/6_final.def $(KIT_DIR)/barred_cells.txt

# Die and pins of the placed and the final layout against release 1.0's (D1's final DEF alone, as it has no
# placement of its own), and the comparison seen to fail on a copy of the reference with one signal pin a site
# to the right.
PINS_CHECK_DEFS = $(if $(REVD1),,$(RESULTS)/3_place.def) $(RESULTS)/6_final.def
check-pins: $(OWN_CHECK_LAYOUT)
	for def in $(PINS_CHECK_DEFS); do \
	    python3 $(PROJECT_DIR)/scripts/compare_def_pins.py $(REVB_PINS_DEF) $$def || exit 1; \
	done

PINS_CASE_DEF = $(PROJECT_DIR)/build/flow/pins_case.def
check-pins-case:
	@awk '!moved && previous ~ /LAYER M[2-7] / && /(PLACED|FIXED) \( [0-9]+ / { \
	    match($$0, /(PLACED|FIXED) \( [0-9]+/); x = substr($$0, RSTART + 8, RLENGTH - 8); \
	    sub(/(PLACED|FIXED) \( [0-9]+/, substr($$0, RSTART, 8) (x + 54)); moved = 1 } { print; previous = $$0 }' \
	    $(REVB_PINS_DEF) > $(PINS_CASE_DEF)
	@python3 $(PROJECT_DIR)/scripts/compare_def_pins.py $(REVB_PINS_DEF) $(PINS_CASE_DEF) > $(PINS_CASE_DEF).log; \
	status=$$?; tail -1 $(PINS_CASE_DEF).log; \
	if [ $$status -eq 1 ]; then echo "pins: fails on a pin moved by one site, as it must"; \
	else echo "pins: exit status $$status on a moved pin, where 1 was expected"; exit 1; fi

ifeq ($(REVB),)
own-checks: reset-sim scan-sim check-vt check-bumps check-floorplan
else
own-checks: reset-sim scan-sim check-vt check-bumps check-floorplan check-barred check-pins check-pins-case \
    check-clock-arrival check-clock-arrival-case
endif

# KIT-UPDATE ECO
# The updated kit, the ECO stages on the frozen routed database and their checks (eco/eco.mk). The frozen
# block is release 1.0's, the base variant, whatever VARIANT is given.
.PHONY: release10-final
ifeq ($(VARIANT),base)
release10-final: final
else
release10-final:
	$(MAKE) --no-print-directory VARIANT=base NUM_THRESH= final
endif

include $(PROJECT_DIR)/eco/eco.mk
include $(PROJECT_DIR)/revd1/revd1.mk
include $(PROJECT_DIR)/revd1/fallback.mk

ECO_EQUIV_DIR = $(realpath $(PROJECT_DIR)/build)/eco_equiv

# REVISION B CHECKS AND MEASUREMENTS
# The drop-in checks against release 1.0 (scripts/dropin.mk), run on this variant's final database, and the
# area and power by cost centre (scripts/cost_centres.mk).
CHECK_ARRIVAL_DB = $(RESULTS)/6_final.odb
RELEASE_LEF = $(PROJECT_DIR)/build/handoff_release10/$(DESIGN).lef
include $(PROJECT_DIR)/scripts/dropin.mk
include $(PROJECT_DIR)/scripts/cost_centres.mk
include $(PROJECT_DIR)/scripts/hold_picture.mk
include $(PROJECT_DIR)/scripts/bench_seeds.mk
include $(PROJECT_DIR)/scripts/measure_revc.mk
include $(PROJECT_DIR)/scripts/correlate.mk
include $(PROJECT_DIR)/scripts/critical_picture.mk
-include $(PROJECT_DIR)/scripts/spare_checks.mk
-include $(PROJECT_DIR)/scripts/spare_picture.mk
-include $(PROJECT_DIR)/scripts/revd_checks.mk

.PHONY: check-handoff-lef revb-checks

# This revision's LEF abstract (pins, layers, shapes, places and outline) against release 1.0's. Revisions D
# and D1 read release 1.0's abstract as it stands, since its hand-off names the ECO's stages.
CHECK_LEF_FROM = $(if $(REVD1),revd1,$(if $(REVD),revd,$(if $(REVC),revc,revb)))
CHECK_LEF_DIR = $(PROJECT_DIR)/build/handoff$(if $(filter-out revb,$(CHECK_LEF_FROM)),_$(CHECK_LEF_FROM))
# The hand-off model check's case that must fail, on this variant's hand-off.
.PHONY: handoff-models-case
handoff-models-case:
	$(MAKE) --no-print-directory HANDOFF_FROM=$(CHECK_LEF_FROM) check-handoff-models-case

check-handoff-lef:
ifeq ($(REVD)$(REVD1),)
	$(MAKE) --no-print-directory HANDOFF_FROM=eco handoff
else
	@test -f $(RELEASE_LEF) || { echo "lef pins: no abstract of release 1.0, make HANDOFF_FROM=eco handoff"; exit 1; }
endif
	$(MAKE) --no-print-directory HANDOFF_FROM=$(CHECK_LEF_FROM) handoff
	$(MAKE) --no-print-directory compare-lef LEF_B=$(CHECK_LEF_DIR)/$(DESIGN).lef

# Revision B's checks beyond every variant's own: its RTL against release 1.0's, the hand-off abstract
# against release 1.0's, each with its case that must fail, and release 1.0 as released.
revb-checks: revb-rtl-equivalence revb-rtl-equivalence-case check-handoff-lef compare-lef-case check-release10

# Revision C's checks beyond every variant's own: its RTL against release 1.0's, its abstract against release
# 1.0's, and releases 1.0 to 1.2 as released.
.PHONY: revc-checks revd-checks revd1-checks
revc-checks: revb-rtl-equivalence revb-rtl-equivalence-case check-handoff-lef compare-lef-case check-releases

# Revision D's: the same as revision C's, whose RTL it takes, and the spare pool (scripts/spare_checks.mk).
revd-checks: revb-rtl-equivalence revb-rtl-equivalence-case check-handoff-lef compare-lef-case check-releases \
    check-spares check-spares-case

# D1's: its RTL against release 1.0's, its abstract against release 1.0's, releases 1.0 to 1.2 as released; on
# the fallback layout its timing, the share of revision D's cells unmoved (with its case), its masks layer by
# layer and its scan chains link by link against revision D's; and on the metal-only layout of run 31 every
# net's wiring (exactly the nets in build/revd1/changed_nets.txt may differ), its masks and its chains.
revd1-checks: revd1-rtl-proof revd1-rtl-proof-case check-handoff-lef handoff-models-case compare-lef-case check-releases \
    revd1-fallback-figures eco-moved-case revd1-fallback-chains \
    compare-wiring compare-wiring-case compare-masks compare-masks-case check-chains check-chains-case

.PHONY: revd1-fallback-chains
revd1-fallback-chains:
	$(MAKE) --no-print-directory check-chains CHAINS_B=$(REVD1_LAYOUT)/6_final.def

# Releases rebuilt from this checkout against the hashes of their released DEFs and GDS streams: release 1.0's
# frozen block and ECO, release 1.1's revision B and release 1.2's revision C.
# $(call release_hashes,FILE,RELEASE)
define release_hashes
@status=0; \
while read hash kind path; do \
    case $$hash in '#'*) continue ;; esac; \
    test -f $$path || { echo "MISSING for release $(2): $$kind $$path"; status=1; continue; }; \
    if [ $$kind = def ]; then now=$$(sha256sum < $$path | cut -d ' ' -f 1); \
    else now=$$(python3 $(PROJECT_DIR)/scripts/gds_content_hash.py $$path | cut -d ' ' -f 1); fi; \
    if [ "$$now" = "$$hash" ]; then echo "same as release $(2): $$kind $$path"; \
    else echo "DIFFERS from release $(2): $$kind $$path ($$now)"; status=1; fi; \
done < $(1); \
exit $$status
endef

.PHONY: check-release10 check-release11 check-release12 check-releases release11-final release12-final
check-release10: release10-final $(ECO_DIR)/6_final.gds
	$(call release_hashes,$(PROJECT_DIR)/runs/release10_hashes.txt,1.0)

ifeq ($(VARIANT),revb)
release11-final: final
else
release11-final:
	$(MAKE) --no-print-directory VARIANT=revb NUM_THRESH= final
endif

check-release11: release11-final
	$(call release_hashes,$(PROJECT_DIR)/runs/release11_hashes.txt,1.1)

ifeq ($(VARIANT),revc)
release12-final: final
else
release12-final:
	$(MAKE) --no-print-directory VARIANT=revc NUM_THRESH= final
endif

check-release12: release12-final
	$(call release_hashes,$(PROJECT_DIR)/runs/release12_hashes.txt,1.2)

check-releases: check-release10 check-release11 check-release12

# Release 1.3's revision D and D1 (run 35), checked on their own since D1's stage follows revision D's layout:
# make check-release13 rebuilds both where needed and compares them with the released hashes.
.PHONY: check-release13
check-release13:
	$(MAKE) --no-print-directory VARIANT=revd NUM_THRESH= final
	$(MAKE) --no-print-directory VARIANT=revd1 NUM_THRESH= synth revd1-final revd1-fallback
	$(call release_hashes,$(PROJECT_DIR)/runs/release13_hashes.txt,1.3)

.PHONY: eco-equivalence eco-scan-sim eco-check-vt eco-checks eco-picture

# The ECO netlist against the frozen block's final netlist, register by register.
eco-equivalence: eco
	$(call netlist_equivalence,$(ECO_EQUIV_DIR),$(BASE_RESULTS)/6_final.v,$(ECO_DIR)/6_final.v,$(ECO_KIT_SLOW_LIBS))

eco-scan-sim: eco
	$(MAKE) --no-print-directory VARIANT=base NUM_THRESH= scan-sim SCAN_NETLIST=$(ECO_DIR)/6_final.v \
	    CHECK_DIR=$(PROJECT_DIR)/build/ver_eco

eco-check-vt: eco
	tclsh $(PROJECT_DIR)/scripts/check_vt_share.tcl $(ECO_DIR)/6_final.def 35

# The ECO's own targets and checks: the kit's QA and its faults, no barred instance left (and the check seen to
# fail on the frozen layout), the unmoved share, equivalence with the frozen netlist, scan shift through every
# chain, and the SLVT share.
eco-checks: kit kit-tests eco-check-barred eco-check-barred-frozen eco-moved eco-moved-case \
    eco-equivalence eco-scan-sim eco-check-vt

# The ECO's new, resized and moved cells and its changed wires, on its layout against the frozen block's.
eco-picture: $(ECO_DIR)/6_final.def
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS)" PICTURE_DEF=$(ECO_DIR)/6_final.def \
	PICTURE_FROZEN_DEF=$(BASE_RESULTS)/6_final.def PICTURE_PNG=$(ECO_DIR)/reports/eco_cells.png PICTURE_WIDTH=2400 \
	    $(PICTURE_PYTHON) $(PROJECT_DIR)/scripts/eco_picture.py

# HAND-OFF VIEWS
# The views for chip integration: revision B's routed database under the updated kit by default, into
# build/handoff. HANDOFF_FROM=eco gives release 1.0's, from the kit-update ECO's database under the updated kit,
# into build/handoff_release10, and HANDOFF_FROM=frozen the frozen block's under the installed kit, into
# build/handoff_frozen. HANDOFF_FROM=revc, revd and revd1 give revision C's, D's and D1's, into
# build/handoff_revc, _revd and _revd1, D1's with the list of masks that differ from revision D's. Timing
# models cover one mode at one corner: functional and scan shift, each at SS and FF. Each corner's SPEF and
# functional model come from a session of their own with only that corner's Liberty loaded, since with both
# loaded the fast model takes the slow clock-to-output; its shift model from another such session on that SPEF. The register files have the kit's typical-only
# Liberty at both corners, as in the flow: make macro-lib's copy differs from it in power alone, which a timing
# model does not carry.
HANDOFF_FROM ?= revb
HANDOFF_LAYOUT =
HANDOFF_EXTRA_VIEWS =
ifneq ($(filter revc revd revd1,$(HANDOFF_FROM)),)
HANDOFF_VARIANT = $(HANDOFF_FROM)
HANDOFF_DIR = $(PROJECT_DIR)/build/handoff_$(HANDOFF_FROM)
HANDOFF_SOURCE = $(RESULTS)
HANDOFF_BUILT = $(STAMPS)/$(VARIANT)_final.done
HANDOFF_LIBS_ss = $(ECO_KIT_SLOW_LIBS)
HANDOFF_LIBS_ff = $(ECO_KIT_FAST_LIBS)
HANDOFF_RC_RULES = $(KIT_DIR)/rcx_patterns.rules
HANDOFF_EXTRACT = HANDOFF_EXTRACT_TCL=$(PROJECT_DIR)/revc/extract.tcl TECH_LEF=$(TECH_LEF) SC_LEF='$(CELL_LEFS)' \
    SET_RC_TCL=$(KIT_DIR)/setRC.tcl RCX_RULES=$(HANDOFF_RC_RULES)
# Revisions D and D1 are taken as they stand, by content, so that a hand-off never starts a flow stage or one
# of D1's stages (make signoff builds them first). D1's final database is that of the fallback. Its views are
# made in revision D's variant, since D1 has no flow settings of its own (the fill cells among them).
ifneq ($(HANDOFF_FROM),revc)
HANDOFF_BUILT =
HANDOFF_LAYOUT = $(HANDOFF_SOURCE)/6_final.def $(HANDOFF_SOURCE)/6_final.gds
endif
ifeq ($(HANDOFF_FROM),revd1)
HANDOFF_VARIANT = revd
HANDOFF_SOURCE = $(REVD1_LAYOUT)
HANDOFF_LAYOUT += $(REVD1_FALLBACK_REPORTS)/masks.rpt
HANDOFF_EXTRA_VIEWS = $(HANDOFF_DIR)/changed_masks.txt
# D1's GDS is merged from its final DEF by a stage of its own, so a GDS older than the DEF is of an earlier
# layout, and the views would not agree.
HANDOFF_GUARD = test ! $(HANDOFF_SOURCE)/6_final.def -nt $(HANDOFF_SOURCE)/6_final.gds \
    || { echo "handoff: $(HANDOFF_SOURCE)/6_final.gds is older than its final DEF, make revd1-fallback"; exit 1; }
endif
else ifeq ($(HANDOFF_FROM),revb)
HANDOFF_VARIANT = revb
HANDOFF_DIR = $(PROJECT_DIR)/build/handoff
HANDOFF_SOURCE = $(RESULTS)
HANDOFF_BUILT = $(STAMPS)/$(VARIANT)_final.done
HANDOFF_LIBS_ss = $(ECO_KIT_SLOW_LIBS)
HANDOFF_LIBS_ff = $(ECO_KIT_FAST_LIBS)
HANDOFF_RC_RULES = $(KIT_DIR)/rcx_patterns.rules
else ifeq ($(HANDOFF_FROM),frozen)
HANDOFF_VARIANT = base
HANDOFF_DIR = $(PROJECT_DIR)/build/handoff_frozen
HANDOFF_SOURCE = $(BASE_RESULTS)
HANDOFF_BUILT = $(STAMPS)/base_final.done
HANDOFF_LIBS_ss = $(STOCK_SLOW_LIBS)
HANDOFF_LIBS_ff = $(STOCK_FAST_LIBS)
HANDOFF_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
else ifeq ($(HANDOFF_FROM),eco)
HANDOFF_VARIANT = base
HANDOFF_DIR = $(PROJECT_DIR)/build/handoff_release10
HANDOFF_SOURCE = $(ECO_DIR)
HANDOFF_BUILT = $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.odb
HANDOFF_LIBS_ss = $(ECO_KIT_SLOW_LIBS)
HANDOFF_LIBS_ff = $(ECO_KIT_FAST_LIBS)
HANDOFF_RC_RULES = $(KIT_DIR)/rcx_patterns.rules
else
$(error HANDOFF_FROM is revb, revc, revd, revd1, eco or frozen)
endif
HANDOFF_RUN = $(LAYOUT_RUN)
HANDOFF_PINS = $(wildcard $(PROJECT_DIR)/flow/pins/*.pins)
HANDOFF_SCRIPTS = $(foreach name,views liberty sdc,$(PROJECT_DIR)/scripts/handoff_$(name).tcl)
HANDOFF_MODES = func shift
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_MODELS) \
    $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v \
    $(HANDOFF_DIR)/$(DESIGN)_ss.spef $(HANDOFF_DIR)/$(DESIGN)_ff.spef \
    $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc \
    $(patsubst $(PROJECT_DIR)/flow/pins/%,$(HANDOFF_DIR)/pins/%,$(HANDOFF_PINS)) $(HANDOFF_EXTRA_VIEWS)
HANDOFF_STAMP = $(STAMPS)/handoff_$(notdir $(HANDOFF_DIR)).hash
HANDOFF_INPUTS = $(HANDOFF_BUILT) $(HANDOFF_STAMP)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

.PHONY: handoff check-handoff-models check-handoff-models-case

# Every view is checked for content, the LEF's pins against the DEF's ports, and each model for every port.
# Then each model is checked against each mode of the block, on the mode's hand-off constraints: every port
# that is active in the mode needs the mode's timing arcs in each model that covers it, and each mode needs a
# model at SS and at FF (scripts/check_handoff_arcs.tcl; the log of each mode is in the views' logs folder).
# The views of one database are made in the variant that built it.
HANDOFF_CHECK_MODELS = $(HANDOFF_MODELS)
HANDOFF_CHECK_LOG = check_models
define handoff_models_check
DESIGN_NAME=$(DESIGN) CHECK_MODE=$(1) CHECK_SDC=$(HANDOFF_DIR)/$(DESIGN)_$(1).sdc CHECK_LIBS='$(HANDOFF_LIBS_ss)' \
CHECK_DB=$(HANDOFF_SOURCE)/6_final.odb CHECK_MODELS='$(HANDOFF_CHECK_MODELS)' CHECK_CORNERS='ss ff' \
    $(HANDOFF_RUN) $(PROJECT_DIR)/scripts/check_handoff_arcs.tcl > $(HANDOFF_LOGS)/$(HANDOFF_CHECK_LOG)_$(1).log 2>&1; \
    status=$$?; grep -E '^(pass|FAIL|mode|hand-off|      )' $(HANDOFF_LOGS)/$(HANDOFF_CHECK_LOG)_$(1).log \
    || tail -20 $(HANDOFF_LOGS)/$(HANDOFF_CHECK_LOG)_$(1).log; test $$status -eq 0
endef
# The check's case that must fail: the functional SS model under a shift-mode library name, which leaves scan
# enable and the chains without arcs in the mode that uses them.
HANDOFF_MODELS_CASE = $(HANDOFF_DIR)/cases/$(DESIGN)_shift_ss.lib
ifeq ($(VARIANT),$(HANDOFF_VARIANT))
handoff: $(HANDOFF_VIEWS)
	tclsh $(PROJECT_DIR)/scripts/check_handoff.tcl $(HANDOFF_SOURCE)/6_final.def $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory check-handoff-models

check-handoff-models:
	@status=0; $(foreach mode,$(HANDOFF_MODES),{ $(call handoff_models_check,$(mode)); } || status=1;) exit $$status

check-handoff-models-case: $(HANDOFF_DIR)/$(DESIGN)_func_ss.lib
	@mkdir -p $(dir $(HANDOFF_MODELS_CASE))
	sed 's/^library ($(DESIGN)_func_ss)/library ($(DESIGN)_shift_ss)/' $< > $(HANDOFF_MODELS_CASE)
	@if $(MAKE) --no-print-directory HANDOFF_CHECK_MODELS=$(HANDOFF_MODELS_CASE) HANDOFF_MODES=shift \
	    HANDOFF_CHECK_LOG=check_models_case check-handoff-models > $(HANDOFF_LOGS)/check_models_case.log 2>&1; then \
	    echo "FAIL  hand-off model check passed the functional model named for shift mode"; exit 1; fi
	@grep -q '^      scan_en: no setup or recovery check, no hold or removal check' $(HANDOFF_LOGS)/check_models_case.log \
	    && echo "pass  hand-off model check fails on the functional model named for shift mode, as it must" \
	    || { echo "FAIL  hand-off model check failed on the case, but not on scan_en"; \
	        tail -20 $(HANDOFF_LOGS)/check_models_case.log; exit 1; }
else
handoff check-handoff-models check-handoff-models-case:
	$(MAKE) --no-print-directory VARIANT=$(HANDOFF_VARIANT) NUM_THRESH= HANDOFF_FROM=$(HANDOFF_FROM) $@
endif

$(HANDOFF_STAMP): FORCE
	@mkdir -p $(dir $@)
	@$(if $(HANDOFF_GUARD),$(HANDOFF_GUARD),:)
	@$(STAMP) $@ $(HANDOFF_SCRIPTS) $(FUNC_SDC) $(PROJECT_DIR)/constraints/shift.sdc \
	    $(HANDOFF_PINS) $(HANDOFF_RC_RULES) $(TOOL_LAYOUT_FILES) $(HANDOFF_SOURCE)/6_final.odb \
	    'HANDOFF_LIBS_ss=$(HANDOFF_LIBS_ss)' 'HANDOFF_LIBS_ff=$(HANDOFF_LIBS_ff)' 'FILL_CELLS=$(FILL_CELLS)' \
	    $(if $(HANDOFF_EXTRACT),$(PROJECT_DIR)/revc/extract.tcl) $(HANDOFF_LAYOUT)

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_INPUTS)
	@mkdir -p $(dir $@)
	cp $(HANDOFF_SOURCE)/6_final.gds $@

$(HANDOFF_DIR)/pins/%.pins: $(HANDOFF_INPUTS)
	@mkdir -p $(dir $@)
	cp $(PROJECT_DIR)/flow/pins/$*.pins $@

# The mask list of D1 against revision D (make compare-masks).
ifeq ($(HANDOFF_FROM),revd1)
$(HANDOFF_DIR)/changed_masks.txt: $(REVD1_FALLBACK_REPORTS)/masks.rpt
	cp $(REVD1_LAYOUT)/changed_masks.txt $@
endif

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v &: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	HANDOFF_DB=$(HANDOFF_SOURCE)/6_final.odb HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/$(DESIGN)_pg.v \
	HANDOFF_FILL_CELLS='$(FILL_CELLS)' \
	    $(HANDOFF_RUN) $(PROJECT_DIR)/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/handoff_views.log 2>&1 \
	    || { rm -f $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v; \
	        tail -20 $(HANDOFF_LOGS)/handoff_views.log; exit 1; }

# One corner's SPEF and functional timing model, from the functional constraints.
$(HANDOFF_DIR)/$(DESIGN)_func_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	DESIGN_NAME=$(DESIGN) HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_LIBS='$(HANDOFF_LIBS_$*)' \
	HANDOFF_DB=$(HANDOFF_SOURCE)/6_final.odb HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_SDC=$(MODE_SDC_func) \
	$(HANDOFF_EXTRACT) HANDOFF_SDC_COPY=$(HANDOFF_LOGS)/handoff_func_$*.sdc \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef HANDOFF_LIB=$(HANDOFF_DIR)/$(DESIGN)_func_$*.lib \
	    $(HANDOFF_RUN) $(PROJECT_DIR)/scripts/handoff_liberty.tcl > $(HANDOFF_LOGS)/handoff_func_$*.log 2>&1 \
	    || { rm -f $(HANDOFF_DIR)/$(DESIGN)_func_$*.lib $(HANDOFF_DIR)/$(DESIGN)_$*.spef; \
	        tail -20 $(HANDOFF_LOGS)/handoff_func_$*.log; exit 1; }

# One corner's scan-shift timing model, from the shift constraints on that corner's SPEF.
$(HANDOFF_DIR)/$(DESIGN)_shift_%.lib: $(HANDOFF_INPUTS) $(HANDOFF_DIR)/$(DESIGN)_%.spef
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	DESIGN_NAME=$(DESIGN) HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_LIBS='$(HANDOFF_LIBS_$*)' \
	HANDOFF_DB=$(HANDOFF_SOURCE)/6_final.odb HANDOFF_SDC=$(MODE_SDC_shift) \
	HANDOFF_SPEF_IN=$(HANDOFF_DIR)/$(DESIGN)_$*.spef HANDOFF_SDC_COPY=$(HANDOFF_LOGS)/handoff_shift_$*.sdc \
	HANDOFF_LIB=$@ \
	    $(HANDOFF_RUN) $(PROJECT_DIR)/scripts/handoff_liberty.tcl > $(HANDOFF_LOGS)/handoff_shift_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(HANDOFF_LOGS)/handoff_shift_$*.log; exit 1; }

# One mode's constraints, on the extracted layout at both corners.
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_INPUTS) $(HANDOFF_DIR)/$(DESIGN)_ss.spef $(HANDOFF_DIR)/$(DESIGN)_ff.spef
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	HANDOFF_SLOW_LIBS='$(HANDOFF_LIBS_ss)' HANDOFF_FAST_LIBS='$(HANDOFF_LIBS_ff)' HANDOFF_DB=$(HANDOFF_SOURCE)/6_final.odb \
	HANDOFF_SLOW_SPEF=$(HANDOFF_DIR)/$(DESIGN)_ss.spef HANDOFF_FAST_SPEF=$(HANDOFF_DIR)/$(DESIGN)_ff.spef \
	HANDOFF_SDC=$(MODE_SDC_$*) HANDOFF_SDC_OUT=$@ \
	    $(HANDOFF_RUN) $(PROJECT_DIR)/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/handoff_$*_sdc.log 2>&1 \
	    || { rm -f $@; tail -20 $(HANDOFF_LOGS)/handoff_$*_sdc.log; exit 1; }
