source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every partition port is registered on the partition side, so half a period, rounded
# up, is left outside for the top's share of each channel crossing. The minimum is 0
# so that the partition meets hold at its pins without help from the top.
set half_period [expr {ceil([get_property [get_clocks clk] period] / 2.0)}]
set inputs [get_ports -filter "direction == input && name != clk && name != test_mode && name != scan_en" *]
set_input_delay {*}$outside -max $half_period $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
