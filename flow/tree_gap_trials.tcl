# Tree-stage estimates against global routing, trial settings

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set out $::env(GAP_REPORTS)
set scales [expr {[info exists ::env(GAP_WIRE_SCALES)] ? $::env(GAP_WIRE_SCALES) : {1.0 1.2 1.35}}]

# read the ends that the gap report compared
set ends {}
set stream [open $out/route_all.txt]
foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 0} {
        continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    lappend ends $pin
}
close $stream
puts "Trials: [llength $ends] ends"

# worst slack at each end at the slow corner, in ns
proc write_slacks {file ends} {
    set stream [open $file w]
    foreach end $ends {
        set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to $end -group_path_count 1 \
            -endpoint_path_count 1] 0]
        puts $stream [format "%s %.4f" [get_full_name $end] [expr {[$path_end slack] * 1e9}]]
    }
    close $stream
}

# time them at the placement estimate with the signal wire scaled from the platform's met1 figures
# (kohm/um, pF/um)
set met1_resistance 8.929e-04
set met1_capacitance 1.72375e-04
foreach scale $scales {
    set_wire_rc -signal -resistance [expr {$met1_resistance * $scale}] -capacitance [expr {$met1_capacitance * $scale}]
    estimate_parasitics -placement
    puts [format "Trials: placement estimate, signal wire x%.2f, worst setup slack %.3f ns" $scale [worst_slack max]]
    write_slacks $out/trial_tree_$scale.txt $ends
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_kit_via_resistance

# time them on global routes without capacity limits
global_route -infinite_cap
estimate_parasitics -global_routing
puts [format "Trials: global routes without capacity limits, worst setup slack %.3f ns" [worst_slack max]]
write_slacks $out/trial_route_infinite.txt $ends
