set hard_blocks {}

# floorplan
set utilization 0.62
set aspect 2.0
set core_margin {4.80 3.78}
set macro_halo 5.0
set west_band_share 0.55

# pins and layers
set pin_layers {north Metal4 south Metal4 west Metal3 east Metal3}
set pin_sizes {north {0.40 1.20} south {0.40 1.20} west {1.20 0.40} east {1.20 0.40}}
set pin_pitch 2.88
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-Metal5
set power_pin_layer TopMetal1

# scan
set scan_chains {{scan_in scan_out clk {}}}
set scan_block_master wcb_slice
set scan_band 15.12
set synchroniser_first_stage {*stage1*}

# placement
set place_density 0.70

# repair
# Setup is repaired 0.3 ns past zero, because slack reads worse once the tree is built and the wires are routed.
set setup_margin 0.3
set longest_buffer_row 3
