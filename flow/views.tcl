# Timing view of one corner

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_db $::env(DB_IN)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_thread_count $::env(THREADS)

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(VIEW_CORNER) $::env(VIEW_OUT)
