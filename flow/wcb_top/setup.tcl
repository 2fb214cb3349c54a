set hard_blocks {wcb_slice}

# floorplan
set utilization 0.64
set core_margin {4.80 3.78}
set slice_channel 10.0
set column_halo 15.0
set slice_halo 5.0
set column_logic 30.0
set column_lane 15.0
set spare_rows 2
# A strip's horizontal layers with their track pitch and the share of tracks that routing leaves after its
# layer adjustments and the TopMetal2 straps. Wires that cross a strip get 65% of those tracks, because the
# strip's own cells, their clock tree, hold buffers and the slices' diodes take the rest.
set strip_layers {Metal3 0.42 0.70 Metal5 0.42 0.85 TopMetal2 4.00 0.60}
set through_share 0.65
set south_cells {*u_collector* *u_cov_merge.*}
set column_cells {*u_span_queue.* *u_distributor.* *u_ahb_regs.* *u_snapshot_cdc.* *u_clear_cdc.*}
set queue_north_macro *queue_low*
set queue_gap 60.48
set texture_slot 24.0
set edge_gap 38.4

# pins and layers
set pin_layers {north Metal4 south Metal4 west Metal3 east Metal3}
set pin_sizes {north {0.40 1.20} south {0.40 1.20} west {1.20 0.40} east {1.20 0.40}}
set pin_pitch 2.88
set texture_pin_pitch 0.42
set texture_pin_layers {Metal3 Metal5}
set signal_layers Metal2-TopMetal2
set clock_layers Metal3-TopMetal1
set power_pin_layer TopMetal2

# scan
set scan_chains {
  {scan_in[0] scan_out[0] clk 0}
  {scan_in[1] scan_out[1] clk 1}
  {scan_in[2] scan_out[2] clk 2}
  {scan_in[3] scan_out[3] clk 3}
  {scan_in[4] scan_out[4] clk {}}
  {scan_in[5] scan_out[5] hclk {}}
}
set scan_block_master wcb_slice
set scan_band 15.12
set synchroniser_first_stage {*stage1*}

# placement
set place_density 0.72

# repair
# Setup is repaired 0.3 ns past zero, because slack reads worse once the tree is built and the wires are routed.
set setup_margin 0.3
set longest_buffer_row 3
