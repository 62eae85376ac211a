# TESTBENCH SIMULATION
# Two-state and with timing, as sign-off builds the testbench. Warnings stop nothing, and the build takes four
# threads. The bench is one program in its build folder, and each run of it takes its own plusargs.
BENCH_SIMULATOR = poppy verilate
BENCH_BUILD_OPTIONS = --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -j 4

# $(call BENCH_BUILD,BUILD_DIR,TOP,FILES,DEFINES)
BENCH_BUILD = $(BENCH_SIMULATOR) $(BENCH_BUILD_OPTIONS) $(foreach define,$(4),-D$(define)) --top-module $(2) \
    --Mdir $(1) -o bench $(3)

# $(call BENCH_RUN,BUILD_DIR)
BENCH_RUN = $(1)/bench +verilator+seed+1

# Run report lines that the simulator prints after the bench's own last line
BENCH_REPORT_LINES = ^-[[:space:]]
# The simulator's own words for $error, a failed assertion and $stop
BENCH_FAULT_LINES = %Error|%Fatal|Assertion failed
