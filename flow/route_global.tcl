# Global routing

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

# Leave room on the lower layers, which the SRAM pins and the cell pins crowd.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on the global routes
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
free_test_ports {func shift}
repair_design -max_wire_length $route_wire_length
read_modes
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports
detailed_placement
global_route -end_incremental

# The incremental routes keep the overflow of the first routes and add that of the repair's buffers, and
# their rip-up passes clear it by long detours round the crowded lane tiles (a 46 um net of lane 0 went
# 3.4 mm round them). Route every net again on the repaired placement.
global_route -congestion_report_file $::env(REPORTS)/congestion_repaired.rpt -verbose

# diodes for long nets, SRAM inputs included
repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
check_antennas -report_file $::env(REPORTS)/antenna_global.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -endpoint_path_count 1 -digits 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -endpoint_path_count 1 -digits 3
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -sort_by_slack -group_path_count 3 -digits 3 -fields {fanout cap slew} \
    > $::env(REPORTS)/route_global_paths.rpt

write_db $::env(DB_OUT)
