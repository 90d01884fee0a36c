# Power grid

set met5_strap_width 8.0
set met5_strap_pitch 160.0
set met4_strap_width 1.6
set met4_strap_pitch 27.14

source [file join [file dirname [info script]] settings.tcl]
load_design

# supply nets of cells and SRAMs
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1 and straps on met4. The met5 straps run west to east and are the chip's own, so they
# are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
    -offset [expr {$met4_strap_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
    -spacing [expr {$met5_strap_pitch / 2 - $met5_strap_width}] -offset [expr {$met5_strap_pitch / 4}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAM supply rings end on met4 at the macro's sides, under the met5 straps.
define_pdn_grid -name sram -macro -cells $macro_master -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(DB_OUT)
