# Gray pointer crossings

# GRAY_SETTINGS names another settings file, to try the report on other limits or patterns.
set settings [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(GRAY_SETTINGS)] && $::env(GRAY_SETTINGS) ne ""} {
    set settings $::env(GRAY_SETTINGS)
}
source $settings
set corner $::env(REPORT_CORNER)
set parasitics [load_report_corner]

set block [ord::get_db_block]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc pin_of {inst pin} {
    return [get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]]
}

proc arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Follow a register's output through buffers and inverters to the first synchronizer stages that it feeds.
proc first_stages {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::gray_first_stage [plain [$inst getName]]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[first_stages [$output getNet]]
                }
            }
        }
    }
    return $found
}

puts "Gray report: corner $corner, $parasitics, with the constraints' derates, settings $settings"

# group the Gray registers into buses
set buses [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    foreach {pattern width} $gray_sources {
        if {[regexp $pattern $name]} {
            regsub {\[\d+\][^\[]*$} $name {} bus
            dict lappend buses $bus $inst
            set bus_width($bus) $width
        }
    }
}
if {[dict size $buses] != $gray_bus_count} {
    fail "$corner: found [dict size $buses] Gray buses, expected $gray_bus_count"
}

foreach bus [lsort -dictionary [dict keys $buses]] {
    set registers [dict get $buses $bus]
    if {[llength $registers] != $bus_width($bus)} {
        fail "$bus ($corner): [llength $registers] Gray registers, expected $bus_width($bus)"
    }
    set delays {}
    set offsets {}
    foreach register $registers {
        set stages [first_stages [[$register findITerm Q] getNet]]
        if {[llength $stages] != 1} {
            fail "$bus ($corner): [plain [$register getName]] feeds [llength $stages] first synchronizer stages"
            continue
        }
        set stage [lindex $stages 0]
        set launch [get_property [pin_of $register CLK] arrival_max_rise]
        set data [arrival [pin_of $stage D]]
        set capture [get_property [pin_of $stage CLK] arrival_max_rise]

        # delay from the launching clock pin, and arrival against the capturing clock pin
        lappend delays [expr {$data - $launch}]
        lappend offsets [expr {$data - $capture}]
    }
    if {[llength $delays] == 0} {
        continue
    }
    set delay [tcl::mathfunc::max {*}$delays]
    set skew [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
    puts [format "Gray %-28s %-4s %2d bits  launch to first stage %.3f to %.3f ns (limit %.1f)  skew %.3f ns (limit %.1f)" \
        $bus $corner [llength $delays] [tcl::mathfunc::min {*}$delays] $delay $gray_delay_limit $skew $gray_skew_limit]
    if {$delay > $gray_delay_limit} {
        fail [format "%s (%s): launch to first stage %.3f ns over %.1f ns" $bus $corner $delay $gray_delay_limit]
    }
    if {$skew > $gray_skew_limit} {
        fail [format "%s (%s): bit-to-bit skew %.3f ns over %.1f ns" $bus $corner $skew $gray_skew_limit]
    }
}

if {[llength $failures] > 0} {
    error "[llength $failures] Gray pointer limits broken at the $corner corner"
}
puts "PASS Gray pointer limits at the $corner corner, [dict size $buses] buses"
