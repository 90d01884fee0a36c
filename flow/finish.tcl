# Fill, checks and outputs

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1
load_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

# filler and decap cells, then metal fill
filler_placement $filler_cells
global_connect
density_fill -rules $::env(FILL_RULES)

# final checks
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS)/antenna_final.rpt]
puts "Finish: $antennas antenna violations"
detailed_route -check_only -output_drc $::env(REPORTS)/final_drc.rpt

write_layout
write_parasitics

# timing on the extracted parasitics, setup at the slow corner and hold at the fast one
report_checks -path_delay max -scenes slow -format end -group_path_count 5 -endpoint_path_count 1 -digits 3
report_checks -path_delay min -scenes fast -format end -group_path_count 5 -endpoint_path_count 1 -digits 3
report_checks -path_delay min -scenes {shift_slow shift_fast} -format end -group_path_count 5 -endpoint_path_count 1 \
    -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 3 -digits 3 -fields {fanout cap slew} \
    > $::env(REPORTS)/final_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 3 -fields {fanout cap slew} \
    > $::env(REPORTS)/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "Finish: worst setup %.3f ns, total %.3f ns; worst hold %.3f ns, total %.3f ns" \
    [worst_slack max] [total_slack max] [worst_slack min] \
    [total_slack min]]
