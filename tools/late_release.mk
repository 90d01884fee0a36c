# Late lane release run

# The run forces a register inside the design, so it has a bench top of its own and stays out of sign-off.
# Include after tools/sim.mk.
LATE_RELEASE_SIM = $(SIM_TOOL) sim $(SIM_OPTIONS) --timescale 1ns/1ps --top jep_late_release_tb
