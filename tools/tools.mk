# Tool commands

THREADS := 4
ROUTE_THREADS := 8

SYNTH_TOOL := gatesyn
SYNTH := $(SYNTH_TOOL) tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

PNR_TOOL := laypnr
PNR := $(PNR_TOOL) -exit
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)

# The layout tool draws no pictures, so OpenROAD reads the DEF for them.
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -threads $(THREADS)

# The router's own setup repair after the clock tree, sourced by the tree stage
CTS_REPAIR_HOOK := tools/cts_repair.tcl

# The router's own repair of a routed layout, sourced by the ECO stage
ECO_REPAIR_HOOK := tools/eco_repair.tcl
