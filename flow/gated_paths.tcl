# Worst paths through the clock gates

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(REPORT_CORNER)
if {[load_report_corner] ne "extracted"} {
    error "gated paths: REPORT_SPEF names no parasitics"
}
set block [ord::get_db_block]

# setup at the slow corner, hold at the fast one
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

# gates of the core and the SRAM ports, and the registers behind the core gates
set core_enables {}
set sram_enables {}
set gated_clock_pins {}
set gated_data_pins {}
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]] || [string match g_lane* [$inst getName]]} {
        continue
    }
    set enable [timing_pin [$inst findITerm GATE]]
    set sinks [clock_sinks [output_net $inst]]
    if {[[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
        lappend sram_enables $enable
        continue
    }
    lappend core_enables $enable
    foreach iterm $sinks {
        lappend gated_clock_pins [timing_pin $iterm]
        set data [[$iterm getInst] findITerm D]
        if {$data ne "NULL"} {
            lappend gated_data_pins [timing_pin $data]
        }
    }
}
puts [format "Gated paths: %d core gate enables, %d SRAM gate enables, %d gated registers" [llength $core_enables] \
    [llength $sram_enables] [llength $gated_clock_pins]]

set groups [list \
    "core gate enables" -to [get_pins $core_enables] \
    "SRAM gate enables" -to [get_pins $sram_enables] \
    "into gated registers" -to [get_pins $gated_data_pins] \
    "from gated registers" -from [get_pins $gated_clock_pins] \
]
foreach {label option pins} $groups {
    set ends [find_timing_paths -path_delay $kind -group_path_count 1 $option $pins]
    if {[llength $ends] == 0} {
        error "no path $label"
    }
    set end [lindex $ends 0]
    puts [format "Gated path %-21s %-4s %-5s slack %7.3f ns  %s -> %s" $label $corner $check [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
