# Delays of one corner as SDF

foreach lib $::env(SDF_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SDF_SPEF)
set_thread_count $::env(THREADS)

# Set the constraints' derates back to 1.0, because the simulation takes the extracted delays as they are.
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 1.0 $sram_cell
set_timing_derate -late -cell_delay 1.0 $sram_cell

write_sdf -divider . -digits 4 $::env(SDF_OUT)
puts "SDF: wrote $::env(SDF_OUT)"
