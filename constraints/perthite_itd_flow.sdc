source constraints/perthite_itd_func.sdc

# released so that the flow repairs hold on the shift paths at the core period
unset_case_analysis [get_ports scan_en]

# scan_en keeps the shift mode's 30% share of the period
set_input_delay {*}$core -max 270 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 270 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
