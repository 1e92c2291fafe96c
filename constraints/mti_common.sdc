# Top constraints shared by every mode

# Set clock uncertainty
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Model the drivers and loads of the traversal unit, the neighbours and the fabric
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {req_ready ray_ready res_valid res_data[*] scan_out[*]}]
set_load 5 [get_ports {fill_out_*}]
set_load 20 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Count the port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Budget the request, ray and result ports
set west_inputs [get_ports {req_valid req_data[*] ray_valid ray_data[*] res_ready}]
set west_outputs [get_ports {req_ready ray_ready res_valid res_data[*]}]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 400 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# Budget the fill bus between stacked neighbours
set fill_inputs [get_ports {fill_in_*}]
set fill_outputs [get_ports {fill_out_*}]
set_input_delay {*}$core -max 310 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 310 $fill_outputs
set_output_delay {*}$core -min 0 $fill_outputs

# Budget AHB-Lite, with hresetn, which the fabric deasserts on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Time scan chains 0 to 7 on clk and chain 8 on hclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# Bound strap_inst, which is static while rst_n is high, and drop its hold check
set_max_delay 889 -ignore_clock_latency -from [get_ports {strap_inst[*]}]
set_false_path -hold -from [get_ports {strap_inst[*]}]
