create_clock -name clk -period 10000 [get_ports clk]

# scan shift holds both test inputs high, and the clock mux then sends clk to every register
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fpi_common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, scan chains included, at half the shift period
set half_period [expr {ceil([get_property [get_clocks clk] period] / 2.0)}]
set inputs [get_ports -filter "direction == input && name != clk && name != test_mode && name != scan_en && name != rst_n && name != axil_rst_n" *]
set_input_delay {*}$outside -max $half_period $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

source [file join [file dirname [info script]] fpi_top_resets.sdc]
