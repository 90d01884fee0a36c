# Functional ECO on the routed layout of release 1.2

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_procs.tcl]
set drc_report $::env(REPORTS)/patch_drc.rpt

# time the start on its own extracted parasitics
set_extraction_rules_file $::env(RCX_SLOW)
read_parasitics [file rootname $::env(DB_IN)]
puts [format "Patch: before, worst setup %.3f ns, worst hold %.3f ns" [worst_slack max] [worst_slack min]]

# note every net's pins and every cell's place
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

# take out fill and the filler and decap cells, which would block new cells and wires
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "Patch: $fillers filler and decap cells taken out"

# Every cell of the start stays where it is: lock them for the whole stage, so that legalization and the
# npc mend move new cells only.
set locked {}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# apply the patch and legalize the new cells beside the places it gives them
source $::env(PATCH_TCL)
global_connect
set wanted {}
foreach inst $placed {
    lappend wanted [$inst getName] [$inst getLocation]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set largest 0
set total 0
foreach {name location} $wanted {
    set now [[$block findInst $name] getLocation]
    set step [expr {(abs([lindex $now 0] - [lindex $location 0]) + abs([lindex $now 1] - [lindex $location 1])) \
        / double([$block getDbUnitsPerMicron])}]
    set total [expr {$total + $step}]
    if {$step > $largest} {
        set largest $step
    }
}
puts [format "Patch: new cells legalized, %.1f um from their places at most, %.1f um on average" $largest \
    [expr {$total / max(1, [llength $placed])}]]

# the nets that the patch made or whose pins it changed, clocks aside
set patch_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        lappend patch_nets $net
    }
}
source $::env(PATCH_LAYER_HOOK)

# route the nets whose pins changed, and the new ones
global_route -start_incremental
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([info exists pins_before($name)] && $pins_before($name) eq [net_pins $net])} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "Patch: $touched nets to route"
global_route -end_incremental
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
route_eco
for {set round 1} {$round <= $eco_route_rounds && [violation_count] > 0} {incr round} {
    set names [violation_nets]
    puts "Patch: round $round, [violation_count] router violations on [llength $names] nets, routed again"
    global_route -start_incremental
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    route_eco
}

# Repair the patch's nets with every cell of the start held, none resized or taken out, and every net of the
# start whose pins the patch left alone held too.
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "Patch: [llength $held_nets] nets of the start held for the repair"
free_test_ports {func shift}
free_test_mode
source $::env(PATCH_REPAIR_HOOK)
read_modes
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
    }
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Rerouted long nets can break the antenna rules again.
set antennas [check_antennas -report_file $::env(REPORTS)/antenna_patch.rpt]
for {set round 1} {$round <= $eco_route_rounds && $antennas > 0} {incr round} {
    puts "Patch: antenna round $round, $antennas violations"
    repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
    route_eco
    set antennas [check_antennas -report_file $::env(REPORTS)/antenna_patch.rpt]
}

mend_npc_cells
patch_metal_holes
set antennas [check_antennas -report_file $::env(REPORTS)/antenna_patch.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [violation_count]
puts "Patch: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    error "the patched layout has $violations router and $antennas antenna violations"
}
set_thread_count $::env(THREADS)

# no cell of the start has moved
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && $cell_before($name) ne [$inst getLocation]} {
        puts "Patch: $name moved"
        incr moved
    }
}
if {$moved > 0} {
    error "$moved cells of the start moved"
}

# fill again, next to the tie cells too
filler_placement $filler_cells
mend_npc_fillers
global_connect
density_fill -rules $::env(FILL_RULES)
check_placement -verbose
check_gray_first_stages

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog [file rootname $::env(DB_OUT)].v
write_verilog -include_pwr_gnd [file rootname $::env(DB_OUT)]_power.v
write_abstract_lef -bloat_occupied_layers [file rootname $::env(DB_OUT)].lef

foreach {corner rules} [list slow $::env(RCX_SLOW) fast $::env(RCX_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef [file rootname $::env(DB_OUT)]_$corner.spef
}
read_parasitics [file rootname $::env(DB_OUT)]
puts [format "Patch: after, worst setup %.3f ns, worst hold %.3f ns" [worst_slack max] [worst_slack min]]
