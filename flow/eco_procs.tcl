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

# Take the wires off the given nets and route them again, with rounds on the router's violations.
proc route_nets_again {nets} {
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    route_eco
    for {set round 1} {$round <= $::eco_route_rounds && [violation_count] > 0} {incr round} {
        set names [violation_nets]
        puts "ECO: round $round, [violation_count] router violations on [llength $names] nets, routed again"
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
