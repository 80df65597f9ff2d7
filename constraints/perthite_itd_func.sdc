source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# scan_en is low whenever the block is in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has only a typical view, so its delays take twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# lookup requests
set core [at_mean_arrival clk]
set lane_requests [get_ports {lane*_req_valid lane*_req_id* lane*_req_tag*}]
set_input_delay {*}$core -max 360 $lane_requests
set_input_delay {*}$core -min 0 $lane_requests
set_output_delay {*}$core -max 360 [get_ports lane*_req_ready]
set_output_delay {*}$core -min 0 [get_ports lane*_req_ready]

# lookup responses
set lane_responses [get_ports {lane*_rsp_valid lane*_rsp_tag* lane*_rsp_data*}]
set_output_delay {*}$core -max 410 $lane_responses
set_output_delay {*}$core -min 0 $lane_responses

# fill requests
set fill_requests [get_ports {fill_req_valid fill_req_id*}]
set_output_delay {*}$core -max 360 $fill_requests
set_output_delay {*}$core -min 0 $fill_requests
set_input_delay {*}$core -max 360 [get_ports fill_req_ready]
set_input_delay {*}$core -min 0 [get_ports fill_req_ready]

# fill responses
set fill_responses [get_ports {fill_rsp_valid fill_rsp_format fill_rsp_data*}]
set_input_delay {*}$core -max 450 $fill_responses
set_input_delay {*}$core -min 0 $fill_responses
set_output_delay {*}$core -max 450 [get_ports fill_rsp_ready]
set_output_delay {*}$core -min 0 [get_ports fill_rsp_ready]

# AHB-Lite
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# resets
# rst_n is asynchronous and only feeds a two-flop synchronizer on clk, so its delay is bounded to one core period
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# the synchronizer resolves any arrival, so the first stage has no hold requirement from rst_n
set_false_path -hold -from [get_ports rst_n]
# hresetn is asynchronous and only feeds a two-flop synchronizer on hclk, so its delay is bounded to one fabric period
set_max_delay -ignore_clock_latency 2000 -from [get_ports hresetn]
# the synchronizer resolves any arrival, so the first stage has no hold requirement from hresetn
set_false_path -hold -from [get_ports hresetn]

# clock crossings
# clk reaches hclk only through synchronizers and held counter data, so the wires are bounded to one core period
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks hclk]
# the clocks have no phase relation, so there is no hold requirement from clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hclk reaches clk only through synchronizers, so the wires are bounded to one core period
set_max_delay -ignore_clock_latency 909 -from [get_clocks hclk] -to [get_clocks clk]
# the clocks have no phase relation, so there is no hold requirement from hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan ports
# SI pins keep their setup check with scan_en held low, so scan_in gets 30% of the core period like scan_en in
# the flow. scan_out gets delays on both clocks, because one chain ends in the hclk segment, and is then not timed.
set_input_delay {*}$core -max 270 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 270 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$fabric -max 270 -add_delay [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 -add_delay [get_ports scan_out*]
# scan_out repeats the last flop of a chain and is read only during shift
set_false_path -to [get_ports scan_out*]
