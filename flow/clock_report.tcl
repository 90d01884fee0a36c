# Clock insertion delay and skew

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(REPORT_CORNER)
set parasitics [load_report_corner]

set block [ord::get_db_block]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# index of the largest or smallest value of a list
proc extreme {values compare} {
    set best 0
    for {set index 1} {$index < [llength $values]} {incr index} {
        if {[expr "[lindex $values $index] $compare [lindex $values $best]"]} {
            set best $index
        }
    }
    return $best
}

proc sink_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A trunk pin carries the rising source edge on one transition and the falling one half a period later.
# The rising edge clocks nearly every register, so its latency is the one reported.
proc trunk_latency {name} {
    set pin [get_pins $name]
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc clock_port {clock} {
    return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}

# latency of a sink's own edge under the early derates
proc early_latency {iterm half_period} {
    set transition [expr {[[$iterm getMTerm] getName] eq "CLK_N" ? "fall" : "rise"}]
    set arrival [get_property [timing_pin $iterm] arrival_min_$transition]
    if {$arrival >= $half_period} {
        set arrival [expr {$arrival - $half_period}]
    }
    return $arrival
}

# Walk from a sink up to the clock port and list the output pins that drive its path, nearest first.
proc clock_path {iterm} {
    set drivers {}
    set net [$iterm getNet]
    while {1} {
        set inst ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set inst [$pin getInst]
                lappend drivers [sink_name $pin]
            }
        }
        if {$inst eq ""} {
            return $drivers
        }
        set master [[$inst getMaster] getName]
        set net ""
        foreach pin [$inst getITerms] {
            set name [[$pin getMTerm] getName]
            if {[string match *dlclkp* $master]} {
                set wanted [expr {$name eq "CLK"}]
            } elseif {[string match *__mux2_* $master]} {
                set wanted [expr {$name eq "A0"}]
            } else {
                set wanted [$pin isInputSignal]
            }
            if {$wanted} {
                set net [$pin getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return $drivers
        }
    }
}

# The late and early arrivals of one source edge differ by the derates on the path up to the pin. Take the
# smaller of the two edges' spreads, so that the pessimism removed is never more than either edge carries.
proc common_pessimism {pin_name} {
    set pin [get_pins $pin_name]
    set spreads {}
    foreach transition {rise fall} {
        lappend spreads [expr {[get_property $pin arrival_max_$transition] - [get_property $pin arrival_min_$transition]}]
    }
    return [tcl::mathfunc::min {*}$spreads]
}

# last pin shared by two paths, counted from the port
proc common_pin {first second} {
    set shared ""
    foreach a [lreverse $first] b [lreverse $second] {
        if {$a ne $b} {
            break
        }
        set shared $a
    }
    return $shared
}

# indices of the count largest (or smallest) values
proc ranked {values order count} {
    set pairs {}
    for {set index 0} {$index < [llength $values]} {incr index} {
        lappend pairs [list $index [lindex $values $index]]
    }
    return [lmap pair [lrange [lsort -real $order -index 1 $pairs] 0 [expr {$count - 1}]] {lindex $pair 0}]
}

puts "Clock report: corner $corner, $parasitics, derates of the constraints"

# every clock of the functional mode
# Skew pairs the latest late arrival with the earliest early one, less the pessimism of the path that the
# two sinks share, over the 64 latest and 64 earliest sinks.
foreach clock [lsort -dictionary [lmap clk [all_clocks] {get_full_name $clk}]] {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set port [clock_port $clock]
    set sinks [clock_sinks [[$block findBTerm $port] getNet]]
    if {[llength $sinks] == 0} {
        fail "$clock ($corner): no sinks found from $port"
        continue
    }
    set latencies [lmap iterm $sinks {sink_latency $iterm $half}]
    set early_latencies [lmap iterm $sinks {early_latency $iterm $half}]
    set latest [tcl::mathfunc::max {*}$latencies]
    set earliest [tcl::mathfunc::min {*}$early_latencies]
    set late_sink [sink_name [lindex $sinks [extreme $latencies >]]]
    set skew -1e9
    set paths [dict create]
    set late_ranked [ranked $latencies -decreasing 64]
    set early_ranked [ranked $early_latencies -increasing 64]
    foreach index [lsort -unique -integer [concat $late_ranked $early_ranked]] {
        dict set paths $index [clock_path [lindex $sinks $index]]
    }
    foreach late $late_ranked {
        foreach early $early_ranked {
            if {$late == $early} {
                continue
            }
            set shared [common_pin [dict get $paths $late] [dict get $paths $early]]
            set removed [expr {$shared eq "" ? 0.0 : [common_pessimism $shared]}]
            set pair [expr {[lindex $latencies $late] - [lindex $early_latencies $early] - $removed}]
            if {$pair > $skew} {
                set skew $pair
                set skew_pair [list [sink_name [lindex $sinks $late]] [sink_name [lindex $sinks $early]] \
                    [expr {$shared eq "" ? "none" : $shared}] $removed]
            }
        }
    }
    if {$clock eq "core_clk"} {
        set insertion_limit $core_insertion_limit
        set skew_limit $core_skew_limit
    } else {
        set insertion_limit $local_insertion_limit
        set skew_limit $local_skew_limit
    }
    puts [format "Clock %-10s %-4s %5d sinks  insertion %6.3f ns (limit %.1f)  earliest %6.3f ns  skew %6.3f ns (limit %.1f)" \
        $clock $corner [llength $sinks] $latest $insertion_limit $earliest $skew $skew_limit]
    puts [format "Clock %s %s latest %s, skew pair %s late, %s early, shared to %s (%.3f ns removed)" \
        $clock $corner $late_sink {*}$skew_pair]
    if {$latest > $insertion_limit} {
        fail [format "%s (%s): insertion delay %.3f ns over %.1f ns" $clock $corner $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "%s (%s): skew %.3f ns over %.1f ns" $clock $corner $skew $skew_limit]
    }
}

# core trunk, segment by segment
# The segment budgets of the tree's derivation are nominal delays, so time the segments without the derates.
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
puts "Clock report: segments without derates"

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# Walk back from a tap through the delay cells that hold it back, to the pin on the trunk's net.
proc trunk_entry {inst} {
    while {1} {
        set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match *_delay_* [$driver getName]]} {
            return [input_pin $inst]
        }
        set inst $driver
    }
}

# Walk from a sink up its tree to the tap and tell whether a clock gate lies between them.
proc behind_gate {iterm tap} {
    set net [$iterm getNet]
    while {1} {
        set inst ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set inst [$pin getInst]
            }
        }
        if {$inst eq "" || $inst eq $tap} {
            return 0
        }
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            return 1
        }
        set net ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return 0
        }
    }
}

set core_half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set mux_in [trunk_latency u_core_clk_mux.u_mux/A0]
set mux_out [trunk_latency u_core_clk_mux.u_mux/X]
set taps {}
for {set tap 0} {[$block findInst clock_tap_$tap] ne "NULL"} {incr tap} {
    lappend taps $tap
}
if {[llength $taps] == 0} {
    fail "core_clk ($corner): no taps, the clock tree is not built"
} else {
    set trunk_latest 0.0
    set hold_latest 0.0
    set tap_latest 0.0
    set tap_earliest 1e9
    set leaf_latest 0.0
    set gated_leaf_latest 0.0
    set gated_stage_latest 0.0
    set gated_room 1e9
    set stage_latest 0.0
    set branch_latest 0.0
    set branches {}
    for {set branch 0} {[$block findInst clock_fall_$branch] ne "NULL"} {incr branch} {
        lappend branches fall $branch
    }
    foreach {kind tap} [concat [concat {*}[lmap tap $taps {list tap $tap}]] $branches] {
        if {$kind eq "tap"} {
            set inst [$block findInst clock_tap_$tap]
            set last $inst
        } else {
            set inst [$block findInst clock_fall_$tap]
            set last [$block findInst clock_fall_${tap}_repeat]
        }
        set entry [trunk_latency [trunk_entry $inst]]
        set held [expr {[trunk_latency [input_pin $inst]] - $entry}]
        set tap_latency [trunk_latency [output_pin $last]]
        set stage [expr {$tap_latency - $entry - $held}]
        set sinks [clock_sinks [output_net $last]]
        set latencies [lmap iterm $sinks {sink_latency $iterm $core_half}]
        set latest [tcl::mathfunc::max {*}$latencies]
        set earliest [tcl::mathfunc::min {*}$latencies]
        set leaf [expr {$latest - $tap_latency}]
        set trunk_latest [expr {max($trunk_latest, $entry)}]
        set hold_latest [expr {max($hold_latest, $held)}]
        set gated [behind_gate [lindex $sinks [extreme $latencies >]] $last]
        if {$kind eq "tap" && !$gated} {
            set stage_latest [expr {max($stage_latest, $stage)}]
        } elseif {$kind ne "tap"} {
            set branch_latest [expr {max($branch_latest, $stage)}]
        }
        set tap_latest [expr {max($tap_latest, $tap_latency)}]
        set tap_earliest [expr {min($tap_earliest, $tap_latency)}]
        # A gate tap's cell and the leaves behind its gates share what its trunk entry leaves of the aim.
        if {$gated} {
            set gated_leaf_latest [expr {max($gated_leaf_latest, $leaf)}]
            set gated_stage_latest [expr {max($gated_stage_latest, $stage)}]
            set gated_room [expr {min($gated_room, $core_gated_branch_budget - $entry - $stage - $leaf)}]
        } else {
            set leaf_latest [expr {max($leaf_latest, $leaf)}]
        }
        puts [format "Clock core_clk %-4s $kind %2d  %5d sinks  trunk %6.3f ns  held %6.3f ns  tap out %6.3f ns  leaves %6.3f to %6.3f ns  latest %6.3f ns  %s" \
            $corner $tap [llength $sinks] $entry $held $tap_latency [expr {$earliest - $tap_latency}] $leaf $latest \
            [sink_name [lindex $sinks [extreme $latencies >]]]]
    }
    set trunk [expr {$trunk_latest - $mux_out}]
    puts [format "Budget core_clk %-4s pin to mux %.3f ns, mux out %.3f ns (budget %.2f), trunk %.3f ns (budget %.2f), held back up to %.3f ns, tap cell up to %.3f ns (budget %.2f), falling-edge branch up to %.3f ns (budget %.2f), taps apart %.3f ns, leaves %.3f ns (budget %.2f), gate tap cell up to %.3f ns and leaves behind gates up to %.3f ns, %.3f ns left at the tightest gate tap (its entry, cell and gated leaves within %.2f ns)" \
        $corner $mux_in $mux_out $core_mux_budget $trunk $core_trunk_budget $hold_latest $stage_latest $core_tap_budget \
        $branch_latest $core_branch_budget [expr {$tap_latest - $tap_earliest}] $leaf_latest $core_leaf_budget \
        $gated_stage_latest $gated_leaf_latest $gated_room $core_gated_branch_budget]

    # The segment budgets hold at the slow corner.
    if {$corner eq "slow"} {
        foreach {segment value budget} [list "mux" $mux_out $core_mux_budget "trunk" $trunk $core_trunk_budget \
                "tap cell" $stage_latest $core_tap_budget "falling-edge branch" $branch_latest $core_branch_budget \
                leaves $leaf_latest $core_leaf_budget] {
            if {$value > $budget} {
                fail [format "core_clk (%s): %s %.3f ns over the budget of %.2f ns" $corner $segment $value $budget]
            }
        }
        if {$gated_room < 0.0} {
            fail [format "core_clk (%s): a gate tap's entry, cell and gated leaves take %.3f ns over %.2f ns" \
                $corner [expr {-$gated_room}] $core_gated_branch_budget]
        }
    }
}

if {[llength $failures] > 0} {
    error "[llength $failures] clock limits broken at the $corner corner"
}
puts "PASS clock limits at the $corner corner"
