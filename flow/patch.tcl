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
proc lost_pins {before after} {
    set lost {}
    foreach pin $before {
        if {[lsearch -exact -sorted $after $pin] < 0} {
            lappend lost $pin
        }
    }
    return $lost
}

remove_fill Patch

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

# Classify the nets. A net of the start whose pins the patch left alone is held while the patch is routed,
# unless its wiring on the layers of the pins' ways in passes near a cell whose pins changed, where the router
# must have room to reach them. The clock trunk is held all the same. One that only gained loads keeps its
# wiring, and the router joins the new pins to it. One that lost a pin loses its wire, which would end on a
# pin of another net.
set changed_cells [dict create]
foreach inst $placed {
    dict set changed_cells [$inst getName] 1
}
set unchanged {}
set gained {}
set lost {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    set pins [net_pins $net]
    if {![info exists pins_before($name)]} {
        set gone {}
    } elseif {$pins_before($name) eq $pins} {
        lappend unchanged $net
        continue
    } else {
        set gone [lost_pins $pins_before($name) $pins]
        lappend [expr {[llength $gone] == 0 ? "gained" : "lost"}] $net
    }
    set old [expr {[info exists pins_before($name)] ? $pins_before($name) : {}}]
    foreach pin [concat $gone [lost_pins $pins $old]] {
        dict set changed_cells [lindex [split $pin /] 0] 1
    }
}
set zones [dict create]
set reach [expr {round($patch_hold_reach * [$block getDbUnitsPerMicron])}]
set tile [expr {20 * [$block getDbUnitsPerMicron]}]
foreach name [dict keys $changed_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
        for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
            dict lappend zones $i,$j [list $x0 $y0 $x1 $y1]
        }
    }
}
set access_layers [dict create]
foreach name $patch_access_layers {
    dict set access_layers $name 1
}
proc on_access_layers {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        return [expr {[dict exists $::access_layers [[$via getBottomLayer] getName]] ||
            [dict exists $::access_layers [[$via getTopLayer] getName]]}]
    }
    return [dict exists $::access_layers [[$shape getTechLayer] getName]]
}
proc near_change {net} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![on_access_layers $shape]} {
            continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set i [expr {$x0 / $::tile}]} {$i <= $x1 / $::tile} {incr i} {
            for {set j [expr {$y0 / $::tile}]} {$j <= $y1 / $::tile} {incr j} {
                if {![dict exists $::zones $i,$j]} {
                    continue
                }
                foreach zone [dict get $::zones $i,$j] {
                    lassign $zone zx0 zy0 zx1 zy1
                    if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}
set held {}
set free 0
foreach net $unchanged {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    if {[lsearch -exact $trunk_nets [$net getName]] < 0 && [near_change $net]} {
        incr free
    } else {
        lappend held $net
    }
}
puts "Patch: [llength $held] nets of the start held, $free left free within $patch_hold_reach um of\
    [dict size $changed_cells] changed cells, [llength $gained] that gained loads keep their wiring,\
    [llength $lost] that lost pins are routed again"
hold_nets $held
set blockages [block_beside_trunk $trunk_blockages $patch_trunk_spacing]
set beside {}

# route the new nets and the nets that lost pins, and join the new pins of the others
global_route -start_incremental
foreach net $lost {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
route_rounds Patch

# Take the blockages on met4 out before the repair. The clock leaves keep to met3 and met4, and the repair
# moves them: with met4 closed over the trunk every repair round of run R60 broke hold and was undone.
foreach blockage $blockages {
    if {[[$blockage getBBox] getTechLayer] ne [[ord::get_db_tech] findLayer $trunk_layer]} {
        odb::dbObstruction_destroy $blockage
    } else {
        lappend beside $blockage
    }
}
set blockages $beside

# Repair the patch's nets with every cell of the start held, none resized or taken out, and the untouched
# nets too. The repair checks the placement, which fails with special nets over the cells, so the held nets
# are let go first.
release_nets
proc hold_start {value} {
    foreach name $::locked {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch $value
        }
    }
    foreach net $::unchanged {
        $net setDoNotTouch $value
    }
}
hold_start 1
free_test_ports {func shift}
free_test_mode
source $::env(PATCH_REPAIR_HOOK)
read_modes
hold_start 0
set antennas [antenna_rounds Patch $::env(REPORTS)/antenna_patch.rpt]
mend_npc_cells
patch_metal_holes

# take the trunk's blockages out, then check the whole layout
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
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

write_layout
write_parasitics
puts [format "Patch: after, worst setup %.3f ns, worst hold %.3f ns" [worst_slack max] [worst_slack min]]
