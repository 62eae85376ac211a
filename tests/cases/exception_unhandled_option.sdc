create_clock -name clk_core -period 1111 [get_ports clk_core]
set_multicycle_path 2 -setup -rise_to [get_clocks clk_core]
