# Netlist of a saved stage

source [file join [file dirname [info script]] settings.tcl]
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_IN)

# apply a patch first, where one is given
if {[info exists ::env(PATCH_TCL)] && $::env(PATCH_TCL) ne ""} {
    source $::env(PATCH_TCL)
}

# leave out cells with no logic (taps, fill, decap)
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match *tapvpwrvgnd* [$master getName]] || [string match *fill* [$master getName]]
            || [string match *decap* [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $::env(NETLIST_OUT)
puts "Netlist: $::env(NETLIST_OUT) written from $::env(DB_IN)"
