source constraints/perthite_itd_func.sdc

# reset hold as the shift mode times it
# The function mode releases hold from rst_n and hresetn, since their synchronizers resolve any arrival, but in
# shift the tester drives both in step with the clocks, and the shift mode times their hold into the first
# synchronizer stage. Run J missed it there by 40.7 ps at SS on 2 endpoints, since no repair saw it. The flow
# keeps the hold check, against an input delay of 0 at the mean clock arrival as in the shift mode.
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports hresetn]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# released so that the flow repairs hold on the shift paths at the core period
unset_case_analysis [get_ports scan_en]

# scan_en keeps the shift mode's 30% share of the period
set_input_delay {*}$core -max 270 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 270 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# scan_en setup at the shift period
# scan_en fans out to every scan flop and clock gate, and it only has to settle within the 10 ns shift period,
# which the shift mode's own SDC times; at the core period its tree alone failed by up to 1.1 ns after the clock
# tree was built. Setup from it gets the 10 ns of one shift cycle on either clock, and its hold check stays.
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks hclk]
set_multicycle_path -hold 4 -from [get_ports scan_en] -to [get_clocks hclk]

# scan_en against the crossing bounds
# The crossing bounds between clk and hclk would otherwise take the scan_en paths that start from the other
# clock's input delay, and cut their ten shift cycles down to one core period.
set_max_delay 9090 -from [get_ports scan_en] -to [get_clocks clk]
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks hclk]

