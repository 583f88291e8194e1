set top_module fpi_top
set partitions {fpi_search fpi_slice}
set max_routing_layer M7
set power_layer M7
set place_density 0.60
