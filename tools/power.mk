# Power estimate commands

# The bench runs as it stands, beside a second top that dumps the design's ports.
POWER_DUMP_SIM = $(SIM_TOOL) sim $(SIM_OPTIONS) --timescale 1ns/1ps --top jep_slice_tb --top workload_dump

POWER_ESTIMATE = $(PNR) tools/power_estimate.tcl
