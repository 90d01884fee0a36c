# Timing and antenna repair on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
set block [ord::get_db_block]

# time on the extracted parasitics of the final layout
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(DB_IN)]_$corner.spef
}
puts [format "ECO: before, worst setup %.3f ns, worst hold %.3f ns" [worst_slack max] [worst_slack min]]

# Take out fill and the filler and decap cells, which would block new cells and wires.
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
puts "ECO: $fillers filler and decap cells taken out"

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
repair_design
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

# route, with another antenna round for rerouted long nets
repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS)/antenna_eco.rpt]
if {$antennas > 0} {
    repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -bottom_routing_layer $signal_layer_min \
        -top_routing_layer $signal_layer_max -verbose 1
    set antennas [check_antennas -report_file $::env(REPORTS)/antenna_eco.rpt]
}
puts "ECO: $antennas antenna violations"

# fill again, next to the tie cells too
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $filler_cells
global_connect
density_fill -rules $::env(FILL_RULES)
check_placement -verbose

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog [file rootname $::env(DB_OUT)].v
write_verilog -include_pwr_gnd [file rootname $::env(DB_OUT)]_power.v
write_abstract_lef -bloat_occupied_layers [file rootname $::env(DB_OUT)].lef

foreach {corner rules} [list slow $::env(RCX_SLOW) fast $::env(RCX_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef [file rootname $::env(DB_OUT)]_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(DB_OUT)]_$corner.spef
}
puts [format "ECO: after, worst setup %.3f ns, worst hold %.3f ns" [worst_slack max] [worst_slack min]]
