# PATCH TIMING
# The patch's inputs are register outputs of revision D, but for the read mux's value, which arrives late in
# the cycle and so must pass the fewest gates. Times in ps.
create_clock -name clk_core -period 1000 [get_ports clk]
set_input_delay 150 -clock clk_core [get_ports {free_slots_n* req_sync_n req_armed_n bridge_ack_n core_rst_n}]
set_input_delay 250 -clock clk_core [get_ports {bridge_write_n bridge_addr_n*}]
set_input_delay 800 -clock clk_core [get_ports {read_next[*]}]
set_output_delay 50 -clock clk_core [get_ports read_next_peak*]
set_load 10 [all_outputs]
