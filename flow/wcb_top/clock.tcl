# clk and hclk trees, leaves within the kit's fanout limit of 8
# The slices' clock pins are sinks of the clk tree, each with the insertion delay of the slice's timing view,
# so the tree taps them early and balances them against the top's registers. hclk builds its own tree.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15
