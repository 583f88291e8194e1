create_clock -name clk -period 10000 [get_ports clk]

# scan shift holds both test inputs high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fpi_common.sdc]

# grid and coordinate memories
# the macros have a typical view only, so their delays take 10% where cells take 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x21 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x21 */fakeram7_256x34}]

source [file join [file dirname [info script]] fpi_partition_ports.sdc]
