# Repair of the patched layout

# Repair setup, hold, slew and load on extracted wires, route each round and keep only the rounds that gain.
# Every cell and untouched net of the start is held by flow/patch.tcl, so only the patch's cells and new
# buffers change, and late nets are not moved to other layers, which would route nets of the start again.
# Fill goes back after the repair, so 2% of the period is kept in hand for it, as in the ECO stage. Sourced
# by flow/patch.tcl.
repair_routed_timing -rounds 4 -skip_layers -fill_share 0.02 -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_SLOW)] \
    -design_args [list -slew_margin $::route_slew_margin -cap_margin $::route_cap_margin] \
    -route_args [list -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max]

# The round above ends by taking the fill's share off the wire capacitance, which can leave pins at their
# slew limits less the margin. A last round repairs limits alone on the plain extraction.
repair_routed_timing -rounds 1 -skip_hold -skip_layers -setup_margin $::setup_margin \
    -extract_args [list -ext_model_file $::env(RCX_SLOW)] \
    -design_args [list -slew_margin $::route_slew_margin -cap_margin $::route_cap_margin] \
    -route_args [list -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max]
