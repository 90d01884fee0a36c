# Simulator commands

SIM_TOOL := poppy
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null)

# Cell models run as plain logic without timing, in four states from an unknown start.
SIM_OPTIONS = -DFUNCTIONAL -DUNIT_DELAY= -nospecify --seed 1 --threads $(THREADS)
SCAN_SIM = $(SIM_TOOL) sim $(SIM_OPTIONS) --top scan_shift_tb
RESET_SIM = $(SIM_TOOL) sim $(SIM_OPTIONS) --top reset_x_tb
CAPTURE_SIM = $(SIM_TOOL) sim $(SIM_OPTIONS) --top scan_capture_tb
RESET_LATENCY_SIM = $(SIM_TOOL) sim $(SIM_OPTIONS) --timescale 1ns/1ps --top reset_latency_tb

# Lane fault cases, one run a buffer depth, given as the call's argument
LANE_FAULTS_SIM = $(SIM_TOOL) sim $(SIM_OPTIONS) --timescale 1ns/1ps --top lane_faults_tb -G DEPTH=$(1)
