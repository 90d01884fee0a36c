# Worst paths through the functional ECO's logic

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(REPORT_CORNER)
if {[load_report_corner] ne "extracted"} {
    error "patch paths: REPORT_SPEF names no parasitics"
}

# setup at the slow corner, hold at the fast one
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

# the patch's registers, the inputs that it changed and the cells that it put in
set patch_outputs [get_pins -quiet -of_objects [get_cells -quiet {eco_*}] -filter "direction == output"]
set groups [list \
    "mask registers" -to [get_pins -quiet {u_config.element_mask*/D}] \
    "element map inputs" -to [get_pins -quiet {u_elements.map_elements*/D}] \
    "read-back inputs" -to [get_pins -quiet {u_config.rb_data*/D}] \
    "from the mask registers" -from [get_pins -quiet {u_config.element_mask*/CLK}] \
    "through the patch's cells" -through $patch_outputs \
]
foreach {label option pins} $groups {
    if {[llength $pins] == 0} {
        puts [format "Patch path %-26s %-4s %-5s none in this layout" $label $corner $check]
        continue
    }
    set ends [find_timing_paths -path_delay $kind -group_path_count 1 $option $pins]
    if {[llength $ends] == 0} {
        error "no path $label"
    }
    set end [lindex $ends 0]
    puts [format "Patch path %-26s %-4s %-5s slack %7.3f ns  %s -> %s" $label $corner $check [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
