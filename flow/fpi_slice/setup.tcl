set top_module fpi_slice
set partitions {}
set max_routing_layer M6
set power_layer M6
set place_density 0.62
# The delay buffers of the tree overflowed the global route after hold repair.
set clock_balance 0
# Leaves are split on slew alone. Split on reach as well, 58 leaves took a buffer
# pair each, and the global route after repair overflowed (502) in the bank strips.
set clock_leaf_reach 1000
