# Unmatched shift exception

# payload_word names no register of jep_slice
set_false_path -hold -to [get_pins {*u_lane.word*/D *u_lane.payload_word*/D}]
set_false_path -from [get_cells *reset_forward*] -to [get_pins *reset_sync.stage*/RESET_B]
