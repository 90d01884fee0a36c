# Placement estimates of a layout for the wire fit

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_thread_count $::env(THREADS)
set out $::env(WIRE_RC_OUT)
file mkdir $out

if {$::env(WIRE_RC_STEP) ni {steiner compare}} {
    error "WIRE_RC_STEP is $::env(WIRE_RC_STEP), not steiner or compare"
}

# Steiner length of each direction, as capacitance at 1 pF/um on that direction alone
set_wire_rc -signal -clock -h_resistance 0 -h_capacitance 1 -v_resistance 0 -v_capacitance 0
estimate_parasitics -placement -spef_file $out/steiner_h.spef
set_wire_rc -signal -clock -h_resistance 0 -h_capacitance 0 -v_resistance 0 -v_capacitance 1
estimate_parasitics -placement -spef_file $out/steiner_v.spef
puts "Wire fit: Steiner lengths written"
if {$::env(WIRE_RC_STEP) eq "steiner"} {
    exit
}

# Pick every slew_step'th net with a driver and up to eight loads, and its load pins
set slew_step [expr {[info exists ::env(SLEW_STEP)] ? $::env(SLEW_STEP) : 40}]
set sample {}
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 9 || [incr count] % $slew_step != 0} {
        continue
    }
    foreach iterm $iterms {
        if {[$iterm isInputSignal]} {
            lappend sample [list [$net getName] [$iterm getName]]
        }
    }
}
if {[info exists ::env(SLEW_NETS)]} {
    foreach name $::env(SLEW_NETS) {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "no net $name"
        }
        foreach iterm [$net getITerms] {
            lappend sample [list $name [$iterm getName]]
        }
    }
}
puts "Wire fit: [llength $sample] sample pins"

proc write_slews {path sample} {
    set handle [open $path w]
    foreach entry $sample {
        lassign $entry net_name pin_name
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        puts $handle "$net_name\t$pin_name\t[get_property $pin slew_max]"
    }
    close $handle
}

# Estimates with the platform's values and with the fitted ones, then the extraction
foreach {label script} [list platform $::env(PLATFORM_DIR)/setRC.tcl fitted $::env(WIRE_RC)] {
    source $script
    estimate_parasitics -placement -spef_file $out/estimate_$label.spef
    write_slews $out/slews_$label.tsv $sample
    puts "Wire fit: $label estimate and slews written"
}
read_spef $::env(SPEF)
write_slews $out/slews_extracted.tsv $sample
puts "Wire fit: extracted slews written"
