# Repair after detailed routing, sourced by flow/route.tcl
# Each round repairs on wires extracted with the slow corner's rules, routes the changes and
# extracts again, and a round that gains too little is taken back. Slew and load keep the margins
# of placement, since the estimates before routing read long nets low.
repair_routed_timing -extract_args [list -ext_model_file $wire(rules,slow)] \
  -design_args [list -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)] \
  -setup_margin $route(extracted_setup_margin) -hold_margin $route(extracted_hold_margin) \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $layers(signal_top)]
