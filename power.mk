# Power estimate of a stage from the workload's activity

# Include after tools/sim.mk.
include tools/power.mk

# synth, place_global, placed, cts, route_global, routed, or a finished layout (final, eco, patch)
POWER_STAGE ?= placed
POWER_OUT := $(OUT)/power
POWER_VCD ?= $(POWER_OUT)/workload.vcd
POWER_SCOPE := jep_slice_tb/dut
POWER_CLOCK := core_clk
POWER_GLITCH ?= 0
# Sign-off adds 8 mW to the Liberty power of each SRAM.
POWER_MACRO_MW := sky130_sram_2kbyte_1rw1r_32x512_8 8.0
# A workload that moves less than this share of the capacitance at least once in 1000 cycles is taken for
# a wrong dump.
POWER_MIN_ACTIVE := 0.5
# name of the reports, the stage's unless given
POWER_LABEL ?= $(POWER_STAGE)

POWER_BENCH := tb/jep_tb_pkg.sv tb/jep_slice_tb.sv tests/power/workload_dump.sv
POWER_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Before the tree the clocks are ideal. A routed layout before the finish stage has no SPEF yet, so its
# routes are estimated. The synthesized netlist is read from the floorplan, where no cell
# stands yet, so it carries pin loads only.
power_db = $(OUT)/$(if $(filter synth,$(1)),floorplan,$(1)).odb
power_parasitics = $(if $(filter synth,$(1)),none,$(if $(filter place_global placed cts,$(1)),placement,\
	$(if $(filter route_global routed,$(1)),global_routing,spef)))
power_clock_tree = $(if $(filter synth place_global placed,$(1)),0,1)

POWER_DB ?= $(call power_db,$(POWER_STAGE))
POWER_SPEF ?= $(OUT)/$(POWER_STAGE)_slow.spef
POWER_PARASITICS ?= $(strip $(call power_parasitics,$(POWER_STAGE)))
POWER_CLOCK_TREE ?= $(call power_clock_tree,$(POWER_STAGE))
POWER_RULES ?= $(RCX_SLOW)

.PHONY: power-estimate power-workload

power-workload: $(POWER_VCD)

# port activity of the workload run on the RTL
$(OUT)/power/workload.vcd: $(RTL_FILES) $(POWER_BENCH) tests/cases/model_vectors.hex tools/power.mk tools/sim.mk
	@mkdir -p $(@D)
	@echo "power-workload: running"
	@$(POWER_DUMP_SIM) $(POWER_MODELS) $(RTL_FILES) $(POWER_BENCH) +test=workload +seed=1 +power_vcd=$@.tmp \
		> $(POWER_OUT)/workload.log 2>&1 \
		|| { tail -20 $(POWER_OUT)/workload.log; echo "power-workload: simulation failed"; exit 1; }
	@grep -q '^BENCH PASS$$' $(POWER_OUT)/workload.log && ! grep -q 'BENCH FAIL' $(POWER_OUT)/workload.log \
		|| { tail -20 $(POWER_OUT)/workload.log; echo "power-workload: no BENCH PASS"; exit 1; }
	@mv $@.tmp $@
	@echo "power-workload: BENCH PASS, $$(du -h $@ | cut -f1) of port activity"

# The stage's database is read as it stands and never rebuilt.
power-estimate: $(POWER_VCD) $(SRAM_LIB) | $(OUT)/reports
	@mkdir -p $(OUT)/logs
	@echo "power-estimate: $(POWER_LABEL), stage $(POWER_STAGE)"
	@$(LAYOUT_ENV) POWER_STAGE=$(POWER_STAGE) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
		POWER_PARASITICS=$(POWER_PARASITICS) POWER_CLOCK_TREE=$(POWER_CLOCK_TREE) POWER_VCD=$(POWER_VCD) \
		POWER_SCOPE=$(POWER_SCOPE) POWER_CLOCK=$(POWER_CLOCK) POWER_GLITCH=$(POWER_GLITCH) \
		POWER_MACRO_MW="$(POWER_MACRO_MW)" POWER_MIN_ACTIVE=$(POWER_MIN_ACTIVE) POWER_RULES=$(POWER_RULES) \
		POWER_REPORT=$(OUT)/reports/power_$(POWER_LABEL).txt POWER_TABLE=$(OUT)/reports/power_$(POWER_LABEL).tsv \
		$(POWER_ESTIMATE) > $(OUT)/logs/power_$(POWER_LABEL).log 2>&1 \
		|| { tail -20 $(OUT)/logs/power_$(POWER_LABEL).log; echo "power-estimate: failed, see $(OUT)/logs/power_$(POWER_LABEL).log"; exit 1; }
	@sed -n '/^Power estimate of/,$$p' $(OUT)/logs/power_$(POWER_LABEL).log
