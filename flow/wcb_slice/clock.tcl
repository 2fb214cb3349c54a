# one tree for clk, leaves within the kit's fanout limit of 8
# The skew bound keeps the tree builder from trading skew for slack, which the port budgets would then pay.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15
