# PATCH TIMING
# The patch's inputs are register outputs of revision D, but for the read mux's value, which arrives late in
# the cycle and so must pass the fewest gates. The patch is timed at half of clk_core's period, since its spares
# lie in islands 12 to 50 um apart whose wires take about as long as the gates: timed at 1000 ps it came out 17
# gates deep and missed by 1.34 ns at SS, at 500 ps 12 deep and by 0.75 ns (run 31). Times in ps.
create_clock -name clk_core -period 500 [get_ports clk]
set_input_delay 75 -clock clk_core [get_ports {free_slots_n* req_sync_n req_armed_n bridge_ack_n core_rst_n}]
set_input_delay 125 -clock clk_core [get_ports {bridge_write_n bridge_addr_n*}]
set_input_delay 400 -clock clk_core [get_ports {read_next[*]}]
set_output_delay 25 -clock clk_core [get_ports read_next_peak*]
set_load 10 [all_outputs]
