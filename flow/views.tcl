# Timing view of one corner

# load this corner alone
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
    puts "View: $::env(VIEW_CORNER) reads [file tail $lib]"
}
if {![regexp {__([a-z]+_n?[0-9]+C_[0-9]+v[0-9]+)\.lib$} [lindex $::env(VIEW_LIB_FILES) 0] -> corner_name]} {
    error "views: no kit corner in the name of [lindex $::env(VIEW_LIB_FILES) 0]"
}

set ::clock_tree_built 1
read_db $::env(DB_IN)
read_sdc $::env(VIEW_SDC)
set_thread_count $::env(THREADS)

# The finish stage extracts only the slow and fast corners. Any other corner is extracted here with its
# own rules, so that its SPEF and view come from one session.
if {[info exists ::env(VIEW_RCX)] && $::env(VIEW_RCX) ne ""} {
    extract_parasitics -ext_model_file $::env(VIEW_RCX)
    write_spef $::env(VIEW_SPEF)
    puts "View: $::env(VIEW_CORNER) extracted with [file tail $::env(VIEW_RCX)] into $::env(VIEW_SPEF)"
}

# read parasitics and list unannotated drivers
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation -report_unannotated

# write the view
write_timing_model -library_name $::env(DESIGN_TOP)_$corner_name $::env(VIEW_OUT)
puts "View: $::env(VIEW_CORNER) written as library $::env(DESIGN_TOP)_$corner_name"
