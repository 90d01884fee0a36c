# Workload power of a stage

proc fail {message} {
    puts "Power estimate: FAILED, $message"
    exit 1
}

# check the inputs
set stage $::env(POWER_STAGE)
set report $::env(POWER_REPORT)
set table $::env(POWER_TABLE)
set work [file rootname $report]
foreach name {POWER_DB POWER_VCD SDC_FILE} {
    if {![file isfile $::env($name)]} {
        fail "$name $::env($name) is missing"
    }
}
foreach lib $::env(LIB_FILES) {
    if {![file isfile $lib]} {
        fail "Liberty $lib is missing"
    }
}
puts "Power estimate: stage $stage, $::env(POWER_DB)"

# load the stage
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
set clocks ideal
if {$::env(POWER_CLOCK_TREE)} {
    set ::clock_tree_built 1
    set clocks propagated
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

# Estimates follow the corner's extraction rules, so that a placed stage sees the routed wires' capacitance.
# Without them the placement estimate of release 1.3's layout came out 10 mW under its extraction.
if {$::env(POWER_RULES) ne ""} {
    set_extraction_rules_file $::env(POWER_RULES)
}

# read or estimate the parasitics
switch $::env(POWER_PARASITICS) {
    spef {
        if {![file isfile $::env(POWER_SPEF)]} {
            fail "SPEF $::env(POWER_SPEF) is missing"
        }
        read_spef $::env(POWER_SPEF)
        set parasitics "extracted, $::env(POWER_SPEF)"
    }
    global_routing {
        estimate_parasitics -global_routing
        set parasitics "global route estimate"
    }
    placement {
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    none {
        set parasitics "none, pin loads only"
    }
    default {
        fail "unknown parasitics '$::env(POWER_PARASITICS)'"
    }
}

# Glitches stay out unless asked for, because sign-off does not count them.
set profile_options {}
if {$::env(POWER_GLITCH)} {
    lappend profile_options -glitch
}

# simulate the netlist from the workload's ports
report_power_profile -input_vcd $::env(POWER_VCD) -scope $::env(POWER_SCOPE) {*}$profile_options > $work.profile
set stream [open $work.profile]
set profile [read $stream]
close $stream
puts -nonewline $profile
if {![regexp {Toggle coverage: (\d+) of (\d+) nets moved[^;]*; \d+ in under 1 cycle in 1000, with ([0-9.]+)%} $profile \
        -> moved nets quiet_share]} {
    fail "no toggle coverage in the simulation's report"
}
if {![regexp "Rises of each clock in a stream:\[^\n\]*\\m$::env(POWER_CLOCK) (\\d+)" $profile -> cycles]} {
    fail "no rises of $::env(POWER_CLOCK) in the simulation's report"
}

# A dump that misses the design's inputs leaves nearly all of its capacitance quiet.
set active_share [expr {1.0 - $quiet_share / 100.0}]
if {$cycles < 2 || $active_share < $::env(POWER_MIN_ACTIVE)} {
    fail [format "the workload moved %.1f%% of the capacitance at least once in 1000 cycles (%.0f%% needed), in %d cycles of %s" \
        [expr {100 * $active_share}] [expr {100 * $::env(POWER_MIN_ACTIVE)}] $cycles $::env(POWER_CLOCK)]
}

# sum the power by group
report_power -digits 6 > $work.groups
set stream [open $work.groups]
set groups [dict create]
foreach line [split [read $stream] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line \
            -> group internal switching leakage power]} {
        dict set groups $group [dict create internal $internal switching $switching leakage $leakage total $power]
    }
}
close $stream
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group total] || ![string is double [dict get $groups $group total]]} {
        fail "group $group is missing from the power report"
    }
}
set total [dict get $groups Total total]
if {!($total > 0)} {
    fail "total power $total W"
}

# count the SRAMs that sign-off adds a fixed power to
set block [ord::get_db_block]
set masters [dict create]
set added 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set masters [$inst getName] $master
    if {[dict exists $::env(POWER_MACRO_MW) $master]} {
        set added [expr {$added + [dict get $::env(POWER_MACRO_MW) $master] * 1e-3}]
        incr macro_count
    }
}

# write the power of each instance
report_power -instances [get_cells *] -digits 6 > $work.instances
set stream [open $work.instances]
set out [open $table.tmp w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
set sum 0.0
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(Internal|Power)\s+(Switching|Power)\s+} $line] || [regexp {^-+$} $line]} {
        continue
    }
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage power name]
        || ![string is double $internal] || ![string is double $power] || ![dict exists $masters $name]} {
        fail "unread line in the instance report: $line"
    }
    puts $out [join [list [string map {\\ {}} $name] [dict get $masters $name] $internal $switching $leakage $power] \t]
    incr rows
    set sum [expr {$sum + $power}]
}
close $stream
close $out
if {$rows != [dict size $masters] || abs($sum - $total) > 1e-3 * $total} {
    fail [format "the instance report holds %d of %d instances and %.4f of %.4f W" $rows [dict size $masters] $sum $total]
}
file rename -force $table.tmp $table
file delete $work.instances

# write the summary
proc milliwatts {watts} {
    return [format %.1f [expr {$watts * 1e3}]]
}
set out [open $report.tmp w]
puts $out "Power estimate of $stage: $::env(POWER_DB)"
puts $out "Parasitics $parasitics, clocks $clocks"
puts $out "Corner [join [lmap lib $::env(LIB_FILES) {file tail $lib}] {, }]"
puts $out [format "Workload %s (scope %s): %d cycles of %s, %d of %d nets moved, %.1f%% of the capacitance active%s" \
    $::env(POWER_VCD) $::env(POWER_SCOPE) $cycles $::env(POWER_CLOCK) $moved $nets [expr {100 * $active_share}] \
    [expr {$::env(POWER_GLITCH) ? ", glitches counted" : ", glitches not counted"}]]
puts $out [format "Macros: %d SRAMs, %.1f mW added to their Liberty power in the Macro total" $macro_count [expr {$added * 1e3}]]
puts $out ""
puts $out [format "%-16s %10s %10s %10s %10s" group internal switching leakage "total (mW)"]
foreach group {Sequential Combinational Clock Macro Pad} {
    set values [dict get $groups $group]
    set group_total [dict get $values total]
    if {$group eq "Macro"} {
        set group_total [expr {$group_total + $added}]
    }
    puts $out [format "%-16s %10.3f %10.3f %10.3f %10.3f" $group [expr {[dict get $values internal] * 1e3}] \
        [expr {[dict get $values switching] * 1e3}] [expr {[dict get $values leakage] * 1e3}] [expr {$group_total * 1e3}]]
}
puts $out ""
puts $out "Power estimate: total [milliwatts [expr {$total + $added}]] mW (macros [milliwatts [expr {[dict get $groups Macro total] + $added}]],\
clock [milliwatts [dict get $groups Clock total]], sequential [milliwatts [dict get $groups Sequential total]],\
combinational [milliwatts [dict get $groups Combinational total]])"
close $out
file rename -force $report.tmp $report
set stream [open $report]
puts -nonewline [read $stream]
close $stream
