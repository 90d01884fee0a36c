# Layers of the patch's own nets

# The nets that the patch makes or rewires keep to met1 and met2, and so do the buffers that the repair puts
# on them, so that none runs along the core clock trunk on met3. In run R48 a mask register's net ran 1.2 um beside the
# trunk for 460 um and gave its third stage 5.4 fF. Sourced by flow/patch.tcl with the nets in
# ::patch_nets.
foreach net $::patch_nets {
    set_net_routing -layers met1-met2 [get_nets [$net getName]]
}
puts "Patch: [llength $::patch_nets] nets of the patch kept to met1 and met2"
