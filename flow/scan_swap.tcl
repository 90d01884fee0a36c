# Scan flip-flops

source [file join [file dirname [info script]] settings.tcl]
load_design

set db [ord::get_db]
set block [ord::get_db_block]

# find the scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Swap each flop for its scan twin under the same name, so that later checks pair it with the RTL.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match $scan_flop_pattern $master_name]} {
        continue
    }
    if {![scan_candidate $inst]} {
        lappend skipped [$inst getName]
        continue
    }
    set twin [$db findMaster [scan_twin $master_name]]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name ([$inst getName])"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    incr swapped
    dict incr swap_count [$twin getName]
}
global_connect

puts "Scan: $swapped flops swapped, [llength $skipped] left out"
dict for {master count} $swap_count {
    puts [format "Scan:   %-28s %6d" $master $count]
}
foreach name [lsort $skipped] {
    puts "Scan:   left out $name"
}

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
