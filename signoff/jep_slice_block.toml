# Sign-off settings shared by the block's configurations

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Pipeline and derandomizer memories
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# run-time copy of the kit's abstract with an antenna gate area on every input, so that the router protects them
lef = "build/jep_slice/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { ss_100C_1v60 = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", tt_025C_1v80 = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", ff_n40C_1v95 = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "The SRAM view limits address and mask slew to 0.04 ns, the end of its own tables, and no kit cell drives that. These pins are held to the slew limit of the SDC instead."

# Functional ports during shift, driven and strobed by the tester like the scan ports
[[timing.port]]
name = ["res_*", "ro_data*", "ro_frame"]
modes = ["shift"]
output_ns = [0.0, 6.2]

# Scan outputs in functional mode, timed against the clock of each chain's domain
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.2]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops and their chains are put in after the floorplan, so the RTL ties scan_out low and leaves scan_in unread."

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "rx_rst_n", "ro_rst_n", "g_lane[*].u_lane.reset_forward", "u_readout.reset_forward_n"]
reason = "Resets assert at once and are released through a two-stage reset synchronizer in each domain. The block reset reaches the lane and readout domains through forwarding registers clocked by core_clk."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.write_gray", "u_readout.write_gray", "u_readout.read_gray"]
reason = "Gray-coded buffer pointers, one bit changing per step, each bit into its own two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.rx_running", "u_readout.ro_running"]
reason = "The lane and readout reset states, seen by the core through two-stage synchronizers on assertion and release."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[0].u_lane.g_config.request", "g_lane[0].u_lane.g_config.acknowledge"]
reason = "Request and acknowledge of the four-phase handshake that carries a configuration payload from lane 0 to the core."

[[crossing]]
scheme = "other"
from = ["g_lane[*].u_lane.g_slot[*].stored_*"]
to = ["g_lane[*].u_lane.header_flags", "g_lane[*].u_lane.status_flags"]
reason = "At the read of crossing 0 the search flags of every slot are taken at once. Only the flags of slots that the synchronized write pointer shows as written and not yet rewritten are used, and the bench covers the search."

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.g_slot[*].stored_*"]
reason = "Buffer words are read by the core only from slots that the synchronized write pointer shows as written, and a slot is not rewritten for several lane cycles after that."

[[crossing]]
scheme = "qualified"
from = ["g_lane[0].u_lane.g_config.payload"]
reason = "The payload register holds still from the request until the acknowledge returns, and the core loads it only after the synchronized request."
