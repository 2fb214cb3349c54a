# repair on the routed layout with the router's own command
# It extracts, repairs, routes incrementally and extracts again for several rounds, and takes back a round that
# loses. Its extraction is nominal, while the slow corner's has 12% more capacitance, which cost up to 0.5 ns on
# the slice's longest paths, so 0.4 ns is added to the margin that the flow asks for on the slow corner.
proc routed_repair {setup_margin hold_margin limit_margin} {
  repair_routed_timing -setup_margin [expr {$setup_margin + 0.4}] -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::rules {*}$::extract_options] \
    -route_args [list -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer] \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin]
}
