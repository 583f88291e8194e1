set top_module fpi_top
set partitions {fpi_search fpi_slice}
set max_routing_layer M7
set power_layer M7
set place_density 0.60

# The top's setup repair on the global route's estimate made no first round in
# 25 minutes (2,399 endpoints, -376.7 ps), so the top is routed as its first
# global route left it and its misses are read at sign-off.
set groute_repair 0

# cell-free length of the east channel from the hub
set east_mouth_length 30.0

# stream port registers in the west channel, selected by instance name
# The stages' 1,726 cells take about 316 um2 (624 registers and clock gates), and
# laid with a free site between neighbours they did not fit 40 um. The rows end
# 50.8 um into the channel, as they did with the 40 um region. With 66 um of rows
# the stages' cells took the tracks that the channel's crossing needs, and the
# global route overflowed 88,998 times.
set port_register_prefixes {u_load_port. u_dense_port. u_result_port.}
set port_region_length 50.0
set port_region_spill 0.8
