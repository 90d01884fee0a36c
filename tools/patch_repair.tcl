# Repair of the patched layout

# Repair setup, hold, slew and load on extracted wires, route each round and keep only the rounds that gain.
# Every cell of the start is held by flow/patch.tcl, so only the patch's cells and new buffers change, and
# late nets are not moved to other layers, which would route nets of the start again. Fill goes back after
# the repair, so 2% of the period is kept in hand for it, as in the ECO stage. Sourced by flow/patch.tcl.
repair_routed_timing -rounds 4 -skip_layers -fill_share 0.02 -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_SLOW)] \
    -design_args [list -slew_margin $::route_slew_margin -cap_margin $::route_cap_margin] \
    -route_args [list -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max]

# A net of the patch that the met1 and met2 limit sent round a detour (run R52: a 51 um hop routed over
# 520 um, 0.83 ns of slew) gets every layer back and is routed again.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set detoured {}
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [info exists ::pins_before([$net getName])] &&
            $::pins_before([$net getName]) eq [net_pins $net]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
        [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set length [expr {[$wire getLength] / double($dbu)}]
    if {$length > 3.0 * $span + 100.0} {
        set_net_routing -reset [get_nets [$net getName]]
        lappend detoured $net
    }
}
puts "Patch: [llength $detoured] detoured nets of the patch routed again on every layer"
if {[llength $detoured] > 0} {
    route_nets_again $detoured
}

# The round above ends by taking the fill's share off the wire capacitance, which can leave pins at their
# slew limits less the margin. A last round repairs limits alone on the plain extraction.
repair_routed_timing -rounds 1 -skip_hold -skip_layers -setup_margin $::setup_margin \
    -extract_args [list -ext_model_file $::env(RCX_SLOW)] \
    -design_args [list -slew_margin $::route_slew_margin -cap_margin $::route_cap_margin] \
    -route_args [list -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max]
