# Netlist, constraints and parasitics as the layout tool reads them

# link the netlist on the kit's cells
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(READBACK_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]

# write instances by master, and ports
set output [open $::env(READBACK_OUT) w]
set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
    puts $output "master $master $count"
}
foreach bterm [$block getBTerms] {
    puts $output "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}
puts "Readback: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports in $::env(READBACK_NETLIST)"

# read the constraints between two marker lines, which bound their warnings
puts "Readback: constraints $::env(READBACK_SDC)"
read_sdc $::env(READBACK_SDC)
puts "Readback: constraints read, [llength [all_clocks]] clocks"
puts $output "clocks [llength [all_clocks]]"

# read parasitics and list unannotated drivers
puts "Readback: parasitics $::env(READBACK_SPEF)"
read_spef $::env(READBACK_SPEF)
report_parasitic_annotation -report_unannotated
close $output
