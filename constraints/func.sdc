# jep_slice functional mode

# Select the functional clocks at every clock mux and keep scan off, as in normal operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clocks
create_clock -name core_clk -period 12.475 [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

for {set lane 0} {$lane < 11} {incr lane} {
    create_clock -name rx_clk_$lane -period 12.475 [get_ports "rx_clk\[$lane\]"]
    set_clock_uncertainty -setup 0.375 [get_clocks rx_clk_$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks rx_clk_$lane]
}

create_clock -name ro_clk -period 25.0 [get_ports ro_clk]
set_clock_uncertainty -setup 0.75 [get_clocks ro_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ro_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so its delays are derated twice as far at every corner
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cell
set_timing_derate -late -cell_delay 1.10 $sram_cell

# Drivers and loads
set clock_inputs [get_ports {core_clk rx_clk[*] ro_clk scan_clk}]
set data_inputs [get_ports {rst_n bc0 l1a scan_en test_mode scan_in[*] rx_rst_n[*] ro_rst_n rx_data_*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Slew limit
# The SRAM address and mask pins ask for 0.04 ns, which no cell drives, so every net is held to the
# 0.5 ns that the SRAM view gives its other inputs.
set_max_transition 0.5 [current_design]

# Port budgets count from the mean clock arrival at the registers, once the tree is built
source /opt/signoff/sdc.tcl

# core_clk interface
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 6.2 [get_ports {bc0 l1a}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {bc0 l1a}]
set_output_delay {*}$core_edge -max 5.0 [get_ports res_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports res_*]

# Lane inputs against each rx_clk at its pin
# The capture register takes them on the falling edge, so the rising-edge budget needs no exception.
for {set lane 0} {$lane < 11} {incr lane} {
    set lane_data [get_ports [format rx_data_%02d* $lane]]
    set_input_delay -clock rx_clk_$lane -max 5.0 $lane_data
    set_input_delay -clock rx_clk_$lane -min 0.6 $lane_data
}

# Readout link
set ro_edge [at_mean_arrival ro_clk]
set_output_delay {*}$ro_edge -max 11.0 [get_ports {ro_data[*] ro_frame}]
set_output_delay {*}$ro_edge -min 0.0 [get_ports {ro_data[*] ro_frame}]

# Lane to core crossings
# The lane clocks are asynchronous to core_clk. Write pointers, the configuration request and its payload
# cross through synchronizers or a handshake, so bound their flight to keep Gray skew and settling time.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks rx_clk_*] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk_*] -to [get_clocks core_clk]

# The forwarded block reset and the configuration acknowledge reach the lanes through synchronizers,
# so bound their flight in place of a cycle check between unrelated clocks.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_*]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_*]

# Core to readout crossings
# The derandomizer pointers and the forwarded reset cross between core_clk and ro_clk through
# synchronizers, so bound their flight in place of a cycle check between unrelated clocks.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ro_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ro_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ro_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ro_clk] -to [get_clocks core_clk]

# Asynchronous resets
# The resets have no clock of their own and enter through reset synchronizers, so bound the flight
# from the pin and drop the hold check, which has no edge to refer to.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rx_rst_n[*] ro_rst_n}]
set_false_path -hold -from [get_ports {rst_n rx_rst_n[*] ro_rst_n}]

# The block reset is bounded to the core reset synchronizer, its only functional load. Its test-mode
# branch to every domain's bypass mux runs the block's length and is cut below; without the -to, the
# antenna diodes that routing puts on that branch became endpoints of the bound.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset_sync.stage*/RESET_B]

# Lane core resets
# Each lane takes the core reset through a reset synchronizer of its own. Its two stages accept the
# release on any core edge, a late one only leaving reset a cycle later, so the release that runs across
# the block to them carries no recovery or removal check. The lane's own flops are timed from it.
set_false_path -to [get_pins *u_lane.u_core_reset_sync.stage*/RESET_B]

# Scan data in
# Lane chains start on falling-edge capture flops, so a rising-edge budget on scan_in leaves no time in this
# mode. Scan data only moves in shift mode, and the tester holds scan_in low during functional operation.
set_case_analysis 0 [get_ports scan_in*]

# Scan data out, each chain against the clock of its own domain
set chain_clocks {}
for {set lane 0} {$lane < 11} {incr lane} {
    lappend chain_clocks rx_clk_$lane
}
lappend chain_clocks core_clk core_clk core_clk core_clk ro_clk

set chain_edges [dict create core_clk $core_edge ro_clk $ro_edge]
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    if {![dict exists $chain_edges $clock]} {
        dict set chain_edges $clock [at_mean_arrival $clock]
    }
    set chain_edge [dict get $chain_edges $clock]
    set_output_delay {*}$chain_edge -max 6.2 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}
