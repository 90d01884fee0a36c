# Scan chains

source [file join [file dirname [info script]] settings.tcl]
load_design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return {}
}

# Follow a clock pin back through buffers, inverters, clock gates and the clock mux's functional input
# to its port, counting inversions.
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        if {[$driver getTypeName] eq "dbBTerm"} {
            return [list [$driver getName] $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob -- $master {
            *__inv_* - *__clkinv_* - *__clkinvlp_* {
                set inverted [expr {!$inverted}]
                set net [[$inst findITerm A] getNet]
            }
            *__buf_* - *__clkbuf_* - *__clkdlybuf* - *__dlygate* {
                set net [[$inst findITerm A] getNet]
            }
            *dlclkp_* {
                set net [[$inst findITerm CLK] getNet]
            }
            *__mux2_* {
                set net [[$inst findITerm A0] getNet]
            }
            default {
                error "clock of [[$iterm getInst] getName] comes from $master [$inst getName]"
            }
        }
    }
    error "clock of [[$iterm getInst] getName] has no driver"
}

# Order flops in columns that go up and down in turn, so that each link is short.
proc by_location {flops} {
    set column_width 40.0
    set keyed {}
    foreach inst $flops {
        set box [$inst getBBox]
        set column [expr {int([$box xMin] / $::dbu / $column_width)}]
        set y [expr {$column % 2 ? -[$box yMin] : [$box yMin]}]
        lappend keyed [list $column $y $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# sort flops by clock domain and edge
set flops {}
foreach inst [$block getInsts] {
    if {[string match *__sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set domains [dict create]
foreach inst $flops {
    # falling-edge cells have CLK_N in place of CLK
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    lassign [clock_root $clock_pin] port inverted
    set inverted [expr {$inverted != $falling}]
    set edge [expr {$inverted ? "fall" : "rise"}]
    dict lappend domains $port $edge $inst
    set domain_of($inst) $port
    set edge_of($inst) $edge
}

# A synchronizer's first stage takes its data straight from a flop of another domain.
proc first_stage {inst} {
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} {
        return 0
    }
    set source [$driver getInst]
    return [expr {[info exists ::domain_of($source)] && $::domain_of($source) ne $::domain_of($inst)}]
}

proc domain_flops {port edge} {
    if {![dict exists $::domains $port]} {
        return {}
    }
    set flops {}
    foreach {flop_edge inst} [dict get $::domains $port] {
        if {$flop_edge eq $edge} {
            lappend flops $inst
        }
    }
    return $flops
}

# Falling-edge flops lead each chain, so that no link goes from a rising to a falling edge. They run from
# west to east, and the rising-edge flops after them from east to west, so that the chain ends on the
# side of the scan pins at the west edge. Functional timing times scan_out against the domain's clock and
# holds scan_in, so the long wire to a far tile goes on the scan_in side.
set chains {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend chains [concat [by_location [domain_flops "rx_clk\[$lane\]" fall]] \
        [lreverse [by_location [domain_flops "rx_clk\[$lane\]" rise]]]]
}
set core_fall [by_location [domain_flops core_clk fall]]
set core_rise [by_location [domain_flops core_clk rise]]
set core_all [concat $core_fall $core_rise]
for {set part 0} {$part < $scan_core_chains} {incr part} {
    set first [expr {$part * [llength $core_rise] / $scan_core_chains}]
    set last [expr {($part + 1) * [llength $core_rise] / $scan_core_chains - 1}]
    # Each quarter runs from east to west too. Run from west to east, the east quarter ended 5.6 mm from
    # its scan_out pin, which missed by 0.04 ns after the clock tree and set off a repair of the whole
    # design there.
    set chain [lreverse [lrange $core_rise $first $last]]
    # The falling-edge flops of the SRAM inputs run west to east along the macro row, so they lead the
    # chain of the east quarter: their last link to a rising-edge flop then stays short, which matters
    # because functional timing also times the scan data pins.
    if {$part == $scan_core_chains - 1} {
        set chain [concat $core_fall $chain]
    }
    lappend chains $chain
}
lappend chains [concat [by_location [domain_flops ro_clk fall]] [lreverse [by_location [domain_flops ro_clk rise]]]]

set stitched 0
foreach chain $chains {
    incr stitched [llength $chain]
}
if {$stitched != [llength $flops] || [llength $chains] != $scan_chains} {
    error "[llength $chains] chains hold $stitched of [llength $flops] scan flops: domains [dict keys $domains]"
}

# stitch each chain from scan_in to scan_out
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [lindex $chains $index]

    # end on a flop that is no synchronizer's first stage
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0 && [first_stage [lindex $chain $last]]} {incr last -1} {}
    if {$last < 0} {
        error "chain $index holds only first stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # replace the tie cell on scan_out by a buffer from the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $port connect $port_net
    }
    set tie [driver_of $port_net]
    if {$tie ne "" && [$tie getTypeName] eq "dbITerm"} {
        set tie_inst [$tie getInst]
        $tie disconnect
        set used 0
        foreach iterm [$tie_inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie_inst
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set box [[lindex $chain end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    set first [lindex $chain 0]
    set last [lindex $chain end]
    set edges [lsort -unique [lmap inst $chain {set edge_of($inst)}]]
    puts [format "Scan: chain %2d  %-12s %5d flops  edges %-9s  %s ... %s" $index $domain_of($first) \
        [llength $chain] [join $edges /] [$first getName] [$last getName]]
}
global_connect

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
