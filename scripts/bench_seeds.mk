# TESTBENCH OVER SEEDS
# The testbench and model on release 1.0's RTL and on revision B's copy, every test of the bench at one
# clk_core period over several seeds, into build/bench_seeds/SET. The period and the seeds are plusargs of the
# same bench program, so each RTL set is built once. BENCH_SET=revd1 runs D1's RTL copy alone (make
# revd1-rtl), with the bench built under the defines of D1's design file.
include $(PROJECT_DIR)/tools/bench.mk

BENCH_SEEDS_DIR ?= $(PROJECT_DIR)/build/bench_seeds
BENCH_PERIOD_NS ?= 1.0
BENCH_SEEDS ?= 1 2 3 4 5 6
BENCH_JOBS = 4
BENCH_TIMEOUT_S ?= 60

BENCH_SET ?= release
ifeq ($(BENCH_SET),revd1)
BENCH_DESIGN_FILE = $(PROJECT_DIR)/design_revd1.json
BENCH_SETS = revd1
BENCH_RTL_BUILT = $(REVD1_RTL_BUILT)
BENCH_SUMMARY ?= $(BENCH_SEEDS_DIR)/summary_revd1.txt
else ifeq ($(BENCH_SET),release)
BENCH_DESIGN_FILE = $(PROJECT_DIR)/design_revb.json
BENCH_SETS = release revb
BENCH_RTL_BUILT = $(REVB_RTL_BUILT)
BENCH_SUMMARY ?= $(BENCH_SEEDS_DIR)/summary.txt
else
$(error BENCH_SET is release or revd1)
endif
BENCH_RTL_FILES_release = $(RELEASE_RTL_FILES)
BENCH_RTL_FILES_revb = $(REVB_RTL_FILES)
BENCH_RTL_FILES_revd1 = $(REVD1_RTL_FILES)

# Top, sources, defines and tests as sign-off reads them from the design file. The seeds of its plusargs are
# replaced by BENCH_SEEDS.
bench_design = $(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; print($(1))' \
    $(2))
BENCH_TOP := $(call bench_design,bench["top"],$(BENCH_DESIGN_FILE))
BENCH_FILES := $(addprefix $(PROJECT_DIR)/,$(call bench_design," ".join(bench["files"]),$(BENCH_DESIGN_FILE)))
BENCH_DEFINES := $(call bench_design," ".join(bench.get("defines", [])),$(BENCH_DESIGN_FILE))
BENCH_TESTS := $(call bench_design," ".join(word[6:] for args in bench["plusargs"] for word in args.split() if word.startswith("+test=")),$(BENCH_DESIGN_FILE))

# The register files and the clock-gate cell run on behavioural models.
BENCH_CELL_MODELS = $(sort $(wildcard $(PROJECT_DIR)/macros/fakeregfile_*.v)) \
    $(PROJECT_DIR)/tb/cells/ICGx2_ASAP7_75t_L.v

.PHONY: bench-seeds bench-seeds-case

# BUILD
# A build that fails leaves no program, and every run of that set is then judged as not run.
# $(call bench_build_sh,SET_DIR,RTL_FILES,DEFINES)
define bench_build_sh
( rm -rf $(1)/obj; mkdir -p $(1); \
  echo "bench: $(BENCH_TOP) on $(words $(2)) RTL files into $(1)/obj$(if $(strip $(3)), with $(strip $(3)))"; \
  test -n "$(strip $(2))" || { echo "bench: no RTL files for $(1)"; exit 0; }; \
  cd $(PROJECT_DIR) && $(call BENCH_BUILD,$(1)/obj,$(BENCH_TOP),$(2) $(BENCH_CELL_MODELS) $(BENCH_FILES),$(3)) \
      > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "bench: build into $(1)/obj failed"; rm -rf $(1)/obj; } )
endef

# RUNS
# One line per set, test and seed, at most BENCH_JOBS at a time. A run writes its log, its exit status and its
# wall time in milliseconds, and never stops the others. Logs of an earlier call at the same period are removed
# first, so a run that does not start is judged as not run.
# $(call bench_runs_sh,OUT_DIR,SETS,TESTS,SEEDS,PERIOD_NS,TIMEOUT_S)
define bench_runs_sh
( for set in $(2); do rm -rf $(1)/$$set/$(5)ns; done; \
  for set in $(2); do for test in $(3); do for seed in $(4); do echo $$set $$test $$seed; done; done; done \
  | xargs -P $(BENCH_JOBS) -L 1 sh -c '\
      dir=$(1)/$$1/$(5)ns; log=$$dir/$$2.seed$$3.log; mkdir -p $$dir; rm -f $$log $$log.status $$log.ms; \
      start=$$(date +%s%N); \
      cd $(PROJECT_DIR) && timeout $(6) $(call BENCH_RUN,$(1)/$$1/obj) +test=$$2 +seed=$$3 +period_ns=$(5) \
          > $$log 2>&1; echo $$? > $$log.status; \
      echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $$log.ms' run; true )
endef

# JUDGEMENT
# A run passes when it ran to an exit status of 0 at the period asked for, and its last line, less the
# simulator's closing report, is BENCH PASS, with no BENCH FAIL, no BENCH ERROR and no fault report of the
# simulator anywhere. A missing log, status or last line fails. The figures are copied where the bench
# prints them: FIGURE lines, and the core edges of its closing line. Exit status 0 only if every run passed.
# $(call bench_summary_sh,OUT_DIR,SETS,TESTS,SEEDS,PERIOD_NS,SUMMARY)
define bench_summary_sh
( summary=$(6); mkdir -p $$(dirname $$summary); rm -f $$summary; \
  period=$$(printf '%.3f' $(5)); runs=0; passed=0; \
  echo "testbench $(BENCH_TOP) at clk_core $$period ns, seeds $(strip $(4)), logs in $(1)/SET/$(5)ns" > $$summary; \
  printf '%-8s %-13s %4s %7s %-6s %6s %6s %10s %9s %7s  %s\n' set test seed period result cycles edges \
      throughput idle_lat seconds note >> $$summary; \
  for set in $(2); do for test in $(3); do for seed in $(4); do \
      runs=$$((runs + 1)); log=$(1)/$$set/$(5)ns/$$test.seed$$seed.log; \
      status=$$(cat $$log.status 2>/dev/null || echo none); \
      ms=$$(cat $$log.ms 2>/dev/null || echo 0); \
      last=$$(grep -v -E '$(BENCH_REPORT_LINES)' $$log 2>/dev/null | grep -v '^[[:space:]]*$$' | tail -1); \
      fault=$$(grep -m 1 -E 'BENCH FAIL|BENCH ERROR|$(BENCH_FAULT_LINES)' $$log 2>/dev/null | cut -c 1-160); \
      cycles=$$(sed -n 's/^FIGURE cycles //p' $$log 2>/dev/null | tail -1); \
      edges=$$(sed -n 's/^run .*: \([0-9]*\) core edges,.*/\1/p' $$log 2>/dev/null | tail -1); \
      throughput=$$(sed -n 's/^FIGURE throughput_pct //p' $$log 2>/dev/null | tail -1); \
      idle=$$(sed -n 's/^FIGURE idle_latency_cycles //p' $$log 2>/dev/null | tail -1); \
      result=FAIL; note=; \
      if [ ! -f $$log.status ]; then note="not run"; \
      elif [ ! -x $(1)/$$set/obj/bench ]; then note="no bench program"; \
      elif [ "$$status" = 124 ]; then note="timed out, last line: $$last"; \
      elif [ -n "$$fault" ]; then note=$$fault; \
      elif [ "$$status" != 0 ]; then note="exit status $$status, last line: $$last"; \
      elif [ "$$last" != "BENCH PASS" ]; then note="last line: $$last"; \
      elif ! grep -q "clk_core $$period ns" $$log; then note="period $$period ns not taken"; \
      else result=PASS; passed=$$((passed + 1)); fi; \
      printf '%-8s %-13s %4s %7s %-6s %6s %6s %10s %9s %3d.%03d  %s\n' $$set $$test $$seed $$period $$result \
          "$${cycles:--}" "$${edges:--}" "$${throughput:--}" "$${idle:--}" $$((ms / 1000)) $$((ms % 1000)) \
          "$$note" >> $$summary; \
  done; done; done; \
  echo "$$passed passed, $$((runs - passed)) failed" >> $$summary; \
  cat $$summary; \
  test $$runs -gt 0 && test $$passed -eq $$runs )
endef

# $(call bench_inputs_sh,FILES)
define bench_inputs_sh
( test -n "$(BENCH_TOP)" && test -n "$(BENCH_TESTS)" && test -n "$(strip $(BENCH_SEEDS))" \
      || { echo "bench: no top, test or seed (design file $(BENCH_DESIGN_FILE))"; exit 1; }; \
  for file in $(1); do test -f $$file || { echo "bench: $$file is missing"; exit 1; }; done )
endef

bench-seeds: $(BENCH_RTL_BUILT)
	@$(call bench_inputs_sh,$(BENCH_DESIGN_FILE) $(BENCH_FILES) $(BENCH_CELL_MODELS))
	@$(foreach set,$(BENCH_SETS),$(call bench_build_sh,$(BENCH_SEEDS_DIR)/$(set),$(BENCH_RTL_FILES_$(set)),$(BENCH_DEFINES));)
	@echo "bench: $(words $(BENCH_TESTS)) tests, seeds $(BENCH_SEEDS), clk_core $(BENCH_PERIOD_NS) ns, $(BENCH_JOBS) at a time"
	@$(call bench_runs_sh,$(BENCH_SEEDS_DIR),$(BENCH_SETS),$(BENCH_TESTS),$(BENCH_SEEDS),$(BENCH_PERIOD_NS),$(BENCH_TIMEOUT_S))
	@$(call bench_summary_sh,$(BENCH_SEEDS_DIR),$(BENCH_SETS),$(BENCH_TESTS),$(BENCH_SEEDS),$(BENCH_PERIOD_NS),$(BENCH_SUMMARY)) \
	    || { echo "bench-seeds FAIL: see $(BENCH_SUMMARY)"; exit 1; }
	@echo "bench-seeds PASS: every run passed at clk_core $(BENCH_PERIOD_NS) ns"

# BAD INPUTS
# The same build, runs and judgement, at the released period, on inputs that must fail: release 1.0's RTL with
# the egress last flag inverted, a good bench cut off before its last line, and a test the bench does not have.
# A good run beside them must pass, so the judgement is seen to tell them apart. With BENCH_SET=revd1 the bad
# input is release 1.0's RTL under D1's bench, which must fail for want of the PEAK registers and D1's VERSION.
BENCH_CASE_DIR = $(BENCH_SEEDS_DIR)/case$(if $(filter revd1,$(BENCH_SET)),_revd1)
BENCH_CASE_PERIOD_NS = $(if $(filter revd1,$(BENCH_SET)),1.0,1.111)
BENCH_CASE_PATCH = $(PROJECT_DIR)/tests/cases/bench_egress_last_inverted.patch

# Every run of a case must end as expected, the bad ones with the note that names their fault, and the
# judgement's exit status must agree.
# $(call bench_case_sh,NAME,SET,TESTS,TIMEOUT_S,EXPECTED,NOTE)
define bench_case_sh
( $(call bench_runs_sh,$(BENCH_CASE_DIR),$(2),$(3),1,$(BENCH_CASE_PERIOD_NS),$(4)); \
  if $(call bench_summary_sh,$(BENCH_CASE_DIR),$(2),$(3),1,$(BENCH_CASE_PERIOD_NS),$(BENCH_CASE_DIR)/$(1).txt) \
      > /dev/null; then verdict=PASS; else verdict=FAIL; fi; \
  summary=$(BENCH_CASE_DIR)/$(1).txt; sed -n '2,$$p' $$summary | sed 's/^/  /'; \
  runs=$$(sed '1,2d;$$d' $$summary | wc -l); \
  seen=$$(sed '1,2d;$$d' $$summary | grep -c -E ' $(5) .*$(6)'); \
  echo "bench case $(1): judged $$verdict, $$seen of $$runs runs $(5)$(if $(6), with '$(6)'), $(5) expected"; \
  test $$runs -gt 0 && test $$seen -eq $$runs && test $$verdict = $(5) )
endef

ifeq ($(BENCH_SET),revd1)
bench-seeds-case: $(BENCH_RTL_BUILT)
	@$(call bench_inputs_sh,$(BENCH_DESIGN_FILE) $(BENCH_FILES) $(BENCH_CELL_MODELS))
	@rm -rf $(BENCH_CASE_DIR)
	@$(call bench_build_sh,$(BENCH_CASE_DIR)/revd1,$(REVD1_RTL_FILES),$(BENCH_DEFINES))
	@$(call bench_build_sh,$(BENCH_CASE_DIR)/release,$(RELEASE_RTL_FILES),$(BENCH_DEFINES))
	@$(call bench_case_sh,good,revd1,registers,$(BENCH_TIMEOUT_S),PASS,)
	@$(call bench_case_sh,no_peak,release,registers sparse_feed,$(BENCH_TIMEOUT_S),FAIL,BENCH ERROR)
	@echo "bench-seeds-case PASS: D1's bench failed on release 1.0's RTL and passed on D1's"
else
bench-seeds-case:
	@$(call bench_inputs_sh,$(BENCH_DESIGN_FILE) $(BENCH_FILES) $(BENCH_CELL_MODELS) $(BENCH_CASE_PATCH))
	@rm -rf $(BENCH_CASE_DIR)
	@mkdir -p $(BENCH_CASE_DIR)/rtl_bug
	@cp $(RELEASE_RTL_FILES) $(BENCH_CASE_DIR)/rtl_bug/
	@patch -d $(BENCH_CASE_DIR)/rtl_bug -p2 --batch --fuzz=0 --no-backup-if-mismatch --quiet < $(BENCH_CASE_PATCH)
	@$(call bench_build_sh,$(BENCH_CASE_DIR)/release,$(RELEASE_RTL_FILES))
	@$(call bench_build_sh,$(BENCH_CASE_DIR)/bug,$(patsubst $(PROJECT_DIR)/rtl/%,$(BENCH_CASE_DIR)/rtl_bug/%,$(RELEASE_RTL_FILES)))
	@$(call bench_case_sh,good,release,workload,$(BENCH_TIMEOUT_S),PASS,)
	@$(call bench_case_sh,rtl_bug,bug,workload registers,$(BENCH_TIMEOUT_S),FAIL,BENCH ERROR)
	@$(call bench_case_sh,cut_off,release,tie_classes,0.05,FAIL,timed out)
	@$(call bench_case_sh,no_such_test,release,no_such_test,$(BENCH_TIMEOUT_S),FAIL,unknown test no_such_test)
	@echo "bench-seeds-case PASS: each bad input failed and the good run passed"
endif
