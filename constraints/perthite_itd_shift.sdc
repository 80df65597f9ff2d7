source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has only a typical view, so its delays take twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# core ports
# the tester drives rst_n and hresetn in step with the clocks during shift, so both are timed like any other input
set core [at_mean_arrival clk]
set core_inputs [get_ports {lane*_req_valid lane*_req_id* lane*_req_tag* fill_req_ready fill_rsp_valid fill_rsp_format fill_rsp_data* rst_n}]
set core_outputs [get_ports {lane*_req_ready lane*_rsp_* fill_req_valid fill_req_id* fill_rsp_ready}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric ports
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set fabric_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 3000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$fabric -max 3000 -add_delay $scan_inputs
set_input_delay {*}$fabric -min 0 -add_delay $scan_inputs
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$fabric -max 3000 -add_delay [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 -add_delay [get_ports scan_out*]

# clock crossings
# hold from clk to hclk is checked: the tester drives both clocks in phase, and scan_lockup, which holds while clk is
# high, must keep the first hclk flop of chain 2 from taking the new bit at the same edge
# the tester drives both clocks, but the functional crossings still see no phase relation, so they are bounded to one shift period
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks hclk]
# hclk reaches clk only through synchronizers, so the wires are bounded to one shift period
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to [get_clocks clk]
# hold from hclk to clk is not checked; no scan path runs from an hclk flop to a clk flop, since the one hclk segment
# ends chain 2. The paths that this covers have no hold requirement in shift:
# - the hclk-referenced budgets of scan_en and scan_in into clk registers and the SRAMs' enables, whose clk-referenced
#   budgets are checked;
# - the clk-referenced budget of scan_out[2], which an hclk flop drives, whose hclk-referenced budget is checked;
# - the crossings into the first stages of the fabric-to-core synchronizers, which may take the old or the new value,
#   as in functional mode, and which take scan_in while scan_en is high.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
