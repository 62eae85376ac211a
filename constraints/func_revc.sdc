source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name hclk -period 4444 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK CROSSINGS
# The bridge moves address, data and direction while its request is held, and read data while its acknowledge
# is held; each qualifier passes a two-flop synchronizer. The qualified data is bounded to one clk_core period
# so that it settles before its synchronized qualifier is seen, and the crossing has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# The acknowledge, read data and the synchronized copy of the core reset cross the other way under the same rule.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# MODE
# Functional operation holds scan enable low, which also holds the gated scan outputs at 0.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are idle in functional operation.
set_case_analysis 0 [get_ports scan_in*]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival hclk]

# CLK_CORE: INGRESS
set ingress_in [get_ports -filter "direction == input" {ing0_* ing1_*}]
set_input_delay {*}$core -min 0 $ingress_in
set_input_delay {*}$core -max 450 $ingress_in
set_output_delay {*}$core -min 0 [get_ports {ing0_ready ing1_ready}]
set_output_delay {*}$core -max 450 [get_ports {ing0_ready ing1_ready}]

# CLK_CORE: EGRESS
set egress_out [get_ports {egr0_* egr1_*}]
set_output_delay {*}$core -min 0 $egress_out
set_output_delay {*}$core -max 500 $egress_out

# CLK_CORE: CREDIT RETURN AND COLUMN CODES
set crossbar_in [get_ports {crd0_return* crd1_return* col_code*}]
set_input_delay {*}$core -min 0 $crossbar_in
set_input_delay {*}$core -max 500 $crossbar_in

# CLK_CORE: RESET
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$core -max 500 [get_ports rst_core_n]
# The core reset is asynchronous at the pin and enters a synchronizer. It is bounded to one clk_core period
# and has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# HCLK: AHB
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set ahb_out [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$ahb -min 0 $ahb_in
set_input_delay {*}$ahb -max 1800 $ahb_in
set_output_delay {*}$ahb -min 0 $ahb_out
set_output_delay {*}$ahb -max 1800 $ahb_out

# HCLK: RESET
set_input_delay {*}$ahb -min 0 [get_ports hresetn]
set_input_delay {*}$ahb -max 1800 [get_ports hresetn]
# The AHB reset is asynchronous at the pin and enters a synchronizer. It is bounded to one hclk period and has
# no hold relation.
set_max_delay 4444 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
