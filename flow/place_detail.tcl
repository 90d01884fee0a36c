# Repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
load_design
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# Use the kit's via resistances from here on.
set_kit_via_resistance

# Put a buffer at every port, so that no port meets logic or a register pin directly.
buffer_ports -inputs -outputs

# Port buffering leaves out inputs under case analysis, such as the scan inputs in functional mode.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
buffer_bare_ports

# The test controls reach every tile of the block. Each gets a spine of buffers along the block, with a
# tap buffer for the loads of each stretch, ahead of repair, which then builds the local trees.
proc port_buffer_net {port} {
    set net [[$::block findBTerm $port] getNet]
    set buffer [[lindex [$net getITerms] 0] getInst]
    return [output_net $buffer]
}

proc add_buffer {name x y input_net} {
    set inst [odb::dbInst_create $::block [$::db findMaster $::control_buffer_cell] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return $net
}

set db [ord::get_db]
set core [$block getCoreArea]
set stretch [expr {double([$core dx]) / $control_stretches}]
set spine_y [expr {[$core yMin] + [$core dy] / 2}]
foreach port $control_ports {
    # Take out the buffers that synthesis put on the net, and collect the loads behind them.
    set root [port_buffer_net $port]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach iterm [$root getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match *__buf_* [[$inst getMaster] getName]]} {
                set below [output_net $inst]
                if {[llength [$below getBTerms]] > 0} {
                    error "$port reaches an output port through [$inst getName]"
                }
                foreach load [$below getITerms] {
                    if {[$load isInputSignal]} {
                        $load disconnect
                        $load connect $root
                    }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $below
                incr removed
                set found 1
            }
        }
    }
    set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
        $iterm disconnect
        lassign [$iterm getAvgXY] found x y
        dict lappend by_stretch($port) [expr {min($control_stretches - 1, max(0, int(($x - [$core xMin]) / $stretch)))}] \
            [list $iterm $x $y]
    }
    set net $root
    for {set index 0} {$index < $control_stretches} {incr index} {
        set x [expr {[$core xMin] + ($index + 0.5) * $stretch}]
        set net [add_buffer ${port}_spine_$index $x $spine_y $net]
        if {![dict exists $by_stretch($port) $index]} {
            continue
        }
        set members [dict get $by_stretch($port) $index]
        set tap_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set tap_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        set tap [add_buffer ${port}_tap_$index $tap_x $tap_y $net]
        foreach member $members {
            [lindex $member 0] connect $tap
        }
    }
    puts [format "Ports: %s spine of %d stretches for %d loads, %d buffers from synthesis taken out" $port \
        $control_stretches [llength $loads] $removed]
}

# The core clock gates come from the RTL with one cell for each enable, whose registers can spread along the
# block. Split each into copies beside groups of its registers along x, with the same enable and test enable,
# so that each copy drives a short net and the clock tree
# gives the copies taps of their own. Splitting them ahead of repair lets repair buffer the enables.
lassign [clock_root core_clk] core_mux root_net
set core_gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend core_gates $inst
    }
}
set gate_copies 0
foreach inst $core_gates {
    set groups [split_by_x [gate_loads $inst] $clock_core_gate_group $clock_core_gate_width]
    incr gate_copies [expr {[llength [split_clock_gate $inst $clock_core_gate_cell $groups]] - 1}]
}
puts [format "Clock: %d core clock gates, %d copies added" [llength $core_gates] $gate_copies]

proc input_capacitance {master} {
    if {![info exists ::input_capacitance($master)]} {
        set total 0.0
        foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
            if {[get_property $pin direction] eq "input"} {
                set total [expr {$total + [get_property $pin capacitance]}]
            }
        }
        set ::input_capacitance($master) $total
    }
    return $::input_capacitance($master)
}

# Give each driver whose output slew is over the target the smallest larger size of its own kind that
# brings it under, or else the smallest that meets the repair's own aim, and return the count. A size
# may add the free input load on any path, and up to the growth where the output has the slack.
proc size_drivers {target aim free growth slack} {
    set db [ord::get_db]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || ![regexp {^(.*_)(\d+)$} $name all base drive]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
        if {$pin eq "" || [get_property $pin is_clock] || [get_property $pin slew_max] <= $target} {
            continue
        }
        set allowed [expr {[get_property $pin slack_max] < $slack ? $free : $growth}]
        set chosen ""
        set within ""
        foreach size {1 2 4 6 8 12 16} {
            if {$size <= $drive || [$db findMaster $base$size] eq "NULL"} {
                continue
            }
            if {[input_capacitance $base$size] - [input_capacitance $name] > $allowed} {
                break
            }
            replace_cell [get_cells [$inst getName]] $base$size
            set slew [get_property $pin slew_max]
            if {$slew <= $target} {
                set chosen $base$size
                break
            }
            if {$within eq "" && $slew <= $aim} {
                set within $base$size
            }
        }
        if {$chosen eq ""} {
            set chosen [expr {$within eq "" ? $name : $within}]
            replace_cell [get_cells [$inst getName]] $chosen
        }
        if {$chosen ne $name} {
            incr resized
        }
    }
    return $resized
}

# Repair slew and load with some in hand for the detailed routes, and buffer the test controls'
# local trees too, although the constraints hold them constant.
free_test_ports
estimate_parasitics -placement
set aim [expr {[sta::max_slew_check_limit] * (100 - $place_slew_margin) / 100.0}]
puts "Drivers: [size_drivers $place_drive_slew $aim $place_drive_free $place_drive_growth $place_drive_slack] made larger"
repair_design -case_ports -slew_margin $place_slew_margin -cap_margin $place_cap_margin
read_sdc $::env(SDC_FILE)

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
