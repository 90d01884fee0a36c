# Repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
load_design
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# Put a buffer at every port, so that no port meets logic or a register pin directly.
buffer_ports -inputs -outputs

# Buffer scan_en and test_mode too, although the constraints hold them constant.
estimate_parasitics -placement
repair_design -case_ports

# Tie cells next to some cells break the poly rule npc.2, so give them room.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# count cells as sign-off does, without taps and fill
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr cells
    }
}
puts "Cells: $cells placed"

# worst paths
report_checks -path_delay max -sort_by_slack -group_path_count 3 -digits 3 -fields {fanout cap slew} \
    > $::env(REPORTS)/place_paths.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 -format end \
    > $::env(REPORTS)/place_violators.rpt
report_checks -path_delay max -digits 3

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
