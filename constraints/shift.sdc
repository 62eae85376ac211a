source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK CROSSINGS
# The tester runs both clocks at 100 MHz, and the bridge crossings stay asynchronous as in functional operation.
# Their bound covers the bridge's launching registers alone, as listed for the crossing check, so that scan
# enable and the chains keep their ordinary checks.
set hclk_bridge [get_cells {u_ahb.bridge_req* u_ahb.bridge_addr* u_ahb.bridge_write* u_ahb.bridge_wdata* u_ahb.u_core_rst_sync.sync_stage2*}]
set_max_delay 10000 -ignore_clock_latency -from $hclk_bridge -to [get_clocks clk_core]
set_false_path -hold -from $hclk_bridge -to [get_clocks clk_core]
# The acknowledge, read data and the synchronized copy of the core reset cross the other way under the same rule.
set core_bridge [get_cells {u_regs.bridge_ack* u_regs.bridge_rst* u_regs.bridge_rdata*}]
set_max_delay 10000 -ignore_clock_latency -from $core_bridge -to [get_clocks hclk]
set_false_path -hold -from $core_bridge -to [get_clocks hclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival hclk]

# CLK_CORE: DATA PORTS
set core_in [get_ports {ing0_valid ing0_data* ing0_dest* ing0_len* ing0_last ing1_valid ing1_data* ing1_dest* ing1_len* ing1_last crd0_return* crd1_return* col_code*}]
set core_out [get_ports {ing0_ready ing1_ready egr0_* egr1_*}]
set_input_delay {*}$core -min 0 $core_in
set_input_delay {*}$core -max 3000 $core_in
set_output_delay {*}$core -min 0 $core_out
set_output_delay {*}$core -max 3000 $core_out

# CLK_CORE: RESET
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$core -max 3000 [get_ports rst_core_n]
# The core reset is asynchronous at the pin and enters a synchronizer. It is bounded to one shift period and has
# no hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# SCAN ENABLE
# The tester drives scan enable with the chains and both shift clocks from one timing generator, in phase. Scan
# enable is therefore timed from clk_core alone, to the flops and clock gates of both clocks. The hclk tree is
# about 230 ps shorter than the clk_core tree, so its flops see scan enable late, which hold favours.
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 3000 [get_ports scan_en]

# CLK_CORE: SCAN CHAINS 0 TO 6
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max 3000 $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max 3000 $core_scan_out

# HCLK: AHB
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set ahb_out [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$ahb -min 0 $ahb_in
set_input_delay {*}$ahb -max 3000 $ahb_in
set_output_delay {*}$ahb -min 0 $ahb_out
set_output_delay {*}$ahb -max 3000 $ahb_out

# HCLK: RESET
set_input_delay {*}$ahb -min 0 [get_ports hresetn]
set_input_delay {*}$ahb -max 3000 [get_ports hresetn]
# The AHB reset is asynchronous at the pin and enters a synchronizer. It is bounded to one shift period and has
# no hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# HCLK: SCAN CHAIN 7
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb -max 3000 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb -max 3000 [get_ports {scan_out[7]}]
