# Clock trees

source [file join [file dirname [info script]] settings.tcl]
load_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc is_clock_cell {inst} {
    set name [[$inst getMaster] getName]
    foreach pattern {*__clkinv* *__inv_* *__clkbuf_* *__buf_* *dlclkp*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Collect a clock net and the nets behind its gates, inverters and buffers.
proc clock_nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![is_clock_cell $inst]} {
            continue
        }
        set below [output_net $inst]
        if {$below ne "NULL"} {
            lappend nets {*}[clock_nets_below $below]
        }
    }
    return $nets
}

proc add_cell {master_name name x y input_net} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    place_cell $inst $x $y
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        }
    }
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [output_iterm $inst] connect $net
    return $inst
}

lassign [clock_root core_clk] core_mux root_net

# find the core clock's sinks, and those behind its inverter
set sinks {}
set inverted_sinks {}
set old_inverters {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [is_clock_cell $inst] && ![string match *dlclkp* [[$inst getMaster] getName]]} {
        if {![string match *inv* [[$inst getMaster] getName]]} {
            error "core clock buffer [$inst getName] ahead of the tree"
        }
        lappend old_inverters $inst
        foreach below [[output_net $inst] getITerms] {
            if {[$below isInputSignal]} {
                lappend inverted_sinks $below
            }
        }
        continue
    }
    lappend sinks $iterm
}
puts [format "Clock: core_clk from %s, %d sinks and %d behind %d inverters" [$core_mux getName] \
    [llength $sinks] [llength $inverted_sinks] [llength $old_inverters]]

# The trunk runs at the median height of the sinks.
set heights [lsort -integer [lmap iterm [concat $sinks $inverted_sinks] {lindex [iterm_xy $iterm] 1}]]
set trunk_y [lindex $heights [expr {[llength $heights] / 2}]]

# Put the mux beside the clock pin, sized to drive the trunk's first inverter.
$core_mux swapMaster [$db findMaster $clock_mux_cell]
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
place_cell $core_mux [expr {$core_x0 + 2 * $dbu}] $pin_y

proc input_cap {cell} {
    foreach pin [get_lib_pins -of_objects [get_lib_cells $cell]] {
        if {[get_property $pin direction] eq "input"} {
            return [get_property $pin capacitance]
        }
    }
    error "$cell has no input pin"
}

set tap_groups {}
# Registers behind the core clock gates arrive later by the gate's delay, which the tree builder does not
# balance against free registers on the same tap, so the gates and the free registers get taps of their own.
# An SRAM port's gate drives only the macro's clock pin, 0.5 ns sooner than a core gate's registers, so it
# gets a tap of its own too: on a tap with core gates it was the earliest pin in runs R81 and R84.
proc drives_macro {inst} {
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}
set gate_sinks {}
set macro_gate_sinks {}
set free_sinks {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend free_sinks $iterm
    } elseif {[drives_macro $inst]} {
        lappend macro_gate_sinks $iterm
    } else {
        lappend gate_sinks $iterm
    }
}
foreach group [concat [split_by_x $free_sinks $clock_tap_sinks $clock_tap_width] \
        [split_by_x $gate_sinks $clock_tap_sinks $clock_tap_width] \
        [split_by_x $macro_gate_sinks $clock_tap_sinks $clock_tap_width]] {
    set by_y [lsort -integer -index 1 [lmap iterm $group {list $iterm [lindex [iterm_xy $iterm] 1]}]]
    if {[lindex $by_y end 1] - [lindex $by_y 0 1] > $clock_tap_height * $dbu && [llength $by_y] > 1} {
        set half [expr {[llength $by_y] / 2}]
        lappend tap_groups [lmap pair [lrange $by_y 0 [expr {$half - 1}]] {lindex $pair 0}]
        lappend tap_groups [lmap pair [lrange $by_y $half end] {lindex $pair 0}]
    } else {
        lappend tap_groups $group
    }
}

# The falling-edge flops and the SRAM clock pins lie along the macro row, the write side below it and the
# read side above, 300 um to 700 um from the trunk. Group the falling-edge flops on each side of the row
# apart, so that no branch spans the macros.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set macro_middle [expr {([tcl::mathfunc::min {*}[lmap box $macro_boxes {$box yMin}]] +
    [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box yMax}]]) / 2}]
set south {}
set north {}
foreach iterm $inverted_sinks {
    if {[lindex [iterm_xy $iterm] 1] < $macro_middle} {
        lappend south $iterm
    } else {
        lappend north $iterm
    }
}
set fall_groups {}
foreach side {south north} {
    foreach group [split_by_x [set $side] $clock_fall_sinks $clock_fall_width] {
        lappend fall_groups [list $side $group]
    }
}

# Move a point that lies over an SRAM to just inside the nearer channel beside it.
proc channel_x {x} {
    set inside [expr {round(10.0 * $::dbu)}]
    foreach box $::macro_boxes {
        if {$x > [$box xMin] - $inside && $x < [$box xMax] + $inside} {
            return [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $inside : [$box xMax] + $inside}]
        }
    }
    return $x
}

# Every tap and branch hangs on the trunk at its group's mean x. A branch to the write side drops to the
# flops below the macro row through the channel nearest to them: in run R68 a branch that hung over the
# middle of a derandomizer SRAM was routed round it, with 0.74 ns of slew at its second cell at ss.
set points {}
foreach group $tap_groups {
    lappend points [list [lindex [mean_xy $group] 0] tap $group]
}
foreach pair $fall_groups {
    lassign $pair side group
    set x [lindex [mean_xy $group] 0]
    lappend points [list [expr {$side eq "south" ? [channel_x $x] : $x}] $side $group]
}
set points [lsort -real -index 0 $points]

# The trunk runs from the mux to the last point in inverter stages. A stage ends where its wire and the
# inputs on it would load the inverter beyond clock_trunk_load, or after clock_trunk_segment um, so that
# the crowded centre gets shorter stages and every stage keeps its slew.
set tap_cap [expr {max([input_cap $clock_tap_buffer_cell], [input_cap $clock_tap_invert_cell])}]
set fall_cap [input_cap $clock_fall_buffer_cell]
set trunk_cap [input_cap $clock_trunk_cell]
set wire_cap [expr {$clock_trunk_wire_cap / $dbu}]
set segment [expr {$clock_trunk_segment * $dbu}]
set start [expr {$core_x0 + 8 * $dbu}]
set stage_starts [list $start]
set load $trunk_cap
set last_x $start
foreach point $points {
    set x [lindex $point 0]
    set point_cap [expr {[lindex $point 1] eq "tap" ? $tap_cap : $fall_cap}]
    while {$x - $start > $segment} {
        set start [expr {$start + $segment}]
        lappend stage_starts $start
        set load $trunk_cap
        set last_x $start
    }
    if {$load + $point_cap + $wire_cap * ($x - $start) > $clock_trunk_load} {
        set start [expr {($last_x + $x) / 2.0}]
        lappend stage_starts $start
        set load $trunk_cap
    }
    set load [expr {$load + $point_cap}]
    set last_x $x
}
set trunk_stages [llength $stage_starts]
set trunk_insts [list $core_mux]
set trunk_nets [list $root_net [[$core_mux findITerm A0] getNet]]
set stage_nets {}
set net $root_net
foreach x $stage_starts {
    set index [llength $stage_nets]
    set y [expr {$index == 0 ? $pin_y : $trunk_y}]
    set inst [add_cell $clock_trunk_cell clock_spine_$index $x $y $net]
    set net [output_net $inst]
    lappend trunk_insts $inst
    lappend trunk_nets $net
    lappend stage_nets $net
}
proc stage_at {x} {
    set index 0
    foreach start [lrange $::stage_starts 1 end] {
        if {$x < $start} {
            break
        }
        incr index
    }
    return $index
}

# An even stage's output is inverted against the clock pin, so a tap there inverts and elsewhere it
# buffers. A falling-edge branch is a buffer on the trunk and a second cell that drives the flops, an
# inverter where the stage's output is in phase with the pin and a buffer where it is not, so that each
# drives part of the wire (one buffer at the tap drove such a wire with 0.51 ns of slew at ss in runs R16
# and R18). Above the macro row the inverter sits halfway to the flops' centre. Below it, the wire
# runs down a channel between the SRAMs, and the inverter sits at the channel's foot, below the macros.
proc clear_of_macros {x y side} {
    set halo [expr {round($::macro_halo * 2 * $::dbu)}]
    foreach box $::macro_boxes {
        if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo &&
            $y <= [$box yMax] + $halo} {
            set y [expr {$side eq "south" ? [$box yMin] - $halo : [$box yMax] + $halo}]
        }
    }
    return $y
}
set tap_nets {}
set inverted_nets {}
set tap_entries {}
set fall_entries {}
set taps 0
set falls 0
foreach point $points {
    lassign $point x kind group
    set stage [stage_at $x]
    set cell [expr {$stage % 2 == 0 ? $clock_tap_invert_cell : $clock_tap_buffer_cell}]
    # A tap of gate copies drives the wires to copies that can lie far apart, so it gets stronger cells.
    if {$kind eq "tap" && [string match *dlclkp* [[[[lindex $group 0] getInst] getMaster] getName]]} {
        set cell [expr {$stage % 2 == 0 ? $clock_gate_tap_invert_cell : $clock_gate_tap_buffer_cell}]
    }
    if {$kind eq "tap"} {
        set inst [add_cell $cell clock_tap_$taps $x $trunk_y [lindex $stage_nets $stage]]
        set net [output_net $inst]
        lappend tap_nets $net
        lappend tap_entries $inst
        puts [format "Clock: tap %d at x %.1f um on trunk stage %d, %s, drives %d sinks" $taps [expr {$x / $dbu}] \
            $stage [string map {sky130_fd_sc_hd__ {}} $cell] [llength $group]]
        incr taps
    } else {
        set inst [add_cell $clock_fall_buffer_cell clock_fall_$falls $x $trunk_y [lindex $stage_nets $stage]]
        lassign [mean_xy $group] centre_x centre_y
        if {$kind eq "south"} {
            set half_x $x
            set half_y [clear_of_macros $half_x $centre_y south]
        } else {
            set half_x [expr {($x + $centre_x) / 2.0}]
            set half_y [clear_of_macros $half_x [expr {($trunk_y + $centre_y) / 2.0}] north]
        }
        set repeat_cell [expr {$stage % 2 == 0 ? $clock_fall_buffer_cell : $clock_fall_cell}]
        set repeat [add_cell $repeat_cell clock_fall_${falls}_repeat $half_x $half_y [output_net $inst]]
        lappend trunk_insts $repeat
        set net [output_net $repeat]
        lappend inverted_nets $net
        lappend fall_entries $inst
        puts [format "Clock: falling-edge branch %d at x %.1f um on trunk stage %d drives %d sinks, its inverter at x %.1f um, y %.1f um" \
            $falls [expr {$x / $dbu}] $stage [llength $group] [expr {$half_x / $dbu}] [expr {$half_y / $dbu}]]
        incr falls
    }
    lappend trunk_insts $inst
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
    }
}
set tap_entries [concat $tap_entries $fall_entries]
foreach old $old_inverters {
    set old_net [output_net $old]
    odb::dbInst_destroy $old
    if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}
for {set index 0} {$index < $trunk_stages} {incr index} {
    set net [lindex $stage_nets $index]
    set pins [expr {[llength [$net getITerms]] - 1}]
    puts [format "Clock: trunk stage %d from x %.1f um, %d inputs" $index [expr {[lindex $stage_starts $index] / $dbu}] $pins]
}
global_connect

# trunk wires at a multiple of the layers' width and spacing
create_ndr -name $clock_trunk_rule -width *$clock_trunk_spread -spacing *$clock_trunk_spread
foreach net $trunk_nets {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
}

# Scan clock
# In shift every domain's tree hangs off scan_clk through its clock mux. Take out the repair buffers on
# scan_clk and give it a spine along the block below the lane bands, with each mux on the stage at or
# west of it. The spine keeps to default wires, because it runs through the crowded west corner. The stages are balanced against the domains' trees below, once these are built.
set scan_port_net [[$block findBTerm scan_clk] getNet]
set scan_muxes {}
set old_buffers {}
set nets [list $scan_port_net]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__mux2_* $master] && [[$iterm getMTerm] getName] eq "A1"} {
            lappend scan_muxes $iterm
        } elseif {[string match *buf* $master]} {
            lappend old_buffers $inst
            lappend nets [output_net $inst]
        } else {
            error "scan_clk reaches [$inst getName] ($master), not a clock mux"
        }
    }
}
foreach inst $old_buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach iterm $scan_muxes {
    $iterm connect $scan_port_net
}

set pin_box [[$block findBTerm scan_clk] getBBox]
set scan_pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set mux_x [lmap iterm $scan_muxes {lindex [iterm_xy $iterm] 0}]
set scan_segment [expr {$scan_spine_segment * $dbu}]
set scan_stages [expr {1 + int(ceil(([tcl::mathfunc::max {*}$mux_x] - $core_x0) / double($scan_segment)))}]
set scan_spine_y [expr {[$core yMax] - round($scan_spine_depth * $dbu)}]
set scan_stage_nets {}
set scan_nets {}
set net $scan_port_net
for {set index 0} {$index < $scan_stages} {incr index} {
    set x [expr {$core_x0 + 2 * $dbu + $index * $scan_segment}]
    set y [expr {$index == 0 ? $scan_pin_y : $scan_spine_y}]
    set inst [add_cell $scan_spine_cell scan_clock_spine_$index $x $y $net]
    set net [output_net $inst]
    lappend trunk_insts $inst
    lappend scan_stage_nets $net
    lappend scan_nets $net
}
foreach iterm $scan_muxes x $mux_x {
    set stage [expr {min($scan_stages - 1, max(0, int(floor(($x - $core_x0) / double($scan_segment)))))}]
    $iterm disconnect
    $iterm connect [lindex $scan_stage_nets $stage]
}
puts [format "Clock: scan_clk spine of %d stages at %.0f um for %d clock muxes, %d repair buffers taken out" \
    $scan_stages $scan_spine_segment [llength $scan_muxes] [llength $old_buffers]]

# legalize the trunk and hold it
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}
puts [format "Clock: trunk of %d stages, %d taps, %d cells and %d nets at y %.1f um" $trunk_stages $taps \
    [llength $trunk_insts] [llength $trunk_nets] [expr {double($trunk_y) / $dbu}]]

# leaf nets of every domain
set leaf_nets {}
foreach net [concat $tap_nets $inverted_nets] {
    lappend leaf_nets {*}[clock_nets_below $net]
}
set local_ports [list ro_clk]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend local_ports "rx_clk\[$lane\]"
}
# The lane and readout trees are built from their roots, so that the tree builder balances the gated words
# against the other registers. A word's 72 registers spread over 230 um to 450 um of its lane band, so one
# gate with its buffers at one place drives a long net whichever way it is arranged (runs R11 to R20). The
# gate is split over the word instead: each group of registers along x gets its own copy of the gate, with
# the same clock, enable and test enable, and a buffer beside it, both at the group's centre, so that every
# net behind a gate is short. The tree builder sees the copies as sinks of the lane root.
set word_buffers 0
set word_gates 0
foreach port $local_ports {
    lassign [clock_root $port] mux net
    $mux swapMaster [$db findMaster $clock_mux_cell]
    lappend leaf_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match *dlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        set loads [lsort -integer -index 1 [lmap load [gate_loads $inst] {list $load [lindex [iterm_xy $load] 0]}]]
        set count [expr {int(ceil([llength $loads] / double($clock_word_group)))}]
        set size [expr {int(ceil([llength $loads] / double($count)))}]
        set groups {}
        for {set group 0} {$group < $count} {incr group} {
            lappend groups [lmap member [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
                lindex $member 0
            }]
        }
        foreach copy [split_clock_gate $inst $clock_word_gate_cell $groups] {
            lassign $copy gate name group centre_x centre_y members
            set pins [lmap member $members {timing_pin $member}]
            insert_buffer -buffer_cell $clock_word_cell -load_pins $pins \
                -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] \
                -buffer_name ${name}_word_$group -net_name ${name}_word_${group}_net
            incr word_buffers
        }
        incr word_gates [expr {max(0, $count - 1)}]
    }
}
puts "Clock: $word_gates copies of the word clock gates"
puts "Clock: $word_buffers buffers behind the word clock gates"
set leaf_nets [lsort -unique [lmap net $leaf_nets {$net getName}]]
puts "Clock: [llength $leaf_nets] leaf nets"

# Build only the leaves. A tree on the trunk nets would buffer the spine again. The skew is balanced
# here and not spent on timing, so that repair leaves the tree as built.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -apply_ndr none -max_skew 0 -no_timing \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# The taps near the pin are early, so hold each root back at its tap's input by delay cells until every
# root's latest register is within the margin of an aim a little before the latest root without any. The target is that root's,
# read afresh each round: a delay cell's input loads the trunk less than a tap's, so the trunk speeds up as
# roots are held back, and a root that a round held back too far gets a smaller last cell, or loses it. Each
# round reads every root before it changes any, since a new cell leaves its trunk net without parasitics
# until the next estimate.
set core_half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set roots [concat $tap_nets $inverted_nets]
proc root_latest {net} {
    return [tcl::mathfunc::max {*}[lmap iterm [clock_sinks $net] {sink_latency $iterm $::core_half slow}]]
}
proc root_span {net} {
    set latencies [lmap iterm [clock_sinks $net] {sink_latency $iterm $::core_half slow}]
    return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}
estimate_parasitics -placement
set target 0.0
foreach net $roots entry $tap_entries {
    set late [root_latest $net]
    set target [expr {max($target, $late)}]
    set entry_pin [timing_pin [input_iterm $entry]]
    set driver_pin [timing_pin [output_iterm $entry]]
    puts [format "Clock: %-26s %5d sinks, entry %.3f ns, out %.3f ns, latest %.3f ns" [$net getName] \
        [llength [clock_sinks $net]] [scene_latency $entry_pin rise $core_half slow] \
        [scene_latency $driver_pin rise $core_half slow] $late]
}
set delay_cells [dict create]
foreach entry $tap_entries {
    dict set delay_cells [$entry getName] {}
}
proc delay_cell_for {need} {
    foreach {delay name} [concat {*}$::clock_delay_cells] {
        if {$delay <= $need} {
            return [list $delay $name]
        }
    }
    return {}
}
proc take_back {entry cell excess} {
    set master [[$cell getMaster] getName]
    set delay [lindex [lsearch -inline -index 1 $::clock_delay_cells $master] 0]
    set smaller [lsearch -all -inline -index 1 -not $::clock_delay_cells $master]
    set smaller [lmap pair $smaller {expr {[lindex $pair 0] < $delay ? $pair : [continue]}}]
    set choice {}
    foreach pair $smaller {
        if {[lindex $pair 0] <= $delay - $excess} {
            set choice $pair
            break
        }
    }
    if {$choice ne ""} {
        $cell swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
        return swapped
    }
    set input [input_iterm $cell]
    set upstream [$input getNet]
    set downstream [output_net $cell]
    set entry_input [input_iterm $entry]
    $entry_input disconnect
    $entry_input connect $upstream
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $downstream
    return removed
}
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set added 0
    set shortened 0
    set spans [lmap net $roots {root_span $net}]
    set lates [lmap span $spans {lindex $span 1}]
    set earliest [tcl::mathfunc::min {*}$lates]
    set free {}
    foreach late $lates entry $tap_entries {
        if {[llength [dict get $delay_cells [$entry getName]]] == 0} {
            lappend free $late
        }
    }
    set target [tcl::mathfunc::max {*}[expr {[llength $free] ? $free : $lates}]]
    set aim [expr {$target - $clock_balance_lead}]
    foreach span $spans entry $tap_entries {
        lassign $span early late
        set key [$entry getName]
        set cells [dict get $delay_cells $key]
        set need [expr {$aim - $late}]
        set over [expr {$late - $target}]
        if {$over > $clock_balance_overshoot && [llength $cells]} {
            if {[take_back $entry [lindex $cells end] [expr {$late - $aim}]] eq "removed"} {
                set trunk_insts [lsearch -all -inline -exact -not $trunk_insts [lindex $cells end]]
                dict set delay_cells $key [lrange $cells 0 end-1]
            }
            incr shortened
            continue
        }
        # A root whose registers spread widely is also held back until its earliest is within the spread
        # aim of the target, if there is room for a cell.
        if {$need <= $clock_balance_margin && ($early >= $aim - $clock_balance_spread || \
                $need < $clock_balance_room)} {
            continue
        }
        set cell [lindex [delay_cell_for $need] 1]
        set name ${key}_delay_$round
        lassign [$entry getLocation] x y
        set input [input_iterm $entry]
        insert_buffer -buffer_cell $cell -load_pins [timing_pin $input] -buffer_name $name \
            -net_name ${name}_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        # insert_buffer appends a number to the name, so find the cell as the new driver of the tap input.
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set inserted [$iterm getInst]
            }
        }
        lappend trunk_insts $inserted
        dict lappend delay_cells $key $inserted
        incr added
    }
    puts [format "Clock: balance round %d, roots end %.3f to %.3f ns, target %.3f ns, aim %.3f ns, %d delayed, %d taken back" \
        $round $earliest [tcl::mathfunc::max {*}$lates] $target $aim $added $shortened]
    if {$added == 0 && $shortened == 0} {
        break
    }
    estimate_parasitics -placement
}

# Walk up from a gate's clock pin, through the leaf buffers that the tree builder added, to its tap.
proc tap_of {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || [string match clock_tap_* [$driver getName]]} {
            return [$net getName]
        }
        set net [[input_iterm $driver] getNet]
    }
}
# The gates on a gate tap drive from one register to about forty, so the registers behind them spread by up
# to 0.6 ns. Hold each early gate back at its clock input until its latest register comes within the gate
# margin of the latest behind its tap: on-chip variation counts every part of the tree that two registers
# do not share, so the skew at ss has to be small without it.
set gate_iterms [concat $gate_sinks $macro_gate_sinks]
set gate_taps [lmap iterm $gate_iterms {tap_of $iterm}]
for {set round 1} {$round <= $clock_gate_balance_rounds} {incr round} {
    set latest_behind [lmap iterm $gate_iterms {root_latest [output_net [$iterm getInst]]}]
    set tap_latest [dict create]
    foreach tap $gate_taps late $latest_behind {
        dict set tap_latest $tap [expr {max($late, [dict exists $tap_latest $tap] ? [dict get $tap_latest $tap] : 0.0)}]
    }
    set added 0
    set widest 0.0
    foreach iterm $gate_iterms tap $gate_taps late $latest_behind {
        set need [expr {[dict get $tap_latest $tap] - $clock_gate_lead - $late}]
        set widest [expr {max($widest, $need + $clock_gate_lead)}]
        if {$need <= $clock_gate_margin} {
            continue
        }
        set gate [$iterm getInst]
        set name [string map [list "\\" "" . _ \[ _ \] _] [$gate getName]]_hold_$round
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell [lindex [delay_cell_for $need] 1] -load_pins [timing_pin $iterm] \
            -buffer_name $name -net_name ${name}_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                lappend trunk_insts [$driver getInst]
            }
        }
        incr added
    }
    puts [format "Clock: gate balance round %d, gates up to %.3f ns before their tap's latest, %d delayed" \
        $round $widest $added]
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}

# The lane and readout trees come from the tree builder, whose leaves spread by up to 0.4 ns. In each tree,
# hold back every leaf driver whose registers end early, at its input, until its latest register is within
# the leaf margin of the tree's latest.
proc cell_driving {iterm} {
    foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}
foreach port $local_ports {
    lassign [clock_root $port] mux root
    set half ""
    foreach clock [all_clocks] {
        if {[get_full_name [lindex [get_property $clock sources] 0]] eq $port} {
            set half [expr {[get_property $clock period] / 2.0}]
        }
    }
    for {set round 1} {$round <= $clock_leaf_balance_rounds} {incr round} {
        set leaf_latest [dict create]
        foreach iterm [clock_sinks $root] {
            set driver [cell_driving $iterm]
            if {$driver eq "" || $driver eq $mux} {
                continue
            }
            set late [sink_latency $iterm $half slow]
            set key [$driver getName]
            if {![dict exists $leaf_latest $key] || [dict get $leaf_latest $key] < $late} {
                dict set leaf_latest $key $late
            }
        }
        set target [tcl::mathfunc::max {*}[dict values $leaf_latest]]
        set added 0
        dict for {key late} $leaf_latest {
            set need [expr {$target - $clock_leaf_lead - $late}]
            if {$need <= $clock_leaf_margin} {
                continue
            }
            set driver [$block findInst $key]
            set input [input_iterm $driver]
            set name [string map [list "\\" "" . _ \[ _ \] _] $key]_hold_$round
            lassign [$driver getLocation] x y
            insert_buffer -buffer_cell [lindex [delay_cell_for $need] 1] -load_pins [timing_pin $input] \
                -buffer_name $name -net_name ${name}_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
            lappend trunk_insts [cell_driving $input]
            incr added
        }
        puts [format "Clock: leaf balance of %s round %d, latest %.3f ns, %d delayed" $port $round $target $added]
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
    }
}

set latest [tcl::mathfunc::max {*}[lmap net $roots {root_latest $net}]]
puts [format "Clock: core insertion %.3f ns by the estimate, aim %.2f ns" $latest $clock_tree_aim]
if {$latest > $clock_tree_aim} {
    puts [format "Clock: WARNING the tree ends %.3f ns past its aim" [expr {$latest - $clock_tree_aim}]]
}

# In shift, delay the scan clock ahead of each domain whose registers are early, one cell a round, until
# every domain's mean arrival comes within a margin of the latest, so that the ports' registers of all
# domains meet the shift clock within their bar.
set_mode shift
set scan_half [expr {[get_property [get_clocks scan_clk] period] / 2.0}]
set_mode func
proc domain_mean {mux_iterm} {
    set sinks [clock_sinks [output_net [$mux_iterm getInst]]]
    set total 0.0
    foreach iterm $sinks {
        set total [expr {$total + [sink_latency $iterm $::scan_half shift_slow]}]
    }
    return [expr {$total / [llength $sinks]}]
}
estimate_parasitics -placement
for {set round 1} {$round <= $scan_balance_rounds} {incr round} {
    set means [lmap iterm $scan_muxes {domain_mean $iterm}]
    set target [tcl::mathfunc::max {*}$means]
    set earliest [tcl::mathfunc::min {*}$means]
    set delayed 0
    foreach iterm $scan_muxes mean $means {
        set gap [expr {$target - $mean}]
        if {$gap <= $scan_balance_margin} {
            continue
        }
        set cell [lindex $scan_delay_cells end 1]
        foreach {cell_gap name} [concat {*}$scan_delay_cells] {
            if {$gap >= $cell_gap} {
                set cell $name
                break
            }
        }
        set mux [$iterm getInst]
        set name [string map [list "\\" "" . _ \[ _ \] _] [$mux getName]]
        insert_buffer -buffer_cell $cell -load_pins [timing_pin $iterm] -buffer_name ${name}_scan_delay_$round \
            -net_name ${name}_scan_delay_$round
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                lappend trunk_insts [$driver getInst]
            }
        }
        incr delayed
    }
    puts [format "Clock: scan balance round %d, domain means %.3f to %.3f ns, %d delayed" $round $earliest $target \
        $delayed]
    if {$delayed == 0} {
        break
    }
    estimate_parasitics -placement
}
foreach iterm $scan_muxes mean [lmap iterm $scan_muxes {domain_mean $iterm}] {
    puts [format "Clock: shift %-34s mean arrival %.3f ns" [[$iterm getInst] getName] $mean]
}

set_dont_touch [lmap inst $trunk_insts {$inst getName}]

# Port budgets follow the tree, so read the constraints again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_latency

# Repair setup at the slow corner and hold at the fast one. The router's own repair, where the tools give
# one, takes the place of the setup call.
if {[info exists ::env(CTS_REPAIR_HOOK)] && $::env(CTS_REPAIR_HOOK) ne ""} {
    source $::env(CTS_REPAIR_HOOK)
} else {
    repair_timing -setup -setup_margin $tree_setup_margin
}
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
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
    > $::env(REPORTS)/cts_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 3 -fields {fanout cap slew} \
    > $::env(REPORTS)/cts_hold_paths.rpt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
