# Tree and global-route timing of the same paths

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set out $::env(GAP_REPORTS)
file mkdir $out
set scene slow
set count [expr {[info exists ::env(GAP_ENDPOINTS)] ? $::env(GAP_ENDPOINTS) : 200}]

# worst setup ends of the scene, each with its own worst path
proc worst_ends {scene count} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_full_name [$path_end pin]] [$path_end slack] $path_end]
    }
    return [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
}

# data pins of a path, from its start to its end, without the launch clock
proc data_pins {path_end} {
    set pins {}
    foreach pin [[$path_end path] pins] {
        if {[llength $pins] > 0 && [get_property $pin is_clock]} {
            break
        }
        set pins [linsert $pins 0 $pin]
        if {[llength $pins] > 1 && [get_property $pin direction] eq "output"
            && ![catch {get_cells -of_objects $pin} cell] && [get_property $cell is_sequential]} {
            break
        }
    }
    return $pins
}

proc write_ends {file ends} {
    set stream [open $file w]
    foreach end $ends {
        puts $stream [format "%s %.4f" [lindex $end 0] [expr {[lindex $end 1] * 1e9}]]
    }
    close $stream
}

# worst slack at each end in the scene, at the current estimate
proc end_slacks {ends} {
    return [lmap end $ends {
        list [get_full_name $end] [[lindex [find_timing_paths -path_delay max -scenes $::scene -to $end \
            -group_path_count 1 -endpoint_path_count 1] 0] slack]
    }]
}

# wire capacitance of each net at the current estimate, in pF
proc wire_caps {nets} {
    set caps {}
    foreach net $nets {
        sta::redirect_string_begin
        report_net -scene $::scene -digits 6 [get_full_name $net]
        set text [sta::redirect_string_end]
        if {![regexp {Wire capacitance: ([-0-9.e]+)} $text all cap]} {
            error "no wire capacitance for [get_full_name $net]"
        }
        lappend caps $cap
    }
    return $caps
}

# report one path at the current estimate, pinned to its pins
proc report_path {pins file} {
    set through {}
    foreach pin [lrange $pins 0 end-1] {
        lappend through -through $pin
    }
    report_checks -path_delay max -scenes $::scene {*}$through -to [lindex $pins end] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 4 -no_line_splits >> $file
}

# time the tree stage at the placement estimate
estimate_parasitics -placement
puts [format "Gap: tree stage worst setup slack %.3f ns" [worst_slack max]]
set tree_ends [worst_ends $scene $count]
write_ends $out/tree_ends.txt $tree_ends

# route the layout as the global-route stage does, and time it on the routes
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
puts [format "Gap: global route worst setup slack %.3f ns" [worst_slack max]]
set route_ends [worst_ends $scene $count]
write_ends $out/route_ends.txt $route_ends

# The SRAM ports are far from the worst ends, so their own worst ends are taken too.
set macros [get_cells -quiet {u_readout.*u_macro}]
set sram_ends {}
foreach side {-to -from} {
    foreach path_end [find_timing_paths -path_delay max -scenes $scene $side $macros -group_path_count 20 \
            -endpoint_path_count 1 -sort_by_slack] {
        lappend sram_ends [list [get_full_name [$path_end pin]] [$path_end slack] $path_end]
    }
}
puts "Gap: [llength $sram_ends] SRAM port paths, [llength $macros] SRAMs"

# take each end's worst path at global routing
set ends [dict create]
foreach end [concat $tree_ends $route_ends $sram_ends] {
    set pin [[lindex $end 2] pin]
    dict set ends [get_full_name $pin] $pin
}
set ends [dict values $ends]
set paths {}
foreach pin $ends {
    set path_end [lindex [find_timing_paths -path_delay max -scenes $scene -to $pin -group_path_count 1 \
        -endpoint_path_count 1] 0]
    lappend paths [data_pins $path_end]
}
puts "Gap: [llength $paths] paths, [llength $tree_ends] worst at the tree stage and [llength $route_ends] at global routing"

set stream [open $out/paths.txt w]
foreach pins $paths {
    puts $stream [lmap pin $pins {get_full_name $pin}]
}
close $stream

# collect the nets that the paths drive, with their routed wire
set nets [dict create]
foreach pins $paths {
    foreach pin $pins {
        if {[get_property $pin direction] eq "output" || [get_property $pin direction] eq "input" &&
            [catch {get_cells -of_objects $pin}]} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && ![dict exists $nets [get_full_name $net]]} {
                dict set nets [get_full_name $net] [list $net $pin]
            }
        }
    }
}
set drivers [lmap item [dict values $nets] {lindex $item 1}]
set nets [lmap item [dict values $nets] {lindex $item 0}]
set route_caps [wire_caps $nets]
report_wire_length -net [lmap net $nets {get_full_name $net}] -global_route -verbose -file $out/route_lengths.txt

# report the paths on the routes
file delete $out/route_paths.rpt $out/tree_paths.rpt
foreach pins $paths {
    report_path $pins $out/route_paths.rpt
}
write_ends $out/route_all.txt [end_slacks $ends]

# report the same paths at the placement estimate
estimate_parasitics -placement
foreach pins $paths {
    report_path $pins $out/tree_paths.rpt
}
write_ends $out/tree_all.txt [end_slacks $ends]
set stream [open $out/nets.txt w]
foreach net $nets driver $drivers route $route_caps tree [wire_caps $nets] {
    puts $stream "[get_full_name $net] [get_full_name $driver] $tree $route"
}
close $stream
puts "Gap: reports in $out"
