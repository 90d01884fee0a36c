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

# Follow a clock port through buffers to the output of its clock mux.
proc clock_root {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match *__mux2_* [[$inst getMaster] getName]]} {
                return [list $inst [output_net $inst]]
            }
            if {[string match *buf* [[$inst getMaster] getName]]} {
                set next [output_net $inst]
            }
        }
        if {$next eq ""} {
            error "no clock mux behind $port"
        }
        set net $next
    }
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

proc place_cell {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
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

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# find the core clock's sinks, and those behind its inverter
lassign [clock_root core_clk] core_mux root_net
set sinks {}
set inverted_sinks {}
set old_inverters {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [is_clock_cell $inst]} {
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

# Put the mux beside the clock pin, sized to drive the spine's first inverter.
$core_mux swapMaster [$db findMaster $clock_mux_cell]
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
place_cell $core_mux [expr {$core_x0 + 2 * $dbu}] $pin_y

# The spine is a few long inverter stages, since the stage delay and not the wire sets its pace (see the
# specification's clock budget). Its length in stages keeps the taps in phase with the pin.
set centre_x [expr {$core_x0 + $core_width / 2.0}]
set segment [expr {$clock_trunk_segment * $dbu}]
set levels [expr {round(log($clock_tap_count) / log(2))}]
set branch_stages {}
for {set level 1} {$level <= $levels} {incr level} {
    lappend branch_stages [expr {max(1, int(ceil($core_width / double(1 << ($level + 1)) / $segment)))}]
}
set spine_length [expr {$centre_x - $core_x0 + abs($pin_y - $trunk_y)}]
set spine_stages [expr {max(1, int(ceil($spine_length / $segment)))}]
# The spine's inverters, the centre and each branch stage invert, and the taps must come out in phase.
set first_inverts [string match *inv* $clock_spine_cell]
if {($spine_stages - 1 + $first_inverts + 1 + [tcl::mathop::+ {*}$branch_stages]) % 2} {
    incr spine_stages
}

# spine from the mux to the centre
set trunk_insts [list $core_mux]
set trunk_nets [list $root_net [[$core_mux findITerm A0] getNet]]
set net $root_net
for {set index 0} {$index < $spine_stages} {incr index} {
    set x [expr {$core_x0 + 8 * $dbu + $index * ($centre_x - $core_x0) / $spine_stages}]
    set y [expr {$index == 0 ? $pin_y : $trunk_y}]
    set cell [expr {$index == 0 ? $clock_spine_cell : $clock_trunk_cell}]
    set inst [add_cell $cell clock_spine_$index $x $y $net]
    set net [output_net $inst]
    lappend trunk_insts $inst
    lappend trunk_nets $net
}

# Each level of the balanced tree halves the span, with repeaters on the longer branches. The centre
# has a driver for each half, since one would see both long branches.
set level_nets {}
for {set half 0} {$half < 2} {incr half} {
    set inst [add_cell $clock_trunk_cell clock_tree_0_$half $centre_x $trunk_y $net]
    lappend trunk_insts $inst
    lappend level_nets [output_net $inst]
}
set level_x [list $centre_x $centre_x]
for {set level 1} {$level <= $levels} {incr level} {
    set count [expr {1 << $level}]
    set stages [lindex $branch_stages [expr {$level - 1}]]
    set next_nets {}
    set next_x {}
    for {set index 0} {$index < $count} {incr index} {
        set parent [expr {$level == 1 ? $index : $index / 2}]
        lappend trunk_nets [lindex $level_nets $parent]
        set from_x [lindex $level_x $parent]
        set to_x [expr {$core_x0 + $core_width * (2 * $index + 1) / (2.0 * $count)}]
        set net [lindex $level_nets $parent]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set x [expr {$from_x + ($to_x - $from_x) * $stage / $stages}]
            if {$stage < $stages} {
                set name clock_tree_${level}_${index}_$stage
            } elseif {$level == $levels} {
                set name clock_tap_$index
            } else {
                set name clock_tree_${level}_$index
            }
            set inst [add_cell $clock_trunk_cell $name $x $trunk_y $net]
            lappend trunk_insts $inst
            set net [output_net $inst]
            if {$stage < $stages} {
                lappend trunk_nets $net
            }
        }
        lappend next_nets $net
        lappend next_x $to_x
    }
    set level_nets $next_nets
    set level_x $next_x
}
set trunk_nets [lsort -unique $trunk_nets]
set tap_nets $level_nets
set tap_width [expr {$core_width / double($clock_tap_count)}]

proc tap_of {iterm} {
    set x [lindex [iterm_xy $iterm] 0]
    set tap [expr {int(floor(($x - $::core_x0) / $::tap_width))}]
    return [expr {min(max($tap, 0), $::clock_tap_count - 1)}]
}

# move each sink to the tap of its eighth
foreach iterm $sinks {
    set tap [tap_of $iterm]
    $iterm disconnect
    $iterm connect [lindex $tap_nets $tap]
    dict incr tap_load $tap
}

# The taps invert, so the falling-edge flops of each eighth hang on a branch of their own, fed from the
# tap's input. That replaces the one inverter that spanned the whole length. These flops and the SRAM clock
# pins lie along the macro row, 300 um to 700 um from the tap: one buffer at the tap drove that wire with
# 0.51 ns of slew at ss in runs R16 and R18 (its route went round an SRAM). The branch is a pair of
# inverters instead, one at the tap and one halfway to the flops' centre, above the macro row where that
# point falls on an SRAM, so that each drives half the wire. Two inverters take less time than the buffer.
set inverted_nets {}
set inverted_by_tap [dict create]
foreach iterm $inverted_sinks {
    dict lappend inverted_by_tap [tap_of $iterm] $iterm
}
foreach old $old_inverters {
    set old_net [output_net $old]
    odb::dbInst_destroy $old
    if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
proc clear_of_macros {x y} {
    set halo [expr {round($::macro_halo * 2 * $::dbu)}]
    foreach box $::macro_boxes {
        if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo &&
            $y <= [$box yMax] + $halo} {
            set y [expr {[$box yMax] + $halo}]
        }
    }
    return $y
}
dict for {tap members} $inverted_by_tap {
    set tap_inst [$block findInst clock_tap_$tap]
    set tap_input [[$tap_inst findITerm A] getNet]
    lassign [$tap_inst getLocation] tap_x tap_y
    set inst [add_cell $clock_fall_cell clock_tap_fall_$tap $tap_x $tap_y $tap_input]
    lappend trunk_insts $inst
    set xs [lmap member $members {lindex [iterm_xy $member] 0}]
    set ys [lmap member $members {lindex [iterm_xy $member] 1}]
    set half_x [expr {($tap_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0}]
    set half_y [expr {($tap_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0}]
    set half_y [clear_of_macros $half_x $half_y]
    set repeat [add_cell $clock_fall_cell clock_tap_fall_${tap}_repeat $half_x $half_y [output_net $inst]]
    lappend trunk_insts $repeat
    set net [output_net $repeat]
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
    }
    lappend inverted_nets $net
    puts [format "Clock: tap %d drives %d falling-edge sinks through an inverter pair, the second at x %.1f um, y %.1f um" \
        $tap [llength $members] [expr {$half_x / $dbu}] [expr {$half_y / $dbu}]]
}
dict for {tap count} $tap_load {
    puts [format "Clock: tap %d at x %.1f um drives %d sinks" $tap \
        [expr {($core_x0 + ($tap + 0.5) * $tap_width) / $dbu}] $count]
}
global_connect

# trunk wires at double width and spacing
create_ndr -name $clock_trunk_rule -width *2 -spacing *2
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
puts [format "Clock: trunk of %d cells and %d nets, centre at x %.1f um, y %.1f um" [llength $trunk_insts] \
    [llength $trunk_nets] [expr {$centre_x / $dbu}] [expr {double($trunk_y) / $dbu}]]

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
        $inst swapMaster [$db findMaster $clock_word_gate_cell]
        set gate_net [output_net $inst]
        set loads [lmap load [$gate_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        set loads [lsort -integer -index 1 [lmap load $loads {list $load [lindex [iterm_xy $load] 0]}]]
        set groups [expr {int(ceil([llength $loads] / double($clock_word_group)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        # Drop the escapes of the instance name too: a backslash left in a net name breaks the SPEF.
        set name [string map [list "\\" "" . _ \[ _ \] _] [$inst getName]]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lmap member [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
                lindex $member 0
            }]
            set xs [lmap member $members {lindex [iterm_xy $member] 0}]
            set ys [lmap member $members {lindex [iterm_xy $member] 1}]
            set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
            set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
            if {$group == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block [$db findMaster $clock_word_gate_cell] ${name}_split_$group]
                foreach pin {CLK GATE SCE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set split_net [odb::dbNet_create $block ${name}_split_${group}_net]
                $split_net setSigType CLOCK
                [$gate findITerm GCLK] connect $split_net
                foreach member $members {
                    $member disconnect
                    $member connect $split_net
                }
                incr word_gates
            }
            place_cell $gate $centre_x $centre_y
            set pins [lmap member $members {timing_pin $member}]
            insert_buffer -buffer_cell $clock_word_cell -load_pins $pins \
                -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] \
                -buffer_name ${name}_word_$group -net_name ${name}_word_${group}_net
            incr word_buffers
        }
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

# The leaf trees of crowded eighths are deeper, so delay the lighter ones at their roots, one buffer a
# round, until their latest registers come within a margin of the deepest root's.
set core_half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set roots [concat $tap_nets $inverted_nets]
proc root_latest {net} {
    return [tcl::mathfunc::max {*}[lmap iterm [clock_sinks $net] {sink_latency $iterm $::core_half slow}]]
}
estimate_parasitics -placement
set target 0.0
foreach net $roots {
    set late [root_latest $net]
    set target [expr {max($target, $late)}]
    puts [format "Clock: %-22s %5d sinks, latest %.3f ns" [$net getName] [llength [clock_sinks $net]] $late]
}
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set padded 0
    set earliest $target
    foreach net $roots {
        set late [root_latest $net]
        set earliest [expr {min($earliest, $late)}]
        if {$late < $target - $clock_balance_margin} {
            set name [$net getName]
            insert_buffer -buffer_cell $clock_delay_cell -net $name -buffer_name ${name}_delay_$round \
                -net_name ${name}_delay_$round
            incr padded
        }
    }
    puts [format "Clock: balance round %d, roots end %.3f to %.3f ns, %d delayed" $round $earliest $target $padded]
    if {$padded == 0} {
        break
    }
    estimate_parasitics -placement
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

# repair setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $setup_margin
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
