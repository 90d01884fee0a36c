# Limit repair of the routed layout

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
set block [ord::get_db_block]
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}

set_extraction_rules_file $::env(RCX_SLOW)
read_parasitics [file rootname $::env(DB_IN)]
source [file join [file dirname [info script]] eco_procs.tcl]
free_test_ports {func shift}
free_test_mode
set setup_before [worst_slack max]
set hold_before [worst_slack min]
puts [format "Limits: before, worst setup %.3f ns, worst hold %.3f ns" $setup_before $hold_before]

# Find the pins over the slew limit less the margin, or over their load or fanout limits, in every scene,
# and their nets. The constraints' own limit comes back with read_modes, and test_mode is freed again so
# that its nets are seen.
proc limit_nets {} {
    set aim [expr {$::limit_slew * (1.0 - $::route_slew_margin / 100.0)}]
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $aim [current_design]
    }
    set_mode func
    set pins {}
    foreach scene {slow fast shift_slow shift_fast} {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene -digits 4
        foreach line [split [sta::redirect_string_end] "\n"] {
            if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $line -> pin]} {
                lappend pins $pin
            }
        }
    }
    read_modes
    free_test_ports {func shift}
    free_test_mode
    set nets {}
    foreach pin [lsort -unique $pins] {
        if {[string match */u_macro/* $pin]} {
            continue
        }
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            set object [get_ports -quiet $pin]
        }
        if {$object eq ""} {
            error "limit check names $pin, which is no pin or port"
        }
        lappend nets [get_full_name [get_nets -of_objects $object]]
    }
    return [lsort -unique $nets]
}

proc net_report {label names} {
    foreach name $names {
        set net [$::block findNet $name]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [iterm_xy $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}]
        puts [format "Limits: %s %-40s %3d pins, box %7.1f um, routed %7.1f um" $label $name \
            [llength [$net getITerms]] $box $length]
    }
}

# Clock nets routed more than twice the half-perimeter of their pins and 50 um. A net of a built tree needs
# no more, and global routing can send one round the crowded lane tiles, where no limit above names it: in
# run R100 a leaf of rx_clk_9 went 581 um for 123 um and reached 153 ps of slew at tt at sign-off, over the
# 150 ps bound on clock pins. Routed again from scratch it took 168 um.
proc detour_clock_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [iterm_xy $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} {
            continue
        }
        set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
        if {[$wire getLength] / double($::dbu) > 2.0 * $half_perimeter + 50.0} {
            lappend names [$net getName]
        }
    }
    return $names
}

set dbu [$block getDbUnitsPerMicron]
remove_fill Limits

# Route the nets over a limit again from scratch first: the ECO's rounds leave some of them going round
# their old detours (run R77: 947 um of wire for 255 um between the pins, 0.547 ns at sign-off). Nets that
# still miss get a design repair of their own, with only the new and resized cells legalized.
for {set round 1} {$round <= $limit_rounds} {incr round} {
    set names [limit_nets]
    puts "Limits: round $round, [llength $names] nets over a limit"
    if {[llength $names] == 0} {
        break
    }
    net_report before $names
    if {$round == 1} {
        route_nets_again [lmap name $names {$block findNet $name}]
    } else {
        set snapshot [layout_snapshot]
        global_route -start_incremental
        repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
        legalize_changed $snapshot
        set changed [destroy_changed_wires $snapshot Limits]
        global_route -end_incremental
        if {$changed == 0} {
            puts "Limits: the repair changed nothing"
            break
        }
        route_rounds Limits
    }
    set antennas [antenna_rounds Limits $::env(REPORTS)/antenna_limits.rpt]
    if {[violation_count] > 0 || $antennas > 0} {
        error "limit round $round left [violation_count] router and $antennas antenna violations"
    }
    write_parasitics
    net_report after $names
}
# Clock nets on a detour are routed again after the rounds, so that the rounds' work on the signal nets
# stands as it is. Taken into the first round instead (run R102), they changed that round's routes, and
# five pins of lane 0 ended over the slew limit at sign-off.
set detours [detour_clock_nets]
puts "Limits: [llength $detours] clock nets on a detour, routed again"
if {[llength $detours] > 0} {
    net_report before $detours
    route_nets_again [lmap name $detours {$block findNet $name}]
    set antennas [antenna_rounds Limits $::env(REPORTS)/antenna_limits.rpt]
    if {[violation_count] > 0 || $antennas > 0} {
        error "clock nets routed again left [violation_count] router and $antennas antenna violations"
    }
    write_parasitics
    net_report after $detours
}

set left [limit_nets]
puts "Limits: [llength $left] nets over a limit after the rounds"

# Keep the rounds unless they broke timing that held before them; else the layout stays as it came.
set setup_after [worst_slack max]
set hold_after [worst_slack min]
puts [format "Limits: after the rounds, worst setup %.3f ns, worst hold %.3f ns" $setup_after $hold_after]
if {($setup_after < 0.0 && $setup_after < $setup_before) || ($hold_after < 0.0 && $hold_after < $hold_before)} {
    puts "Limits: rounds undone, they broke timing"
    set from [file rootname $::env(DB_IN)]
    set to [file rootname $::env(DB_OUT)]
    foreach suffix {.odb .def .v _power.v .lef _slow.spef _fast.spef} {
        file copy -force $from$suffix $to$suffix
    }
    exit 0
}

finish_routed Limits
puts [format "Limits: after, worst setup %.3f ns, worst hold %.3f ns" [worst_slack max] [worst_slack min]]
