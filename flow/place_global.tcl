# Global placement

source [file join [file dirname [info script]] settings.tcl]
load_design
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# Keep each lane's receiver in a band at the north edge of its own tile, lane 0 at the west end.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tile_width [expr {([$core xMax] - [$core xMin]) / $lane_count}]
set lane_density 0.5
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match [format {g_lane\\\[%d\\\]*} $lane] [$inst getName]]} {
            lappend members $inst
            set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
    }
    set band [expr {round($area / $tile_width / $lane_density)}]
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    set x0 [expr {round([$core xMin] + $lane * $tile_width)}]
    odb::dbBox_create $region $x0 [expr {[$core yMax] - $band}] [expr {round($x0 + $tile_width)}] [$core yMax]
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Lane tile %d: %d cells in a band of %.1f um" $lane [llength $members] [expr {$band / 1000.0}]]
}

# Keep the core reset synchronizer between the west pin and the core logic near the centre. Its input
# comes from the west pin under a 6.0 ns bound and its output resets the core logic. The lanes take it
# through their own synchronizers.
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reset_box_size 100.0
set centre_x [expr {[$core xMin] + round(([$core xMax] - [$core xMin]) * $core_reset_x_fraction)}]
set centre_y [expr {[$core yMax] - round(($core_reset_depth) * $::dbu)}]
set half [expr {round($reset_box_size / 2 * $::dbu)}]
set region [odb::dbRegion_create $block core_reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] \
    [expr {$centre_y + $half}]
set group [odb::dbGroup_create $region core_reset]
set reset_count 0
foreach inst [$block getInsts] {
    if {[string match {u_core_reset_sync*} [$inst getName]]} {
        $group addInst $inst
        incr reset_count
    }
}
puts [format "Core reset: %d cells at x %.1f um" $reset_count [expr {$centre_x / double($::dbu)}]]

# Time at the slow corner with ideal clocks. The SRAMs have only a typical view, so paths through them
# are an estimate here.
set place_density 0.55

# Leave buffering to repair_design after placement. The placer's own repair added some 27,000 buffers
# and inverter pairs on this block, and the slack came out worse.
global_placement -timing_driven -density $place_density -random_seed 1 -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
