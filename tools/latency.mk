# Latency simulation commands

SIM_TOOL ?= poppy
LATENCY_SIM = $(SIM_TOOL) sim -DUNIT_DELAY= --seed 1 --threads 1 --build-threads 1 +no_notifier --top latency_tb

# Timing checks only report, so that a first synchronizer stage that samples a moving pointer takes the old or
# the new value instead of X. Violations are written per case and sorted by the script.
LATENCY_SDF_OPTIONS = -sdf max:latency_tb.dut={sdf} -tchk_report {checks}
LATENCY_ZERO_DELAY_OPTIONS = -DFUNCTIONAL -nospecify

# the simulator's line for an SDF in which every cell and wire found its instance
LATENCY_ANNOTATION = cells ([0-9]+)/\1 matched \(0 not found.* 0 unresolved\).*parse errors 0
