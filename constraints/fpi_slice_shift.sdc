create_clock -name clk -period 10000 [get_ports clk]

# scan shift holds both test inputs high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fpi_common.sdc]

# feature memories
# the macro has a typical view only, so its delays take 10% where cells take 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source [file join [file dirname [info script]] fpi_partition_ports.sdc]
