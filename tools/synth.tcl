# Synthesis of the block

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

set_thread_count [setting SYNTH_THREADS]

# read cells and macros, slow corner
read_liberty -dont_use [setting DONT_USE_CELLS] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]

set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Registers are kept one for one, so that the checks that read the RTL find each of them and every flop
# keeps its polarity for the scan swap after the floorplan.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top [setting DESIGN_TOP] {*}[setting RTL_FILES]
read_sdc -read_dir [setting SDC_HELPER_DIR] [setting SYNTH_SDC]

# The layout estimate falls about 1 ns short of the routed delays at the slow corner on the window and
# lane paths (runs R7 and R8), so synthesis keeps that much more in hand on the 80 MHz clocks.
set synthesis_setup_margin 1.2
set_clock_uncertainty -setup $synthesis_setup_margin [get_clocks {core_clk rx_clk_*}]

synthesize -stages [setting SYNTH_STAGES]

report_results
report_cell_usage > [setting SYNTH_REPORTS]/cells.rpt
report_design_area > [setting SYNTH_REPORTS]/area.rpt
report_checks -path_count 5 > [setting SYNTH_REPORTS]/timing.rpt

write_netlist [setting SYNTH_NETLIST]
