# Repair of the routed layout

# Repair setup, hold, slew and load on extracted wires of the slow corner's rules, route each round and
# keep only the rounds that gain. Metal fill goes back in after the repair and cost the SRAM read paths up to
# 0.26 ns in run R13, so 2% of the period is kept in hand for it. Every net is extracted exactly, as sign-off
# extracts them: by default a round prices exactly only the nets near the worst slack or a limit and a sample
# (about 7,500 of 91,500 in run R77) and reads the rest 2% to 5% off. Sourced by flow/eco.tcl.
repair_routed_timing -rounds 4 -fill_share 0.02 -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_SLOW) -exact] \
    -design_args [list -slew_margin $::route_slew_margin -cap_margin $::route_cap_margin] \
    -route_args [list -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max]

# The round above ends by taking the fill's share off the wire capacitance, which leaves pins at or over
# their slew limits less the margin (69 in a trial on run R23's layout). Last rounds repair limits alone on
# the plain extraction: in run R71 one round left 26 pins, and sign-off found 21 over the limit itself, up
# to 0.94 ns on lane 0's inputs in the crowded north-west corner.
repair_routed_timing -rounds 3 -skip_hold -setup_margin $::setup_margin \
    -extract_args [list -ext_model_file $::env(RCX_SLOW) -exact] \
    -design_args [list -slew_margin $::route_slew_margin -cap_margin $::route_cap_margin] \
    -route_args [list -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max]
