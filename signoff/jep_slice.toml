include = ["signoff/jep_slice.limits.toml", "signoff/power_sources.toml", "signoff/jep_slice_block.toml"]
design = "design.json"

# A layout of the whole flow from the RTL: limits after the last limit round, eco before it, final before
# the ECO rounds
[vars]
result = "limits"

[files]
synth = "build/jep_slice/synth.v"
def = "build/jep_slice/$result.def"
gds = "build/jep_slice/$result.gds"

# Power recovery of release 1.4: at most 140 mW at the power corner with the workload's activity, the 8 mW of
# each SRAM counted
[[goal]]
figure = "power_mw"
max = 140.0

# Disabled lane test, a bench top of its own because the main bench already has its twelve runs. Only the
# coverage and mutant groups run it, and a run with --release leaves it out of both.
[[extra_bench]]
top = "jep_lane_enable_tb"
files = ["tb/jep_tb_pkg.sv", "tb/jep_lane_enable_tb.sv"]
plusargs = ["+test=lane_enable"]
