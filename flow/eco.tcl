# Timing and antenna repair on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
set block [ord::get_db_block]

# Time on the extracted parasitics of the final layout. Nets that the repair makes are estimated from the
# slow corner's extraction rules.
set_extraction_rules_file $::env(RCX_SLOW)
read_parasitics [file rootname $::env(DB_IN)]
puts [format "ECO: before, worst setup %.3f ns, worst hold %.3f ns" [worst_slack max] [worst_slack min]]

source [file join [file dirname [info script]] eco_procs.tcl]
remove_fill ECO

buffer_bare_ports
free_test_ports {func shift}

# The tool's own routed repair, where the tools give one, takes the place of the round below.
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
    if {[info exists ::env(ROUTE_THREADS)]} {
        set_thread_count $::env(ROUTE_THREADS)
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    free_test_mode
    source $::env(ECO_REPAIR_HOOK)
} else {
    set snapshot [layout_snapshot]
    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    legalize_changed $snapshot
    destroy_changed_wires $snapshot ECO
    global_route -end_incremental

    route_rounds ECO
    set antennas [antenna_rounds ECO $::env(REPORTS)/antenna_eco.rpt]
    set violations [violation_count]
    puts "ECO: $violations router violations, $antennas antenna violations"
    if {$violations > 0 || $antennas > 0} {
        error "the repaired layout has $violations router and $antennas antenna violations"
    }
}

finish_routed ECO
puts [format "ECO: after, worst setup %.3f ns, worst hold %.3f ns" [worst_slack max] [worst_slack min]]
