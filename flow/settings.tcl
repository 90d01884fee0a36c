# Layout settings

set flow_dir [file dirname [file normalize [info script]]]

# core
# The outline was fixed at RTL freeze from 45% utilization of the cells after scan at 5:1, which gives a
# die of 5,190.64 um x 1,047.20 um. It no longer follows the cell area.
set core_width 5179.60
set core_height 1036.32
set core_margin 5.52
set core_utilization 0.45
set core_aspect 5.0

# macro row
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_order {u_pipe0 u_pipe1 u_derand0 u_derand1 u_pipe2 u_pipe3}
set macro_west_count 3
set macro_channel 60.0
set macro_gap 60.0
set macro_end_margin 60.0
set macro_halo 2.0
# SRAM pins route cleanly with each top edge 0.8 um above a multiple of 6.9 um; other offsets overflowed.
set macro_top_grid 6.9
set macro_top_offset 0.8

# pins and routing
set lane_count 11
set signal_layer_min met1
set signal_layer_max met4
set pin_layer_horizontal met3
set pin_layer_vertical met2
set west_pin_clearance 200.0

# core reset synchronizer: share of the core width from the west edge, depth below the north edge
set core_reset_x_fraction 0.3
set core_reset_depth 300.0

# scan
set scan_chains 16
set scan_core_chains 4
set scan_flop_pattern sky130_fd_sc_hd__df*
# Reset synchronizers and reset-forwarding registers stay out of the chains.
set scan_exclude {*reset_sync* *reset_forward*}

# ports and test controls
set port_buffer_cell sky130_fd_sc_hd__buf_4
set control_ports {test_mode scan_en}
set control_buffer_cell sky130_fd_sc_hd__buf_8
set control_stretches 8
# Repair before routing keeps a share of each slew and load limit in hand for detours and coupling.
set place_slew_margin 10
set place_cap_margin 10
# Ahead of that repair, a driver whose output slew is over place_drive_slew ns is made larger, where a size
# of its own kind brings it under. The slow-corner extraction gives short nets about 18% more wire than
# the placement estimate, which raises a small driver's slew by about 14%, so 0.40 ns as placed comes to
# the repair's aim of 0.45 ns once routed. A size that adds at most place_drive_free pF to the cell's
# inputs (registers, buffers and cells with an output stage) is taken on any path. One that adds up to
# place_drive_growth pF is taken only with place_drive_slack ns of setup slack, so that the logic in
# front of the cell keeps its timing.
set place_drive_slew 0.40
set place_drive_free 0.0005
set place_drive_growth 0.002
set place_drive_slack 1.0

# checks
set utilization_tolerance 0.02
set aspect_tolerance 0.05
# repair and scan buffers on top of the floorplan figure
set utilization_growth 0.05

# clock tree
set clock_mux_cell sky130_fd_sc_hd__mux2_4
set clock_trunk_cell sky130_fd_sc_hd__clkinv_16
set clock_trunk_segment 1100.0
set clock_trunk_load 0.40
# met3 under met4 at the trunk's width and spacing, pF/um at the slow corner
set clock_trunk_wire_cap 0.242e-3
set clock_tap_sinks 200
set clock_tap_width 300.0
set clock_tap_height 500.0
set clock_tap_buffer_cell sky130_fd_sc_hd__clkbuf_8
set clock_tap_invert_cell sky130_fd_sc_hd__clkinv_2
# the first cell of a falling-edge branch, which drives a long wire
set clock_fall_buffer_cell sky130_fd_sc_hd__clkbuf_16
set clock_balance_margin 0.25
set clock_balance_overshoot 0.02
# Skew at ss grew by 0.23 ns from the tree's estimate to the routed layout in run R78 (0.687 to 0.917 ns),
# so the earliest register of a root is kept within this much of the target, where a cell fits. With 0.55
# and a margin of 0.3 ns, run R80 ended at 0.822 ns routed, with 0.4 and 0.25 ns run R81 at 0.800 ns, each
# time its earliest pin an SRAM clock on a gate tap whose leaves spread over 0.56 ns.
set clock_balance_spread 0.3
set clock_balance_room 0.1
# Held-back roots aim this far before the target: routing slowed the trunk more than the last branches, and
# in run R84 a held-back lane tap ended latest, 0.16 ns later than the estimate had it.
set clock_balance_lead 0.1
set clock_balance_rounds 10
# gates on one gate tap, held back to within this margin of the tap's latest register, aiming the lead before it
set clock_gate_margin 0.15
set clock_gate_lead 0.05
set clock_gate_balance_rounds 4
# leaves of the lane and readout trees, held back to within this margin of the tree's latest register
set clock_leaf_margin 0.12
set clock_leaf_lead 0.04
set clock_leaf_balance_rounds 3
# Routing and the ECO added 0.16 ns to the estimate's insertion in run R77.
set clock_tree_aim 3.75
# delay cells that hold a tap back, each for a need of at least so many ns
set clock_delay_cells {{0.9 sky130_fd_sc_hd__clkdlybuf4s50_1} {0.6 sky130_fd_sc_hd__clkdlybuf4s25_1}
    {0.45 sky130_fd_sc_hd__clkdlybuf4s18_1} {0.0 sky130_fd_sc_hd__clkbuf_2}}
set clock_fall_cell sky130_fd_sc_hd__clkinv_16
set clock_fall_sinks 48
set clock_fall_width 600.0
set clock_word_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_word_cell sky130_fd_sc_hd__clkbuf_16
set clock_word_group 18
# core clock gates, one copy for each group of registers, about one leaf cluster
set clock_core_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_core_gate_group 40
set clock_core_gate_width 150.0
# Taps of gate copies: in run R75 a clkbuf_8 tap left 0.52 ns of slew at ss at the first buffers of its
# leaf tree, where the copies of six gates lay along 300 um of the block and up to 500 um from the trunk.
set clock_gate_tap_buffer_cell sky130_fd_sc_hd__clkbuf_16
set clock_gate_tap_invert_cell sky130_fd_sc_hd__clkinv_8
set clock_trunk_rule clock_trunk
# Three times the width and spacing lowers the trunk's resistance and capacitance on paper, but the
# router took such wires round the power grid's via columns (run R34: 0.6 ns slower to the last tap).
set clock_trunk_spread 2
set clock_trunk_layers met3-met4
# scan clock spine, and the delay cells that balance it in shift, each for a gap of at least so many ns
# At 500 um a stage with three delay cells on it drove 1,611 um of wire, 0.515 ns of slew at ss (run R80).
set scan_spine_cell sky130_fd_sc_hd__clkbuf_16
set scan_spine_segment 400.0
set scan_spine_depth 150.0
set scan_balance_rounds 8
set scan_balance_margin 0.25
set scan_delay_cells {{1.2 sky130_fd_sc_hd__clkdlybuf4s50_1} {0.75 sky130_fd_sc_hd__clkdlybuf4s25_1}
    {0.0 sky130_fd_sc_hd__clkbuf_2}}
set clock_cluster_size 40
set clock_cluster_diameter 150

# repair after the tree, slow corner for setup and fast for hold
set setup_margin 0.0
# After the tree only ends that miss are repaired. Aiming beyond zero there, for the wires to come, took
# 12,769 buffers and 24,480 resized cells in run R69 to take a tree that met setup from +0.04 to +0.22 ns,
# and the timing repair's buffers drew 13.6 mW of the workload's power. Global routing repairs with better
# wire estimates.
set tree_setup_margin -0.01
set hold_margin 0.1

# clock budgets at the slow corner
set core_mux_budget 0.45
set core_trunk_budget 2.15
set core_tap_budget 0.45
set core_branch_budget 1.05
set core_leaf_budget 1.0
# A gate tap's trunk entry (from the clock pin), its cell and the leaves behind its gates, with no hold-back,
# within the insertion limit less 0.1 ns (specification, Clock tree)
set core_gated_branch_budget 3.9
set core_insertion_limit 4.0
set core_skew_limit 0.8
set local_insertion_limit 3.0
set local_skew_limit 0.5

# Gray pointers: register names and bits of each bus, and the name of a first synchronizer stage
set gray_skew_limit 1.0
set gray_delay_limit 6.0
set gray_sources {
    {^g_lane\[\d+\]\.u_lane\.write_gray\[\d+\]} 4
    {^u_readout\.write_gray\[\d+\]} 10
    {^u_readout\.read_gray\[\d+\]} 10
}
set gray_first_stage {\.u_sync\.stage\[0\]}
set gray_bus_count 13

# global route
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_ratio_margin 30
set antenna_diode_cell sky130_fd_sc_hd__diode_2
# The repair after routing keeps some slew in hand for the wires and diodes it adds.
set route_slew_margin 10
# Longest unbuffered wire after global routing. An 880 um wire from a buf_12 ended at 0.57 ns of slew in
# sign-off's reading of run R73, against the 0.5 ns limit.
set route_wire_length 500
set route_cap_margin 10
# the constraints' slew limit, and the rounds of the limit stage on the routed layout
set limit_slew 0.5
set limit_rounds 3

# detailed route
set route_slack_floor -0.1
set eco_route_rounds 3
# The functional ECO holds every untouched net of the start while it routes, but those with wire on the
# layers of the pins' ways in within this many um of a cell whose pins changed, which the router may move
# to reach the pins.
set patch_hold_reach 5
set patch_access_layers {li1 met1 met2}
# Blockages beside the trunk keep this far, in um, from the metal already on their layer.
set patch_trunk_spacing 0.35
# Kit layout rules that the technology LEF leaves out, kept by the ECO stage: npc spacing (npc.2), um, and
# the smallest hole in each metal (m1.7 to m4.7), um2.
set npc_space 0.27
set metal_hole_areas {met1 0.14 met2 0.14 met3 0.2 met4 0.2}

# finish
set filler_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

proc scan_twin {master_name} {
    regsub {__df} $master_name {__sdf} twin
    return $twin
}

proc scan_candidate {inst} {
    if {![string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
        return 0
    }
    foreach pattern $::scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    return 1
}

proc load_design {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(DB_IN)
    read_sdc $::env(SDC_FILE)
    set_wire_values
    set_thread_count $::env(THREADS)
}

# Load a layout for a report at one corner, timed on REPORT_SPEF where it is given
proc load_report_corner {} {
    foreach lib $::env(REPORT_LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(DB_IN)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_wire_values
    set_thread_count $::env(THREADS)
    if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
        read_spef $::env(REPORT_SPEF)
        return extracted
    }
    estimate_parasitics -placement
    return "placement estimate"
}

# Time both modes at both corners: setup at the slow corner and hold at the fast one, scan shift as well
# as functional operation, so that repair sees the shift paths too.
proc load_corners {} {
    set libs {}
    foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
        if {$lib ni $libs} {
            lappend libs $lib
            read_liberty $lib
        }
    }
    read_db $::env(DB_IN)
    read_modes
    define_scene slow -mode func -liberty $::env(LIB_FILES)
    define_scene fast -mode func -liberty $::env(FAST_LIB_FILES)
    define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    set_mode func
    set_wire_values
    set_thread_count $::env(THREADS)
}

proc read_modes {} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
}

# extracted parasitics of a layout, for each corner of both modes
proc read_parasitics {prefix} {
    foreach corner {slow fast} {
        read_spef -corner $corner ${prefix}_$corner.spef
        read_spef -corner shift_$corner ${prefix}_$corner.spef
    }
}

# The kit's resistance of one cut of each via layer, in ohms, which the platform's figures for via3 and via4
# fall well short of
set kit_via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

proc set_kit_via_resistance {} {
    dict for {layer ohms} $::kit_via_resistance {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# The platform's wire values, then those fitted to a routed run's extraction (specification, Wire
# estimates), which replace its layers' and the signal estimate's.
proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source [file join $::flow_dir wire_rc.tcl]
    set_kit_via_resistance
}

# Put a buffer behind every data port that meets anything but a single buffer, which repair may have left.
proc buffer_bare_ports {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match *clk* [$bterm getName]]} {
            continue
        }
        # Antenna diodes load the net but are no logic: a port with its buffer and a diode is not bare.
        set loads [lmap iterm [$net getITerms] {
            expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [continue] : $iterm}
        }]
        set others [lmap iterm $loads {
            expr {[string match *__buf_* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
        }]
        if {[llength $loads] == 1 && [llength $others] == 0} {
            continue
        }
        set name [string map {[ _ ] _} [$bterm getName]]
        insert_buffer -buffer_cell $::port_buffer_cell -net [$net getName] -buffer_name ${name}_port -net_name ${name}_port
        puts "Ports: buffer added at [$bterm getName]"
    }
}

# Repair leaves nets under case analysis alone, yet sign-off holds them to the slew limit too. The scan
# enable and scan data nets are freed for the repairs and held again by reading the constraints once more.
set repair_free_ports {scan_en scan_in*}

proc free_test_ports {{modes {}}} {
    foreach mode [expr {$modes eq "" ? [list {}] : $modes}] {
        if {$mode ne ""} {
            set_mode $mode
        }
        foreach port [get_ports $::repair_free_ports] {
            catch {unset_case_analysis $port}
        }
    }
    if {$modes ne ""} {
        set_mode [lindex $modes 0]
    }
}

# test_mode is held constant in both modes, and the repairs cannot see the slew of a net that case analysis
# holds: repair left 0.73 ns on a reset bypass select in run R23, and sign-off counts it. The ECO stage frees
# the port and cuts, in each mode, the arcs that the constant disables at the cells it reaches, so that the
# timing stays as before and the nets get their slews. A cell of another kind stops the stage.
set test_mode_port test_mode
set test_mode_values {func 0 shift 1}

# the cells that the port's buffer tree reaches, each as instance, pin, master and the value there
proc test_mode_loads {} {
    set loads {}
    set front [list [list [[$::block findBTerm $::test_mode_port] getNet] 0]]
    while {[llength $front] > 0} {
        set next {}
        foreach item $front {
            lassign $item net inverted
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_\d+$} $master all kind]} {
                    lappend next [list [output_net $inst] [expr {$kind in {inv clkinv} ? !$inverted : $inverted}]]
                } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
                    lappend loads [list [$inst getName] [[$iterm getMTerm] getName] $master $inverted]
                }
            }
        }
        set front $next
    }
    return $loads
}

proc free_test_mode {} {
    set loads [test_mode_loads]
    dict for {mode value} $::test_mode_values {
        set_mode $mode
        unset_case_analysis [get_ports $::test_mode_port]
        foreach load $loads {
            lassign $load name pin master inverted
            set held [expr {$value ^ $inverted}]
            set cell [get_cells $name]
            if {[string match *__mux2_* $master] && $pin eq "S"} {
                set_disable_timing -from S -to X $cell
                set_disable_timing -from [expr {$held ? "A0" : "A1"}] -to X $cell
            } elseif {[regexp {__(or|and)2_\d+$} $master all kind] && $pin in {A B}} {
                if {($kind eq "or") == $held} {
                    set_case_analysis $held [get_pins $name/X]
                } else {
                    set_disable_timing -from $pin -to X $cell
                }
            } else {
                error "test_mode reaches $name/$pin of $master, which free_test_mode does not know"
            }
        }
    }
    set_mode [lindex [dict keys $::test_mode_values] 0]
    puts "ECO: $::test_mode_port freed for repair, [llength $loads] cells cut in its place"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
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

proc place_cell {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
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

# Split the rising-edge sinks along x into groups of at most clock_tap_sinks registers and clock_tap_width
# um, and a group taller than clock_tap_height um into its lower and upper half, so that each tap's leaf
# tree serves a small area.
proc split_by_x {iterms count width} {
    set by_x [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_xy $iterm] 0]}]]
    set groups {}
    set group {}
    foreach pair $by_x {
        lassign $pair iterm x
        if {[llength $group] > 0 && ([llength $group] >= $count || $x - $group_x0 > $width * $::dbu)} {
            lappend groups $group
            set group {}
        }
        if {[llength $group] == 0} {
            set group_x0 $x
        }
        lappend group $iterm
    }
    if {[llength $group] > 0} {
        lappend groups $group
    }
    return $groups
}
proc mean_xy {iterms} {
    set xs [lmap iterm $iterms {lindex [iterm_xy $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [iterm_xy $iterm] 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
# Give each group of a clock gate's loads a copy of the gate with the same clock, enable and test enable,
# the first group keeping the gate itself, place every copy at its group's centre, and return the copies
# with their centres.
proc split_clock_gate {inst master groups} {
    set block [ord::get_db_block]
    set gate_master [[ord::get_db] findMaster $master]
    $inst swapMaster $gate_master
    # Drop the escapes of the instance name too: a backslash left in a net name breaks the SPEF.
    set name [string map [list "\\" "" . _ \[ _ \] _] [$inst getName]]
    set copies {}
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $gate_master ${name}_split_$index]
            foreach pin {CLK GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set split_net [odb::dbNet_create $block ${name}_split_${index}_net]
            $split_net setSigType CLOCK
            [$gate findITerm GCLK] connect $split_net
            foreach member $group {
                $member disconnect
                $member connect $split_net
            }
        }
        lassign [mean_xy $group] centre_x centre_y
        place_cell $gate $centre_x $centre_y
        lappend copies [list $gate $name $index $centre_x $centre_y $group]
        incr index
    }
    return $copies
}

proc gate_loads {inst} {
    return [lmap load [[output_net $inst] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
}

# Walk a clock network through muxes, gates, buffers and inverters to the register and macro pins.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] || ($pin in {CLK CLK_N} && ![string match *dlclkp* $master])} {
            lappend sinks $iterm
        } elseif {![string match *__mux2_* $master] || $pin eq "A0"} {
            set below [output_net $inst]
            if {$below ne "NULL"} {
                lappend sinks {*}[clock_sinks $below]
            }
        }
    }
    return $sinks
}

proc timing_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

# Latency of the source edge that triggers a pin, from the rising edge or, behind an inversion, from the
# falling edge half a period later.
proc edge_latency {pin transition half_period} {
    set arrival [get_property $pin arrival_max_$transition]
    if {$arrival >= $half_period} {
        set arrival [expr {$arrival - $half_period}]
    }
    return $arrival
}

# Latency in one scene, where several modes are loaded and the pin's properties give the latest of all.
# The arrival from the falling source edge counts from half a period.
proc scene_latency {pin transition half_period scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) ([\^v])\) r (\S+) f (\S+)} $line all clock edge rise fall]} {
            set value [expr {$transition eq "rise" ? $rise : $fall}]
            if {$value ne "---:---"} {
                set late [lindex [split $value :] 1]
                return [expr {$edge eq "v" ? $late - $half_period : $late}]
            }
        }
    }
    error "no $transition arrival at [get_full_name $pin] in scene $scene"
}

proc sink_latency {iterm half_period {scene {}}} {
    set transition [expr {[[$iterm getMTerm] getName] eq "CLK_N" ? "fall" : "rise"}]
    if {$scene ne ""} {
        return [scene_latency [timing_pin $iterm] $transition $half_period $scene]
    }
    return [edge_latency [timing_pin $iterm] $transition $half_period]
}

# worst and total negative slack in ns, max for setup and min for hold
proc worst_slack {side} {
    return [expr {[sta::worst_slack_cmd $side] * 1e9}]
}

proc total_slack {side} {
    return [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
}
