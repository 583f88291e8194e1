create_clock -name clk -period 937 [get_ports clk]

# The divided clock is declared on the buffer after the divider's register, because the
# tree builder fails on a generated clock at a register output.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_pins u_clocking.u_divider.u_out/Y]

# test inputs are held in function, which also steers the clock mux to axil_clk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fpi_common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# dense stream
set_input_delay {*}$core_outside -max 420 [get_ports {s_dense_tdata* s_dense_tlast s_dense_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_dense_tdata* s_dense_tlast s_dense_tvalid}]
set_output_delay {*}$core_outside -max 470 [get_ports s_dense_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_dense_tready]

# load stream
set_input_delay {*}$core_outside -max 380 [get_ports {s_load_tdata* s_load_tuser s_load_tlast s_load_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_load_tdata* s_load_tuser s_load_tlast s_load_tvalid}]
set_output_delay {*}$core_outside -max 470 [get_ports s_load_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_load_tready]

# result stream
set_input_delay {*}$core_outside -max 420 [get_ports m_result_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_result_tready]
set_output_delay {*}$core_outside -max 470 [get_ports {m_result_tdata* m_result_tuser* m_result_tlast m_result_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_result_tdata* m_result_tuser* m_result_tlast m_result_tvalid}]

# phase of axil_clk
set_output_delay {*}$core_outside -max 470 [get_ports axil_phase]
set_output_delay {*}$core_outside -min 0 [get_ports axil_phase]

# axi4-lite
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil_outside -max 750 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 750 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

set read_data [get_cells u_registers.s_axil_rdata*]
# The read data registers run on clk but load only in a core cycle that ends on
# an axil_clk edge, so their paths from axil_clk and to the read data outputs
# span an axil_clk period. The testbench asserts that s_axil_rdata changes only
# after such an edge.
set_multicycle_path 2 -setup -end -from [get_clocks axil_clk] -to $read_data
set_multicycle_path 1 -hold -end -from [get_clocks axil_clk] -to $read_data
set_multicycle_path 2 -setup -start -from $read_data -to [get_ports s_axil_rdata*]
set_multicycle_path 1 -hold -start -from $read_data -to [get_ports s_axil_rdata*]

# scan ports, idle in function
set half_period [expr {ceil([get_property [get_clocks clk] period] / 2.0)}]
set_input_delay {*}$core_outside -max $half_period [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $half_period [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

source [file join [file dirname [info script]] fpi_top_resets.sdc]
