# Layout flow of jep_slice

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := jep_slice
BUILD ?= build
OUT := $(BUILD)/$(DESIGN)

include tools/tools.mk

# sources
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/func.sdc
SDC_HELPER_DIR ?= /opt/signoff

# kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
MACRO_LEF := $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB_SOURCE := $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB := $(OUT)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
LIB_FILES := $(SLOW_LIB) $(SRAM_LIB)

# Flops without a scan twin, latches, the plain clock gate and the scan cells themselves are left to the
# scan swap after the floorplan.
DONT_USE_CELLS := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__edf* \
	sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dl*

LAYOUT_ENV = NETLIST=$(OUT)/synth.v PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEF=$(MACRO_LEF) \
	LIB_FILES="$(LIB_FILES)" SDC_FILE=$(SDC_FILE) DESIGN_TOP=$(DESIGN) THREADS=$(THREADS) REPORTS=$(OUT)/reports

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef $(TECH_LEF) --lef $(SC_LEF) \
	--lef $(MACRO_LEF)

.PHONY: synth floorplan pdn scan place ci-flow check-floorplan picture clean FORCE

synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
scan: $(OUT)/scan_swap.odb
place: $(OUT)/placed.odb $(OUT)/check_placed.log $(OUT)/placed.png
ci-flow: $(OUT)/place_global.odb $(OUT)/check_floorplan.log

# Each stage keeps a checksum of its inputs, rewritten only when it changes, so that a stage is redone for
# new content and never for a new date alone.
STAGE_INPUTS_synth = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk $(SLOW_LIB) $(SRAM_LIB) $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)
STAGE_SETTINGS_synth = $(SYNTH_VERSION) $(DONT_USE_CELLS) $(THREADS) $(SDC_HELPER_DIR)
STAGE_INPUTS_floorplan = $(OUT)/synth.v $(SDC_FILE) flow/floorplan.tcl flow/settings.tcl tools/tools.mk $(LIB_FILES) \
	$(TECH_LEF) $(SC_LEF) $(MACRO_LEF) $(PLATFORM_DIR)/make_tracks.tcl
STAGE_INPUTS_pdn = $(OUT)/floorplan.odb flow/pdn.tcl flow/settings.tcl
STAGE_INPUTS_scan_swap = $(OUT)/pdn.odb flow/scan_swap.tcl flow/settings.tcl
STAGE_INPUTS_place_global = $(OUT)/scan_swap.odb $(SDC_FILE) flow/place_global.tcl flow/settings.tcl $(LIB_FILES) \
	$(PLATFORM_DIR)/setRC.tcl
STAGE_INPUTS_scan_stitch = $(OUT)/place_global.odb flow/scan_stitch.tcl flow/settings.tcl
STAGE_INPUTS_placed = $(OUT)/scan_stitch.odb $(SDC_FILE) flow/place_detail.tcl flow/settings.tcl $(LIB_FILES) \
	$(PLATFORM_DIR)/setRC.tcl
STAGE_SETTINGS_layout = $(PNR_VERSION) $(THREADS)

$(OUT)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS_$*) | cut -c1-64; echo '$(or $(STAGE_SETTINGS_$*),$(STAGE_SETTINGS_layout))'; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# run a layout stage: script, input database, output database
define layout_stage
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@echo "$(1): running"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) DB_IN=$(2) DB_OUT=$(3) DEF_OUT=$(3:.odb=.def) $(PNR) flow/$(1).tcl > $(OUT)/logs/$(1).log 2>&1 \
		|| { tail -30 $(OUT)/logs/$(1).log; echo "$(1): failed, see $(OUT)/logs/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# SRAM view without the 0.04 ns slew limit on its inputs, which no cell meets and which stops repair
$(SRAM_LIB): $(SRAM_LIB_SOURCE)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(OUT)/synth.sum: $(SRAM_LIB)

$(OUT)/synth.v: $(OUT)/synth.sum
	@mkdir -p $(OUT)/logs $(OUT)/reports/synth $(OUT)/synth_stages
	@echo "synth: running"
	@start=$$(date +%s); \
	SYNTH_THREADS=$(THREADS) DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	SYNTH_STAGES=$(OUT)/synth_stages SYNTH_REPORTS=$(OUT)/reports/synth SYNTH_NETLIST=$@.tmp \
		$(SYNTH) > $(OUT)/logs/synth.log 2>&1 \
		|| { tail -30 $(OUT)/logs/synth.log; echo "synth: failed, see $(OUT)/logs/synth.log"; exit 1; }; \
	mv $@.tmp $@; \
	echo "synth: done in $$(( $$(date +%s) - start )) s"; grep -E '^(cells|registers|area|worst slack)' $(OUT)/logs/synth.log

$(OUT)/floorplan.sum: $(OUT)/synth.v
$(OUT)/floorplan.odb: $(OUT)/floorplan.sum
	$(call layout_stage,floorplan,,$@)
	@grep '^Floorplan:' $(OUT)/logs/floorplan.log

$(OUT)/pdn.sum: $(OUT)/floorplan.odb
$(OUT)/pdn.odb: $(OUT)/pdn.sum
	$(call layout_stage,pdn,$(OUT)/floorplan.odb,$@)

$(OUT)/scan_swap.sum: $(OUT)/pdn.odb
$(OUT)/scan_swap.odb: $(OUT)/scan_swap.sum
	$(call layout_stage,scan_swap,$(OUT)/pdn.odb,$@)
	@grep '^Scan: [0-9]' $(OUT)/logs/scan_swap.log

$(OUT)/place_global.sum: $(OUT)/scan_swap.odb
$(OUT)/place_global.odb: $(OUT)/place_global.sum
	$(call layout_stage,place_global,$(OUT)/scan_swap.odb,$@)

$(OUT)/scan_stitch.sum: $(OUT)/place_global.odb
$(OUT)/scan_stitch.odb: $(OUT)/scan_stitch.sum
	$(call layout_stage,scan_stitch,$(OUT)/place_global.odb,$@)
	@grep '^Scan: chain' $(OUT)/logs/scan_stitch.log

$(OUT)/placed.sum: $(OUT)/scan_stitch.odb
$(OUT)/placed.odb: $(OUT)/placed.sum
	$(call layout_stage,place_detail,$(OUT)/scan_stitch.odb,$@)
	@grep -E '^(Cells|Design area|worst slack|tns)' $(OUT)/logs/place_detail.log

# floorplan figures, from the netlist after the scan swap
$(OUT)/check_floorplan.log: $(OUT)/scan_swap.odb scripts/check_floorplan.py flow/settings.tcl
	$(CHECK_FLOORPLAN) --def $(OUT)/scan_swap.def | tee $@.tmp && mv $@.tmp $@

$(OUT)/check_placed.log: $(OUT)/placed.odb scripts/check_floorplan.py flow/settings.tcl
	$(CHECK_FLOORPLAN) --def $(OUT)/placed.def --placed | tee $@.tmp && mv $@.tmp $@

check-floorplan: $(OUT)/check_floorplan.log

$(OUT)/placed.png: $(OUT)/placed.odb flow/picture.tcl
	@mkdir -p $(OUT)/logs
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEF=$(MACRO_LEF) DEF_IN=$(OUT)/placed.def IMAGE_OUT=$@ \
		$(PICTURE) flow/picture.tcl > $(OUT)/logs/picture.log 2>&1

picture: $(OUT)/placed.png

clean:
	rm -rf $(OUT)

include ci.mk
