# Procedures of the ECO stages

# detailed routing of the nets whose wires were taken off, and the router's violations
set drc_report $::env(REPORTS)/eco_drc.rpt
proc route_eco {} {
    detailed_route -output_drc $::drc_report -bottom_routing_layer $::signal_layer_min \
        -top_routing_layer $::signal_layer_max -verbose 1
}

# nets named in the router's violations, the power nets aside
proc violation_nets {} {
    set names {}
    if {![file exists $::drc_report]} {
        return $names
    }
    set file [open $::drc_report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$::block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend names $name
                }
            }
        }
    }
    close $file
    return [lsort -unique $names]
}

proc violation_count {} {
    if {![file exists $::drc_report]} {
        return 0
    }
    set file [open $::drc_report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Two of the kit's layout rules that neither the placer nor the router knows are kept by the procedures
# below (scripts/layout_mend.py finds the places). npc.2: cells that abut can leave their npc shapes closer
# than 0.27 um; one cell of each such pair is moved to a place with a free site on each side, and its nets
# are routed again. m1.7 to m4.7: a net whose metal closes a loop round a hole under the rule's area gets
# the hole filled with metal of the same net. Run R23's layout had one of each.
proc mend_file {name} {
    return [file join $::env(REPORTS) $name]
}

proc write_cell_list {path} {
    set file [open $path w]
    puts $file "dbu [$::block getDbUnitsPerMicron]"
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match BLOCK* [$master getType]] || ![$inst isPlaced]} {
            continue
        }
        set location [$inst getLocation]
        puts $file "[$inst getName] [$master getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]"
    }
    close $file
}

# pairs of cells, by instance, whose npc shapes stand too close
proc npc_pairs {} {
    write_cell_list [mend_file npc_cells.txt]
    puts [exec python3 $::env(LAYOUT_MEND) npc --gds $::env(CELL_GDS) --cells [mend_file npc_cells.txt] \
        --npc-space $::npc_space --out [mend_file npc_pairs.txt]]
    set pairs {}
    set file [open [mend_file npc_pairs.txt]]
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+) cells$} $line all first second]} {
            close $file
            error "an npc spacing marker that is not between two cells: $line"
        }
        lappend pairs [list $first $second]
    }
    close $file
    return $pairs
}

# Take out fill and the filler and decap cells, which would block new cells and wires.
proc remove_fill {label} {
    foreach fill [$::block getFills] {
        odb::dbFill_destroy $fill
    }
    set fillers 0
    foreach inst [$::block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr fillers
        }
    }
    puts "$label: $fillers filler and decap cells taken out"
}

# Route the nets that have lost their wires, then take the wires off the nets in the router's violations
# and route those again, for a few rounds.
proc route_rounds {label} {
    route_eco
    for {set round 1} {$round <= $::eco_route_rounds && [violation_count] > 0} {incr round} {
        set names [violation_nets]
        puts "$label: round $round, [violation_count] router violations on [llength $names] nets, routed again"
        global_route -start_incremental
        foreach name $names {
            set wire [[$::block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        route_eco
    }
}

# Take the wires off the given nets and route them again.
proc route_nets_again {nets} {
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    route_rounds ECO
}

# Rerouted long nets can break the antenna rules again.
proc antenna_rounds {label report} {
    set antennas [check_antennas -report_file $report]
    for {set round 1} {$round <= $::eco_route_rounds && $antennas > 0} {incr round} {
        puts "$label: antenna round $round, $antennas violations"
        repair_antennas $::antenna_diode_cell -ratio_margin $::antenna_ratio_margin
        route_eco
        set antennas [check_antennas -report_file $report]
    }
    return $antennas
}

# The router takes a special net's wiring as fixed. A held net becomes special for a while, with its wiring
# copied as special wiring and its own wire set aside, so that routing around it cannot move it.
proc hold_nets {nets} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set boxes 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "hold: a via on [$net getName] that is not the technology's"
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr boxes
        }
        $wire detach
        $net setSpecial
        lappend ::held_wires $net $wire
    }
    puts "Hold: [expr {[llength $::held_wires] / 2}] nets held with $boxes shapes"
}

proc release_nets {} {
    foreach {net wire} $::held_wires {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        $wire attach $net
    }
    puts "Hold: [expr {[llength $::held_wires] / 2}] nets released"
    set ::held_wires {}
}
set held_wires {}

# Blockages beside the clock trunk keep new wiring off the layer of its runs there, and off the layer above
# where that crosses the trunk. They take only the free room, the given spacing away from every wire and via
# already on their layer, which the router would otherwise count as shorts.
proc block_beside_trunk {boxes spacing} {
    set layers [dict create]
    foreach box $boxes {
        dict lappend layers [lindex $box 0] [lrange $box 1 end]
    }
    set blockages {}
    dict for {layer_name layer_boxes} $layers {
        lappend blockages {*}[block_free_room $layer_boxes $layer_name $spacing]
    }
    return $blockages
}

proc block_free_room {boxes layer_name spacing} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set gap [expr {round($spacing * [$::block getDbUnitsPerMicron])}]
    set tile [expr {10 * [$::block getDbUnitsPerMicron]}]
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set area [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys]]

    # the metal on the layer within reach, by tile
    set taken [dict create]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        set rects {}
        set wire [$net getWire]
        if {$wire ne "NULL" && [overlaps [list [[$wire getBBox] xMin] [[$wire getBBox] yMin] \
                [[$wire getBBox] xMax] [[$wire getBBox] yMax]] $area]} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set origin [$via getBBox]
                    foreach part [$via getBoxes] {
                        if {[$part getTechLayer] eq $layer} {
                            set dx [expr {[$shape xMin] - [$origin xMin]}]
                            set dy [expr {[$shape yMin] - [$origin yMin]}]
                            lappend rects [list [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
                                [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
                        }
                    }
                } elseif {[$shape getTechLayer] eq $layer} {
                    lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {[$sbox isVia]} {
                    foreach part [$sbox getViaBoxes] {
                        if {[$part getTechLayer] eq $layer} {
                            lappend rects [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                        }
                    }
                } elseif {[$sbox getTechLayer] eq $layer} {
                    lappend rects [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            set rect [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
            if {![overlaps $rect $area]} {
                continue
            }
            for {set i [expr {[lindex $rect 0] / $tile}]} {$i <= [lindex $rect 2] / $tile} {incr i} {
                for {set j [expr {[lindex $rect 1] / $tile}]} {$j <= [lindex $rect 3] / $tile} {incr j} {
                    dict lappend taken $i,$j $rect
                }
            }
        }
    }

    # each box less the metal near it
    set blockages {}
    foreach box $boxes {
        set parts [list $box]
        lassign $box x0 y0 x1 y1
        set near [dict create]
        for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
            for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
                if {[dict exists $taken $i,$j]} {
                    foreach rect [dict get $taken $i,$j] {
                        dict set near $rect 1
                    }
                }
            }
        }
        foreach rect [dict keys $near] {
            set left {}
            foreach part $parts {
                lappend left {*}[box_less $part $rect]
            }
            set parts $left
        }
        foreach part $parts {
            lassign $part x0 y0 x1 y1
            if {$x1 - $x0 >= $gap && $y1 - $y0 >= $gap} {
                lappend blockages [odb::dbObstruction_create $::block $layer $x0 $y0 $x1 $y1]
            }
        }
    }
    puts "Hold: [llength $blockages] blockages on $layer_name by the trunk"
    return $blockages
}

proc overlaps {first second} {
    lassign $first a0 b0 a1 b1
    lassign $second c0 d0 c1 d1
    return [expr {$a0 < $c1 && $a1 > $c0 && $b0 < $d1 && $b1 > $d0}]
}

# the parts of a box outside another
proc box_less {box cut} {
    if {![overlaps $box $cut]} {
        return [list $box]
    }
    lassign $box x0 y0 x1 y1
    lassign $cut c0 d0 c1 d1
    set parts {}
    if {$d0 > $y0} {
        lappend parts [list $x0 $y0 $x1 $d0]
    }
    if {$d1 < $y1} {
        lappend parts [list $x0 $d1 $x1 $y1]
    }
    set low [expr {max($y0, $d0)}]
    set high [expr {min($y1, $d1)}]
    if {$c0 > $x0} {
        lappend parts [list $x0 $low $c0 $high]
    }
    if {$c1 < $x1} {
        lappend parts [list $c1 $low $x1 $high]
    }
    return $parts
}

# Every output of a routed layout, before extraction, which drops the router's patches
proc write_layout {} {
    write_db $::env(DB_OUT)
    write_def $::env(DEF_OUT)
    write_verilog [file rootname $::env(DB_OUT)].v
    write_verilog -include_pwr_gnd [file rootname $::env(DB_OUT)]_power.v
    write_abstract_lef -bloat_occupied_layers [file rootname $::env(DB_OUT)].lef
}

# parasitics, maximum rules at the slow corner and minimum at the fast one
proc write_parasitics {} {
    foreach {corner rules} [list slow $::env(RCX_SLOW) fast $::env(RCX_FAST)] {
        extract_parasitics -ext_model_file $rules
        write_spef [file rootname $::env(DB_OUT)]_$corner.spef
    }
    read_parasitics [file rootname $::env(DB_OUT)]
}

proc mend_npc_cells {} {
    set pairs [npc_pairs]
    puts "ECO: [llength $pairs] pairs of cells with npc shapes under $::npc_space um apart"
    if {[llength $pairs] == 0} {
        return
    }
    # the narrower cell of each pair moves; the tie cells keep their own padding
    set padded {}
    foreach pair $pairs {
        set choice {}
        foreach name $pair {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "npc spacing: no cell $name"
            }
            if {[$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            if {$choice eq "" || [[$inst getMaster] getWidth] < [[$choice getMaster] getWidth]} {
                set choice $inst
            }
        }
        if {$choice eq ""} {
            error "npc spacing: neither of [join $pair { and }] may move"
        }
        dict set padded [$choice getName] $choice
    }
    set before [dict create]
    set locked {}
    foreach inst [$::block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $padded [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -instances [dict values $padded] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [dict values $padded] -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets [dict create]
    set moved 0
    foreach inst [$::block getInsts] {
        if {[dict get $before [$inst getName]] eq [$inst getLocation]} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    puts "ECO: $moved cells moved apart for npc spacing, [dict size $nets] nets routed again"
    route_nets_again [dict values $nets]
    set left [llength [npc_pairs]]
    if {$left > 0} {
        error "npc spacing: $left pairs of cells still too close after the move"
    }
}

# Decap fillers have npc shapes too: one that stands too close to a cell gives way to plain fill.
proc mend_npc_fillers {} {
    set pairs [npc_pairs]
    puts "ECO: [llength $pairs] pairs of cells with npc shapes under $::npc_space um apart after filling"
    if {[llength $pairs] == 0} {
        return
    }
    set removed 0
    foreach pair $pairs {
        set decap {}
        foreach name $pair {
            set inst [$::block findInst $name]
            if {$inst ne "NULL" && [string match FILLER_* $name] && [string match *decap* [[$inst getMaster] getName]]} {
                set decap $inst
            }
        }
        if {$decap eq ""} {
            error "npc spacing: no decap filler between [join $pair { and }]"
        }
        odb::dbInst_destroy $decap
        incr removed
    }
    filler_placement -prefix FILLER_NPC_ [lsearch -all -inline -not $::filler_cells *decap*]
    puts "ECO: $removed decap fillers replaced by plain fill"
    set left [llength [npc_pairs]]
    if {$left > 0} {
        error "npc spacing: $left pairs of cells still too close after the decap fillers went"
    }
}

# Every routing shape of the signal nets, vias' metal too, one line a rectangle.
proc write_wire_shapes {path} {
    set file [open $path w]
    puts $file "dbu [$::block getDbUnitsPerMicron]"
    set layers [dict create]
    foreach {layer area} $::metal_hole_areas {
        dict set layers $layer 1
    }
    set via_boxes [dict create]
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "metal holes: a via on $name that is not the technology's"
                }
                set via_name [$via getName]
                if {![dict exists $via_boxes $via_name]} {
                    set boxes {}
                    foreach box [$via getBoxes] {
                        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
                    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
                    dict set via_boxes $via_name [list $x1 $y1 $boxes]
                }
                lassign [dict get $via_boxes $via_name] x1 y1 boxes
                set dx [expr {[$shape xMin] - $x1}]
                set dy [expr {[$shape yMin] - $y1}]
                foreach box $boxes {
                    lassign $box layer bx1 by1 bx2 by2
                    if {[dict exists $layers $layer]} {
                        puts $file "$name $layer [expr {$bx1 + $dx}] [expr {$by1 + $dy}] [expr {$bx2 + $dx}] [expr {$by2 + $dy}]"
                    }
                }
            } else {
                set layer [[$shape getTechLayer] getName]
                if {[dict exists $layers $layer]} {
                    puts $file "$name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                }
            }
        }
    }
    close $file
}

proc metal_holes {} {
    write_wire_shapes [mend_file hole_shapes.txt]
    set limits {}
    foreach {layer area} $::metal_hole_areas {
        lappend limits --limit $layer=$area
    }
    puts [exec python3 $::env(LAYOUT_MEND) holes --shapes [mend_file hole_shapes.txt] {*}$limits \
        --out [mend_file holes.txt]]
    set holes {}
    set file [open [mend_file holes.txt]]
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) 1$} $line all net layer x1 y1 x2 y2]} {
            close $file
            error "metal holes: a hole that is not inside one net: $line"
        }
        lappend holes [list $net $layer $x1 $y1 $x2 $y2]
    }
    close $file
    return $holes
}

proc patch_metal_holes {} {
    set holes [metal_holes]
    puts "ECO: [llength $holes] rectangles of metal holes under the kit's minimum area"
    foreach hole $holes {
        lassign $hole name layer_name x1 y1 x2 y2
        set net [$::block findNet $name]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$net eq "NULL" || $layer eq "NULL"} {
            error "metal holes: no net $name or no layer $layer_name"
        }
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
        $encoder end
        puts "ECO: hole on $layer_name of $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] filled"
    }
    set left [llength [metal_holes]]
    if {$left > 0} {
        error "metal holes: $left left after filling"
    }
}

# Each Gray register and the first synchronizer stage that it feeds, found through the buffers and
# inverter pairs that repair put on the register's net: a list of register, stage D pin and the cells
# between them.
proc gray_launches {} {
    set registers [dict create]
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach {pattern width} $::gray_sources {
            if {[regexp $pattern $name]} {
                regsub {\[\d+\][^\[]*$} $name {} bus
                dict lappend registers $bus $inst
                set widths($bus) $width
            }
        }
    }
    if {[dict size $registers] != $::gray_bus_count} {
        error "found [dict size $registers] Gray buses, expected $::gray_bus_count"
    }
    set launches {}
    dict for {bus members} $registers {
        if {[llength $members] != $widths($bus)} {
            error "$bus has [llength $members] Gray registers, expected $widths($bus)"
        }
        foreach register $members {
            set found {}
            set queue [list [list [[$register findITerm Q] getNet] {}]]
            while {[llength $queue] > 0 && [llength $queue] < 100} {
                lassign [lindex $queue 0] net cells
                set queue [lrange $queue 1 end]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[[$iterm getMTerm] getName] eq "D" && [regexp $::gray_first_stage [string map {\\ {}} [$inst getName]]]} {
                        lappend found [list $iterm $cells]
                    } elseif {[regexp {__(buf|inv|clkbuf|clkinv)_\d+$} $master] && [llength $cells] < 6} {
                        lappend queue [list [output_net $inst] [concat $cells [list $inst]]]
                    }
                }
            }
            if {[llength $found] != 1} {
                error "Gray register [$register getName] reaches [llength $found] first synchronizer stages"
            }
            lassign [lindex $found 0] stage cells
            set inverters [llength [lmap cell $cells {expr {[string match *inv* [[$cell getMaster] getName]] ? $cell : [continue]}}]]
            if {$inverters % 2} {
                error "Gray register [$register getName] reaches its first stage through an odd number of inverters"
            }
            lappend launches [list $register $stage $cells]
        }
    }
    return $launches
}

# Repair buffers the register's other loads (the write logic, the scan path), and the first stage can end
# up behind them (run R31: lane 6 bit 3 behind an inverter pair and two buffers, 0.861 ns of skew). After
# the last repair, each first stage moves onto the register's own net, and a repair cell left without a
# load is taken out.
proc connect_gray_first_stages {} {
    set nets {}
    set moved 0
    set removed 0
    foreach launch [gray_launches] {
        lassign $launch register stage cells
        if {[llength $cells] == 0} {
            continue
        }
        lappend nets [[$stage getNet] getName]
        $stage disconnect
        $stage connect [[$register findITerm Q] getNet]
        lappend nets [[[$register findITerm Q] getNet] getName]
        incr moved
        foreach cell [lreverse $cells] {
            set output [output_net $cell]
            if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
                break
            }
            set input [[lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            lappend nets [$input getName]
            incr removed
        }
    }
    puts "ECO: $moved Gray first stages moved onto their register's net, $removed repair cells left without a load taken out"
    if {$moved > 0} {
        set live {}
        foreach name [lsort -unique $nets] {
            set net [$::block findNet $name]
            if {$net ne "NULL"} {
                lappend live $net
            }
        }
        route_nets_again $live
    }
}

proc check_gray_first_stages {} {
    set launches [gray_launches]
    foreach launch $launches {
        lassign $launch register stage cells
        if {[llength $cells] > 0} {
            error "the first stage of Gray register [$register getName] sits behind [llength $cells] cells"
        }
    }
    puts "ECO: [llength $launches] Gray registers drive their first synchronizer stage directly"
}

# Note every net's pins and every cell's master, place and status, for the procedures below.
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

proc layout_snapshot {} {
    set pins [dict create]
    set cells [dict create]
    foreach net [$::block getNets] {
        dict set pins [$net getName] [net_pins $net]
    }
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return [list $pins $cells]
}

# Legalize with only new and resized cells free to move.
proc legalize_changed {snapshot} {
    set cells [lindex $snapshot 1]
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] && \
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
}

# Drop the wires of nets whose pins changed or whose cells moved, so that they are routed again.
proc destroy_changed_wires {snapshot label} {
    lassign $snapshot pins cells
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [lrange [dict get $cells $name] 0 1] ne \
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
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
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
    puts "$label: [llength $moved] cells new, resized or moved, $rewired nets to route again"
    return [expr {[llength $moved] + [dict size $touched]}]
}

# Mend the layout rules, check the routing, fill again and write the layout with its parasitics.
proc finish_routed {label} {
    connect_gray_first_stages
    mend_npc_cells
    patch_metal_holes
    set name [string tolower $label]
    set antennas [check_antennas -report_file $::env(REPORTS)/antenna_$name.rpt]
    detailed_route -check_only -output_drc $::drc_report
    set violations [violation_count]
    puts "$label: $violations router violations, $antennas antenna violations"
    if {$violations > 0 || $antennas > 0} {
        error "the repaired layout has $violations router and $antennas antenna violations"
    }
    set_thread_count $::env(THREADS)

    read_modes

    # fill again, next to the tie cells too
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $::filler_cells
    mend_npc_fillers
    global_connect
    density_fill -rules $::env(FILL_RULES)
    check_placement -verbose

    check_gray_first_stages

    write_layout
    write_parasitics
}
