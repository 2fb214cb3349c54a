set hard_blocks {wcb_slice}

# floorplan
set utilization 0.64
# margins west and east, south and north
# No ring is drawn and the TopMetal2 straps end in pins at the die edge, so the margins only keep the cells off
# the edge, one site wide. The core's south edge must sit on the row grid, which takes a whole row there.
set core_margin {0.48 3.78 0.84}
# slices abut in pairs, and rows keep a gap of one site to any block
# The slices keep their own cells 4.8 um inside their edges, so no wider gap is needed for spacing. The row that
# touches a slice's south or north edge is cut, because its rail there lies beyond the end of every TopMetal1
# strap and took no via in run r15, so the band stays as high as the slices.
set slice_channel 0.0
set block_gap 0.48
set slice_halo 1.89
set queue_halo 5.0
set column_gap 15.0
set column_logic 40.0
set column_lane 15.0
set spare_rows 1
# A strip's horizontal layers with their track pitch and the share of tracks that routing leaves after its
# layer adjustments and the TopMetal2 straps. Wires that cross a strip get 55% of those tracks, because the
# strip's own cells, their clock tree, hold buffers and the slices' diodes take the rest. A north strip sized at
# 65% (10 rows) overflowed at global routing in run r14 and one at 50% (13 rows) routed.
set strip_layers {Metal3 0.42 0.70 Metal5 0.42 0.85 TopMetal2 4.00 0.60}
set through_share 0.55
set south_cells {*u_collector* *u_cov_merge.*}
set column_cells {*u_span_queue.* *u_distributor.* *u_ahb_regs.* *u_snapshot_cdc.* *u_clear_cdc.*}
set edge_cells {*u_tex_pipe.*}
set queue_north_macro *queue_low*
set queue_gap 60.48
# texture stations: a column of rows at each die edge
# The east column holds a register and an output buffer for each bit, one scan flop wide. The west one also
# holds each bit's driver, input buffer and hold delays, which take about as much again.
set west_edge_width 24.00
set east_edge_width 17.28
set texture_driver sg13g2_buf_8

# power straps
# TopMetal2 straps run west to east over the whole die and TopMetal1 straps north to south outside the edge
# columns, which take a narrow Metal4 pair instead, so that the texture pins keep TopMetal1 for their vias.
set strap_width 4.0
set strap_spacing 6.0
set strap_pitch 60.0
# The offset puts the span between two pairs on the TopMetal2 track grid, with ten tracks clear of the straps.
set strap_offset 21.22
set edge_stripe_width 1.0
set edge_stripe_spacing 1.0
# A stripe meets each TopMetal2 strap through a stack whose TopMetal1 pad is 1.9 um wide, which must keep the
# TopMetal1 spacing of 1.64 um to the slice beside it.
set edge_stripe_clearance 2.70

# pins and layers
set pin_layers {north Metal4 south Metal4 west Metal3 east Metal3}
set pin_sizes {north {0.40 1.20} south {0.40 1.20} west {1.20 0.40} east {1.20 0.40}}
set pin_pitch 1.92
set texture_pin_layer TopMetal2
set texture_pin_size {4.00 2.00}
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
