# PATCH TIMING IN THE ALL-LAYER FALLBACK
# The patch is timed at clk_core's own period, with every input and output placed in the cycle where revision
# D's routed layout has it at SS on sign-off's extraction. Times count from the capture flops' clock pin; the
# mean clk_core latency there is about 420 ps. Times in ps.
create_clock -name clk_core -period 1000 [get_ports clk]

# The specification's 35 ps, and 50 ps for wires beyond synthesis' own estimate, since the patch's cells are
# placed among revision D's wherever rows have room, between the free lists and the register block.
set_clock_uncertainty -setup 85 [get_clocks clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# REGISTERS OF CLK_CORE
# Outputs of revision D's registers arrive 470 to 545 ps after the clock's source at SS, 50 to 125 ps after
# the capture latency. The core reset's register lies about 110 um west of the register block.
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_R -pin QN [all_inputs]
set_input_delay 125 -clock clk_core [get_ports {free_slots_n* req_sync_n req_armed_n bridge_ack_n}]
set_input_delay 200 -clock clk_core [get_ports core_rst_n]

# BRIDGE FROM HCLK
# Address and direction cross from hclk under the bridge's 1000 ps bound, which ignores clock latency. Their
# registers' outputs settle 200 to 270 ps after the hclk edge.
set_input_delay 270 -clock clk_core [get_ports {bridge_write_n bridge_addr_n*}]

# READ DATA
# The released read mux settles at the read-data register 920 to 1100 ps after the clock's source, and that
# register needs its D about 1325 ps after it (setup, uncertainty and derate at SS), 905 ps after the capture
# latency. The output delay leaves that required time with the uncertainty above.
set_input_delay 680 -clock clk_core [get_ports {read_next[*]}]
set_output_delay 10 -clock clk_core [get_ports read_next_peak*]
set_load 2 [all_outputs]
