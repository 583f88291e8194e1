# Both resets are asynchronous, and each synchronizer's first output also gates the
# external readies. Paths from the two pins are bounded to one core period, and hold
# is not checked on them because every release is taken again on a clock edge.
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
