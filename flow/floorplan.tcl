# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report utilization against the fixed core, counting each flop that will be swapped at its twin's area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[scan_candidate $inst]} {
        set master [$db findMaster [scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site {}
foreach lib [$db getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getName] eq "unithd"} {
            set site $candidate
        }
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_x0 [expr {$site_width * round($core_margin / $site_width)}]
set core_y0 [expr {$row_height * round($core_margin / $row_height)}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# report the core as the rows cover it
set rows_box [[lindex [$block getRows] 0] getBBox]
foreach row [$block getRows] {
    $rows_box merge [$row getBBox]
}
set core_x1 [expr {double([$rows_box xMax]) / $dbu}]
set core_y1 [expr {double([$rows_box yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Floorplan: cells after scan %.0f um2, %d macros %.0f um2, core %.2f x %.2f um (%.0f um2), utilization %.1f%%" \
    $cell_area [llength $macros] $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# place the macro row, west group R0 and east group mirrored
set macro_width [expr {double([[$db findMaster $macro_master] getWidth]) / $dbu}]
set macro_height [expr {double([[$db findMaster $macro_master] getHeight]) / $dbu}]
set macro_top [expr {$core_y0 + $macro_channel + $macro_height}]
set macro_top [expr {$macro_top_grid * ceil(($macro_top - $macro_top_offset) / $macro_top_grid) + $macro_top_offset}]
set macro_y [expr {$macro_top - $macro_height}]

set macro_stride [expr {$site_width * ceil(($macro_width + $macro_gap) / $site_width - 1e-6)}]
set west_x [expr {$core_x0 + $site_width * ceil($macro_end_margin / $site_width - 1e-6)}]
set east_x [expr {$core_x0 + $site_width * floor(($core_width - $macro_end_margin - $macro_width) / $site_width + 1e-6)}]
set macro_x {}
for {set slot 0} {$slot < [llength $macro_order]} {incr slot} {
    if {$slot < $macro_west_count} {
        lappend macro_x [expr {$west_x + $slot * $macro_stride}]
    } else {
        lappend macro_x [expr {$east_x - ([llength $macro_order] - 1 - $slot) * $macro_stride}]
    }
}

foreach name $macro_order x $macro_x {
    set found {}
    foreach inst $macros {
        if {[regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $macro_master under $name, found [llength $found]"
    }
    set inst [lindex $found 0]
    set orient [expr {[lsearch $macro_order $name] < $macro_west_count ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "Floorplan: %-10s %-26s %s at (%.2f, %.2f)" $name [$inst getName] $orient $x $macro_y]
}

set centre_gap [expr {[lindex $macro_x $macro_west_count] - [lindex $macro_x [expr {$macro_west_count - 1}]] - $macro_width}]
puts [format "Floorplan: macro row y %.2f to %.2f, south channel %.2f um, centre gap %.2f um" \
    $macro_y $macro_top [expr {$macro_y - $core_y0}] $centre_gap]
if {$centre_gap < $macro_gap} {
    error "centre gap of $centre_gap um is below $macro_gap um"
}

# Keep logic out of the narrow channels beside the SRAMs, where the global router overflowed at their
# mouths. Soft blockages still let repair put buffers there.
set edges [list $core_x0]
foreach x $macro_x {
    lappend edges $x [expr {$x + $macro_width}]
}
lappend edges $core_x1
for {set gap 0} {$gap <= [llength $macro_x]} {incr gap} {
    if {$gap == $macro_west_count} {
        continue
    }
    set x0 [lindex $edges [expr {2 * $gap}]]
    set x1 [lindex $edges [expr {2 * $gap + 1}]]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($macro_y * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($macro_top * $dbu)}]]
    $blockage setSoft
}

# cut rows at the macros and add taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Lane pins go over their own tile on the north edge, lane 0 at the west end.
set tile_width [expr {$core_width / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set x0 [expr {$core_x0 + $lane * $tile_width + 2.0}]
    set x1 [expr {$x0 + $tile_width - 4.0}]
    set_io_pin_constraint -region top:$x0-$x1 \
        -pin_names [concat "rx_clk\[$lane\] rx_rst_n\[$lane\]" [get_ports [format "rx_data_%02d*" $lane]]]
}

# West edge: clocks, timing signals, reset and scan, beside the logic strip. The pins keep clear of the
# north corner, where lane 0's receiver band is the most crowded part of the block.
set_io_pin_constraint -region left:[expr {$macro_top + 10.0}]-[expr {$core_y1 - $west_pin_clearance}] \
    -pin_names [get_ports {core_clk rst_n bc0 l1a scan_clk scan_en test_mode scan_in* scan_out*}]

# south edge below the centre gap: result bus and readout link
set gap_x0 [expr {[lindex $macro_x [expr {$macro_west_count - 1}]] + $macro_width + 5.0}]
set gap_x1 [expr {[lindex $macro_x $macro_west_count] - 5.0}]
set_io_pin_constraint -region bottom:$gap_x0-$gap_x1 -pin_names [get_ports {res_* ro_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
set_routing_layers -signal $signal_layer_min-$signal_layer_max

write_db $::env(DB_OUT)
