# LEF view as the layout tool reads it

# read the view on the kit's technology
read_lef $::env(TECH_LEF)
read_lef $::env(READBACK_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
if {$master eq "NULL"} {
    error "no macro $::env(DESIGN_TOP) in $::env(READBACK_LEF)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# write size, pin shapes and obstructions in microns
set output [open $::env(READBACK_OUT) w]
puts $output "size [microns [$master getWidth]] [microns [$master getHeight]] [$master getType]"
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $output [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
                [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
                [microns [$box yMax]]]]
        }
    }
}
foreach box [$master getObstructions] {
    puts $output [join [list obs [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]]
}
close $output
puts "Readback: LEF macro [$master getName] with [llength [$master getMTerms]] pins written to $::env(READBACK_OUT)"
