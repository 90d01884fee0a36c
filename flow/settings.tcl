# Layout settings

# core
set core_utilization 0.45
set core_aspect 5.0
set core_margin 5.52

# macro row
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_order {u_pipe0 u_pipe1 u_derand0 u_derand1 u_pipe2 u_pipe3}
set macro_west_count 3
set macro_channel 60.0
set macro_gap 60.0
set macro_end_margin 60.0
set macro_halo 2.0
# SRAM pins route cleanly with each top edge 0.8 um above a multiple of 6.9 um; other offsets overflowed.
set macro_top_grid 6.9
set macro_top_offset 0.8

# pins and routing
set lane_count 11
set signal_layer_min met1
set signal_layer_max met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# scan
set scan_chains 16
set scan_core_chains 4
set scan_flop_pattern sky130_fd_sc_hd__df*
# Reset synchronizers and reset-forwarding registers stay out of the chains.
set scan_exclude {*reset_sync* *reset_forward*}

# checks
set utilization_tolerance 0.02
set aspect_tolerance 0.05
# repair and scan buffers on top of the floorplan figure
set utilization_growth 0.05

proc scan_twin {master_name} {
    regsub {__df} $master_name {__sdf} twin
    return $twin
}

proc scan_candidate {inst} {
    if {![string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
        return 0
    }
    foreach pattern $::scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    return 1
}

proc load_design {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(DB_IN)
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_thread_count $::env(THREADS)
}
