# Timing and antenna repair on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
set block [ord::get_db_block]

# Time on the extracted parasitics of the final layout. Nets that the repair makes are estimated from the
# slow corner's extraction rules.
set_extraction_rules_file $::env(RCX_SLOW)
read_parasitics [file rootname $::env(DB_IN)]
puts [format "ECO: before, worst setup %.3f ns, worst hold %.3f ns" [worst_slack max] [worst_slack min]]

source [file join [file dirname [info script]] eco_procs.tcl]
remove_fill ECO

buffer_bare_ports
free_test_ports {func shift}

# The tool's own routed repair, where the tools give one, takes the place of the round below.
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
    if {[info exists ::env(ROUTE_THREADS)]} {
        set_thread_count $::env(ROUTE_THREADS)
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    free_test_mode
    source $::env(ECO_REPAIR_HOOK)
} else {
    # note every net's pins and every cell's place and size
    proc net_pins {net} {
        return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    }
    foreach net [$block getNets] {
        set pins_before([$net getName]) [net_pins $net]
    }
    foreach inst [$block getInsts] {
        set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }

    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    # Only new and resized cells move: lock the others around legalization.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName] && \
                [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Drop the wires of nets whose pins changed or whose cells moved, so that they are routed again.
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists cell_before($name)] || [lrange $cell_before($name) 0 1] ne \
                [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend moved $inst
        }
    }
    set touched [dict create]
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    set rewired 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts "ECO: [llength $moved] cells new, resized or moved, $rewired nets to route again"
    global_route -end_incremental

    route_rounds ECO
    set antennas [antenna_rounds ECO $::env(REPORTS)/antenna_eco.rpt]
    set violations [violation_count]
    puts "ECO: $violations router violations, $antennas antenna violations"
    if {$violations > 0 || $antennas > 0} {
        error "the repaired layout has $violations router and $antennas antenna violations"
    }
}

connect_gray_first_stages
mend_npc_cells
patch_metal_holes
set antennas [check_antennas -report_file $::env(REPORTS)/antenna_eco.rpt]
detailed_route -check_only -output_drc $::env(REPORTS)/eco_drc.rpt
set violations [violation_count]
puts "ECO: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    error "the repaired layout has $violations router and $antennas antenna violations"
}
set_thread_count $::env(THREADS)

read_modes

# fill again, next to the tie cells too
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $filler_cells
mend_npc_fillers
global_connect
density_fill -rules $::env(FILL_RULES)
check_placement -verbose

check_gray_first_stages

write_layout
write_parasitics
puts [format "ECO: after, worst setup %.3f ns, worst hold %.3f ns" [worst_slack max] [worst_slack min]]
