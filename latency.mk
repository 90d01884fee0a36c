# Result latency on the routed netlist

include tools/latency.mk

LATENCY_OUT ?= $(OUT)/latency
LATENCY_NETLIST ?= $(OUT)/$(RESULT).v
LATENCY_DB ?= $(OUT)/$(RESULT).odb
LATENCY_SPEF_slow ?= $(OUT)/$(RESULT)_slow.spef
LATENCY_SPEF_fast ?= $(OUT)/$(RESULT)_fast.spef
# An SDF named here is used as it is. Left empty, it is written from LATENCY_DB and the corner's SPEF.
LATENCY_SDF_slow ?=
LATENCY_SDF_fast ?=
# slow and fast take the layout's delays, zero_delay runs the netlist without any
LATENCY_CORNERS ?= slow fast
LATENCY_CROSSINGS ?= 48
LATENCY_LIMIT ?= 12
LATENCY_OPTIONS ?=
# Each simulation takes a little over one core while it builds, so three at a time stay within four.
LATENCY_JOBS ?= 3

LATENCY_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

latency_sdf = $(or $(LATENCY_SDF_$(1)),$(LATENCY_OUT)/$(RESULT)_$(1).sdf)
latency_libs = $(if $(filter fast,$(1)),$(FAST_LIB_FILES),$(LIB_FILES))

# write one corner's SDF unless one was given
latency_write_sdf = $(if $(LATENCY_SDF_$(1)),true,{ echo "signoff-latency: writing the $(1) SDF" && \
	$(LAYOUT_ENV) DB_IN=$(LATENCY_DB) SDF_LIB_FILES="$(call latency_libs,$(1))" SDF_SPEF=$(LATENCY_SPEF_$(1)) \
	SDF_OUT=$(call latency_sdf,$(1)) $(PNR) flow/write_sdf.tcl > $(LATENCY_OUT)/sdf_$(1).log 2>&1 \
	|| { tail -20 $(LATENCY_OUT)/sdf_$(1).log; echo "signoff-latency: no $(1) SDF"; false; }; })

LATENCY_RUN = python3 scripts/latency_sim.py --netlist $(LATENCY_NETLIST) \
	$(foreach corner,$(LATENCY_CORNERS),--corner $(corner)=$(if $(filter zero_delay,$(corner)),none,$(call latency_sdf,$(corner)))) \
	--bench tests/cases/latency_tb.sv --package tb/jep_tb_pkg.sv $(foreach model,$(LATENCY_CELL_MODELS),--model $(model)) \
	--simulator "$(LATENCY_SIM)" --sdf-options "$(LATENCY_SDF_OPTIONS)" \
	--zero-delay-options "$(LATENCY_ZERO_DELAY_OPTIONS)" --annotation-pattern '$(LATENCY_ANNOTATION)' \
	--work $(LATENCY_OUT) --jobs $(LATENCY_JOBS) --crossings $(LATENCY_CROSSINGS) --latency-limit $(LATENCY_LIMIT) \
	$(LATENCY_OPTIONS)

# The layout is read as it stands and never rebuilt.
LATENCY_INPUTS = $(LATENCY_NETLIST) $(foreach corner,$(filter-out zero_delay,$(LATENCY_CORNERS)),\
	$(or $(LATENCY_SDF_$(corner)),$(LATENCY_DB) $(LATENCY_SPEF_$(corner))))
LATENCY_CHECK = { mkdir -p $(LATENCY_OUT) && missing=0 && \
	for file in $(sort $(LATENCY_INPUTS)); do [ -f $$file ] || { echo "signoff-latency: missing $$file"; missing=1; }; done \
	&& [ $$missing -eq 0 ] && $(foreach corner,$(filter-out zero_delay,$(LATENCY_CORNERS)),$(call latency_write_sdf,$(corner)) &&) \
	$(LATENCY_RUN) | tee $(LATENCY_OUT)/latency.log; }

.PHONY: signoff-latency

signoff-latency: $(SRAM_LIB)
	@echo "signoff-latency: running"; start=$$(date +%s); \
	if $(LATENCY_CHECK); then echo "signoff-latency: passed in $$(( $$(date +%s) - start )) s"; \
	else echo "signoff-latency: FAILED in $$(( $$(date +%s) - start )) s"; exit 1; fi

# Lane and readout reset latency on the RTL
# The bench counts core_clk edges from each pin edge to the core's view of rx_rst_n[i] and ro_rst_n, and checks
# the release against the count from the domain clock's third edge.
RESET_LATENCY_OUT = $(OUT)/reset_latency
RESET_LATENCY_BENCH := tests/cases/reset_latency_tb.sv

.PHONY: reset-latency

reset-latency:
	@mkdir -p $(RESET_LATENCY_OUT)
	@echo "reset-latency: running"
	@$(RESET_LATENCY_SIM) $(LATENCY_CELL_MODELS) $(RTL_FILES) $(RESET_LATENCY_BENCH) > $(RESET_LATENCY_OUT)/sim.log 2>&1; \
		status=$$?; grep -E '^RESET LATENCY(:| PASS)' $(RESET_LATENCY_OUT)/sim.log; \
		grep -E '^RESET LATENCY FAIL' $(RESET_LATENCY_OUT)/sim.log | head -10; \
		if [ $$status -eq 0 ] && grep -q '^RESET LATENCY PASS$$' $(RESET_LATENCY_OUT)/sim.log; then \
			echo "reset-latency: passed"; else echo "reset-latency: FAILED, see $(RESET_LATENCY_OUT)/sim.log"; exit 1; fi
