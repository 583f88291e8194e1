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

# result stage in the west channel, selected by instance name
# With all three stages laid there (1,726 cells, 316 um2), the stages and their
# hold buffers took the tracks around the mouth and the global route overflowed
# 38,363 times. The load and dense stages, whose inputs have 380 and 420 ps of
# budget, are left to the placer.
set port_register_prefixes {u_result_port.}
set port_region_ports m_result_
set port_region_length 40.0
set port_region_spill 10.8
