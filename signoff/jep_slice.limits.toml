# jep_slice limits from the specification
kind = "block"
kit = "sky130hd"

# Planned size, twice the 38,000 cells estimated as placed, because synthesis settings alone move the count by half
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Drop judged at the slow corner, 8 mW for each SRAM
[power]
corner = "ss_100C_1v60"
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0 }

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[timing]
max_delay_ns = 6.0

# Clocks, setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "ro_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Lane inputs, against the rx_clk edge at the pin
[[timing.port]]
name = "rx_data_*"
modes = ["func"]
input_ns = [0.6, 5.0]
against = "pin"

# West-edge inputs
[[timing.port]]
name = ["bc0", "l1a"]
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 6.2]

# Result bus and readout link
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ro_data*"
modes = ["func"]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "ro_frame"
modes = ["func"]
output_ns = [0.0, 11.0]

# Drivers and loads at every port
[[timing.port]]
name = ["core_clk", "rx_clk*", "ro_clk", "scan_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput, latency and accepts from the testbench's workload run
[[goal]]
figure = "bench_cycles_per_crossing"
max = 2.0

[[goal]]
figure = "bench_result_latency_cycles"
max = 12

[[goal]]
figure = "bench_accepts_dropped"
max = 0

# Outline fixed at RTL freeze, from the 45% starting utilization at 5:1 (5,198 um x 1,047 um)
[[goal]]
figure = "die_area_um2"
max = 5450000
