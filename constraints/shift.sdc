# jep_slice scan shift mode

# Put scan_clk on every clock root and select the scan input of every chained flip-flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n released for the whole shift, so the reset pins carry no edge in this mode
set_case_analysis 1 [get_ports rst_n]

# The tester holds bc0, l1a and the lane data at 0 for the whole shift, so they carry no edge in this mode.
set_case_analysis 0 [get_ports {bc0 l1a rx_data_*}]

# Clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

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

# Scan chains
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 6.2 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 6.2 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {scan_out[*]}]

# Functional outputs during shift
# The result and readout outputs follow the chains at every shift edge. The tester does not compare them
# in shift; if it strobes all outputs at once, they keep the scan outputs' window.
set_output_delay {*}$scan_edge -max 6.2 [get_ports {res_* ro_data[*] ro_frame}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {res_* ro_data[*] ro_frame}]

# Asynchronous resets
# The partial resets still reach their synchronizers, now clocked by scan_clk, so keep the
# same bound on their flight as in functional mode and drop the hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rx_rst_n[*] ro_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n[*] ro_rst_n}]

# Functional crossings during shift
# scan_en is 1, so every scan flip-flop takes its scan input. The functional data paths between clock
# domains, which all run on scan_clk here through trees of unequal delay, are not captured in this mode,
# and their hold checks are dropped at the crossings' receiving registers.
set_false_path -hold -to [get_pins {*u_lane.word*/D *cfg_payload*/D *header_flags*/D *status_flags*/D}]
set_false_path -hold -to [get_pins {*u_sync.stage*/D *u_reset_seen.stage*/D *u_request_sync.stage*/D}]

# Reset synchronizers during shift
# test_mode is 1, so each domain's reset mux passes rst_n and the synchronizer stages drive nothing. Their
# clear from the forwarded block reset is not timed; the lane and readout reset pins keep their bound.
set_false_path -from [get_cells *reset_forward*] -to [get_pins *reset_sync.stage*/RESET_B]
