# Own sign-off checks

include tools/sim.mk
include tools/late_release.mk

OWN_OUT = $(OUT)/own
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := $(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
MODEL_OPTIONS = $(foreach model,$(CELL_MODELS) $(SRAM_MODEL),--model $(model))

# The checks read the layout as it stands and never rebuild it. Make a missing netlist first, for example
# with make $(OUT)/scan_stitch.v.
SCAN_NETLIST ?= $(OUT)/$(RESULT).v
# verilator, or the four-state simulator of tools/sim.mk
SCAN_SIMULATOR ?= $(SCAN_SIM)
RESET_NETLIST ?= $(OUT)/synth.v
CAPTURE_NETLIST ?= $(OUT)/$(RESULT).v
CAPTURE_SIMULATOR ?= $(CAPTURE_SIM)
# captures of each clock domain, each from its own random load
CAPTURE_PATTERNS ?= 4
EXCEPTIONS_NETLIST ?= $(OUT)/$(RESULT).v
EXCEPTIONS_SDC ?= constraints/shift.sdc
UTILIZATION_DEF ?= $(OUT)/$(RESULT).def
UTILIZATION_LOW ?= 0.40
UTILIZATION_HIGH ?= 0.60

SCAN_CHECK = python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --lef $(TECH_LEF) --lef $(SC_LEF) \
	--lef $(MACRO_LEF) --bench tests/cases/scan_shift_tb.sv $(MODEL_OPTIONS) --work $(OWN_OUT)/scan \
	--jobs $(THREADS) --simulator "$(SCAN_SIMULATOR)"

# The RTL, loaded by deposit, gives the expected captures.
CAPTURE_CHECK = python3 scripts/scan_capture.py --netlist $(CAPTURE_NETLIST) --lef $(TECH_LEF) --lef $(SC_LEF) \
	--lef $(MACRO_LEF) --bench tests/cases/scan_capture_tb.sv $(MODEL_OPTIONS) $(foreach file,$(RTL_FILES),--rtl $(file)) \
	--work $(OWN_OUT)/capture --patterns $(CAPTURE_PATTERNS) --simulator "$(CAPTURE_SIMULATOR)"

EXCEPTIONS_CHECK = python3 scripts/check_shift_exceptions.py --netlist $(EXCEPTIONS_NETLIST) --sdc $(EXCEPTIONS_SDC) \
	--lef $(TECH_LEF) --lef $(SC_LEF) --lef $(MACRO_LEF)

# each lane's core reset released one core cycle late in turn, against the model and the round without
LATE_RELEASE_CHECK = { mkdir -p $(OWN_OUT) && $(LATE_RELEASE_SIM) $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES) \
	tb/jep_tb_pkg.sv tb/jep_slice_tb.sv tb/jep_late_release_tb.sv +test=late_release > $(OWN_OUT)/late_release.log 2>&1; \
	tail -3 $(OWN_OUT)/late_release.log; grep -q '^BENCH PASS$$' $(OWN_OUT)/late_release.log && \
	! grep -q 'BENCH FAIL' $(OWN_OUT)/late_release.log; }

# the RTL, then the synthesized netlist, both run whatever the first gives
RESET_RUN = python3 scripts/reset_x.py --simulator "$(RESET_SIM)" --bench tests/cases/reset_x_tb.sv \
	--work $(OWN_OUT)/reset $(MODEL_OPTIONS)
RESET_CHECK = { $(RESET_RUN) --label rtl $(RTL_FILES); status=$$?; \
	$(RESET_RUN) --label netlist $(RESET_NETLIST) && [ $$status -eq 0 ]; }

# the final netlist against the RTL, through the stitched netlist
FINAL_EQUIV_CHECK = $(MAKE) --no-print-directory final-equiv
LANE_FAULTS_CHECK = $(MAKE) --no-print-directory lane-faults

UTILIZATION_CHECK = python3 scripts/check_utilization.py --def $(UTILIZATION_DEF) --settings flow/settings.tcl \
	--lef $(TECH_LEF) --lef $(SC_LEF) --lef $(MACRO_LEF) --low $(UTILIZATION_LOW) --high $(UTILIZATION_HIGH)

# run one check, time it and note a failure
define own_check
	echo "signoff-$(1): running"; start=$$(date +%s); \
	if $($(2)); then result=passed; else result=FAILED; failed="$$failed $(1)"; fi; \
	echo "signoff-$(1): $$result in $$(( $$(date +%s) - start )) s"
endef

.PHONY: signoff-own signoff-scan signoff-capture signoff-exceptions signoff-late-release signoff-reset \
	signoff-utilization signoff-final-equiv

signoff-scan: $(MACRO_LEF)
	@failed=""; $(call own_check,scan,SCAN_CHECK); [ -z "$$failed" ]

signoff-capture: $(MACRO_LEF)
	@failed=""; $(call own_check,capture,CAPTURE_CHECK); [ -z "$$failed" ]

signoff-exceptions: $(MACRO_LEF)
	@failed=""; $(call own_check,exceptions,EXCEPTIONS_CHECK); [ -z "$$failed" ]

signoff-late-release:
	@failed=""; $(call own_check,late-release,LATE_RELEASE_CHECK); [ -z "$$failed" ]

signoff-reset:
	@failed=""; $(call own_check,reset,RESET_CHECK); [ -z "$$failed" ]

signoff-utilization: $(MACRO_LEF)
	@failed=""; $(call own_check,utilization,UTILIZATION_CHECK); [ -z "$$failed" ]

signoff-final-equiv: $(SRAM_LIB)
	@failed=""; $(call own_check,final-equiv,FINAL_EQUIV_CHECK); [ -z "$$failed" ]

# Run every check even when one fails, and fail at the end.
signoff-own: $(MACRO_LEF) $(SRAM_LIB)
	@failed=""; \
	$(call own_check,scan,SCAN_CHECK); \
	$(call own_check,capture,CAPTURE_CHECK); \
	$(call own_check,exceptions,EXCEPTIONS_CHECK); \
	$(call own_check,final-equiv,FINAL_EQUIV_CHECK); \
	$(call own_check,late-release,LATE_RELEASE_CHECK); \
	$(call own_check,lane-faults,LANE_FAULTS_CHECK); \
	$(call own_check,latency,LATENCY_CHECK); \
	$(call own_check,reset,RESET_CHECK); \
	$(call own_check,utilization,UTILIZATION_CHECK); \
	if [ -n "$$failed" ]; then echo "signoff-own: FAILED:$$failed"; exit 1; fi; \
	echo "signoff-own: PASSED"
