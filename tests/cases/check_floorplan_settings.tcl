# FLOORPLAN
set macro_halo {2.0 2.0}

# SCAN
set scan_chains 20

# ROUTING
set max_routing_layer M5
