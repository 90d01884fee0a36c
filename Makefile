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
SHIFT_SDC_FILE ?= constraints/shift.sdc
SDC_HELPER_DIR ?= /opt/signoff

# kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
MACRO_LEF_SOURCE := $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
MACRO_LEF := $(OUT)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
MACRO_GDS := $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LIB_SOURCE := $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB := $(OUT)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
LIB_FILES := $(SLOW_LIB) $(SRAM_LIB)
FAST_LIB_FILES := $(FAST_LIB) $(SRAM_LIB)
RCX_SLOW := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_FAST := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Flops without a scan twin, latches, the plain clock gate and the scan cells themselves are left to the
# scan swap after the floorplan.
DONT_USE_CELLS := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__edf* \
	sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dl*

LAYOUT_ENV = NETLIST=$(OUT)/synth.v PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEF=$(MACRO_LEF) \
	LIB_FILES="$(LIB_FILES)" SDC_FILE=$(SDC_FILE) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) DESIGN_TOP=$(DESIGN) THREADS=$(THREADS) REPORTS=$(OUT)/reports \
	FAST_LIB_FILES="$(FAST_LIB_FILES)" RCX_SLOW=$(RCX_SLOW) RCX_FAST=$(RCX_FAST) FILL_RULES=$(OUT)/fill.json \
	CELL_GDS=$(CELL_GDS) LAYOUT_MEND=scripts/layout_mend.py

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef $(TECH_LEF) --lef $(SC_LEF) \
	--lef $(MACRO_LEF)

# The layout that the outputs and reports come from: eco, the repaired layout of a full run of the flow, or
# final, before its repair
RESULT ?= limits

.PHONY: synth floorplan pdn scan place cts route-global route finish views gds clock-report gray-report eco limits \
	ci-flow check-floorplan picture power-table clean FORCE

synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
scan: $(OUT)/scan_swap.odb
place: $(OUT)/placed.odb $(OUT)/check_placed.log $(OUT)/placed.png
cts: $(OUT)/cts.odb $(OUT)/clock_cts.log
route-global: $(OUT)/route_global.odb
route: $(OUT)/routed.odb
finish: $(OUT)/final.odb
views: $(OUT)/$(RESULT)_slow.lib $(OUT)/$(RESULT)_fast.lib
gds: $(OUT)/$(RESULT).gds
clock-report: $(OUT)/clock_$(RESULT).log
gray-report: $(OUT)/gray_$(RESULT).log
eco: $(OUT)/eco.odb
limits: $(OUT)/limits.odb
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
	$(PLATFORM_DIR)/setRC.tcl flow/wire_rc.tcl
STAGE_INPUTS_scan_stitch = $(OUT)/place_global.odb flow/scan_stitch.tcl flow/settings.tcl
STAGE_INPUTS_placed = $(OUT)/scan_stitch.odb $(SDC_FILE) flow/place_detail.tcl flow/settings.tcl $(LIB_FILES) \
	$(PLATFORM_DIR)/setRC.tcl flow/wire_rc.tcl
STAGE_INPUTS_cts = $(CTS_REPAIR_HOOK) $(OUT)/placed.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/cts.tcl flow/settings.tcl $(LIB_FILES) $(FAST_LIB_FILES) \
	$(PLATFORM_DIR)/setRC.tcl flow/wire_rc.tcl
STAGE_INPUTS_route_global = $(OUT)/cts.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/route_global.tcl flow/settings.tcl $(LIB_FILES) \
	$(FAST_LIB_FILES) $(PLATFORM_DIR)/setRC.tcl flow/wire_rc.tcl
STAGE_INPUTS_routed = $(OUT)/route_global.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/route_detail.tcl flow/settings.tcl $(LIB_FILES) \
	$(FAST_LIB_FILES) $(PLATFORM_DIR)/setRC.tcl flow/wire_rc.tcl
# Global-route estimates run pessimistic on lane 0's read paths, whose guides go round the crowded north-west
# corner while the detailed routes do not: run R11 stood at -0.672 ns before detailed routing and +0.147 ns
# after it, run R15 at -2.045 ns and +0.020 ns. Detailed routing may start from that far below zero.
ROUTE_SLACK_FLOOR ?= -2.5
STAGE_SETTINGS_routed = $(PNR_VERSION) $(ROUTE_THREADS) $(ROUTE_SLACK_FLOOR)
STAGE_SETTINGS_eco = $(PNR_VERSION) $(THREADS) $(ROUTE_THREADS)
STAGE_INPUTS_final = $(OUT)/routed.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/finish.tcl flow/eco_procs.tcl flow/settings.tcl $(LIB_FILES) $(FAST_LIB_FILES) \
	$(PLATFORM_DIR)/setRC.tcl flow/wire_rc.tcl $(OUT)/fill.json $(RCX_SLOW) $(RCX_FAST)
STAGE_INPUTS_eco = $(ECO_REPAIR_HOOK) $(OUT)/final.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/eco.tcl flow/eco_procs.tcl flow/settings.tcl $(LIB_FILES) $(FAST_LIB_FILES) \
	$(PLATFORM_DIR)/setRC.tcl flow/wire_rc.tcl $(OUT)/fill.json $(RCX_SLOW) $(RCX_FAST) scripts/layout_mend.py $(CELL_GDS)
STAGE_INPUTS_limits = $(OUT)/eco.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/limits.tcl flow/eco_procs.tcl flow/settings.tcl \
	$(LIB_FILES) $(FAST_LIB_FILES) $(PLATFORM_DIR)/setRC.tcl flow/wire_rc.tcl $(OUT)/fill.json $(RCX_SLOW) $(RCX_FAST) scripts/layout_mend.py \
	$(CELL_GDS)
STAGE_SETTINGS_limits = $(PNR_VERSION) $(THREADS) $(ROUTE_THREADS)
STAGE_SETTINGS_layout = $(PNR_VERSION) $(THREADS)

$(OUT)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS_$*) | cut -c1-64; echo '$(or $(STAGE_SETTINGS_$*),$(STAGE_SETTINGS_layout))'; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# run a layout stage: script, input database, output database, more settings
define layout_stage
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@echo "$(1): running"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) DB_IN=$(2) DB_OUT=$(3) DEF_OUT=$(3:.odb=.def) $(4) $(PNR) flow/$(1).tcl > $(OUT)/logs/$(1).log 2>&1 \
		|| { tail -30 $(OUT)/logs/$(1).log; echo "$(1): failed, see $(OUT)/logs/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# SRAM view without the 0.04 ns slew limit on its inputs, which no cell meets and which stops repair
$(SRAM_LIB): $(SRAM_LIB_SOURCE)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM abstract with a gate area on every input, which the kit's LEF leaves out, so that antenna repair
# protects the nets into the SRAMs
$(MACRO_LEF): $(MACRO_LEF_SOURCE)
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT *;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(OUT)/synth.sum: $(SRAM_LIB) $(MACRO_LEF)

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

$(OUT)/cts.sum: $(OUT)/placed.odb
$(OUT)/cts.odb: $(OUT)/cts.sum
	$(call layout_stage,cts,$(OUT)/placed.odb,$@,CTS_REPAIR_HOOK=$(CTS_REPAIR_HOOK))
	@grep -E '^Clock: (core|trunk)' $(OUT)/logs/cts.log

$(OUT)/route_global.sum: $(OUT)/cts.odb
$(OUT)/route_global.odb: $(OUT)/route_global.sum
	$(call layout_stage,route_global,$(OUT)/cts.odb,$@)

$(OUT)/routed.sum: $(OUT)/route_global.odb
$(OUT)/routed.odb: $(OUT)/routed.sum
	$(call layout_stage,route_detail,$(OUT)/route_global.odb,$@,THREADS=$(ROUTE_THREADS) \
		$(if $(ROUTE_SLACK_FLOOR),ROUTE_SLACK_FLOOR=$(ROUTE_SLACK_FLOOR)))

# Met5 belongs to the chip grid, so the block's metal fill stops at met4.
$(OUT)/fill.json: $(PLATFORM_DIR)/fill.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; \
		json.dump(rules, open(sys.argv[2], "w"), indent=4)' $< $@

$(OUT)/final.sum: $(OUT)/routed.odb $(OUT)/fill.json
$(OUT)/final.odb: $(OUT)/final.sum
	$(call layout_stage,finish,$(OUT)/routed.odb,$@)
	@grep -E '^Finish:' $(OUT)/logs/finish.log

$(OUT)/eco.sum: $(OUT)/final.odb $(OUT)/fill.json
$(OUT)/eco.odb: $(OUT)/eco.sum
	$(call layout_stage,eco,$(OUT)/final.odb,$@,ROUTE_THREADS=$(ROUTE_THREADS) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK))

$(OUT)/limits.sum: $(OUT)/eco.odb $(OUT)/fill.json
$(OUT)/limits.odb: $(OUT)/limits.sum
	$(call layout_stage,limits,$(OUT)/eco.odb,$@,ROUTE_THREADS=$(ROUTE_THREADS))
	@grep -E '^Limits: (round|after|rounds|[0-9]+ nets)' $(OUT)/logs/limits.log

# Release 1.3 (run R64) is rebuilt from its own commit, in a folder of its own, exactly as its sign-off run
# built it. Its own make builds release 1.2 inside its build folder from release 1.2's commit, checks that
# layout and runs the functional ECO's patch on it. Its layout must come out byte for byte as it did then.
RELEASE_1_3_COMMIT := 741a5a32164d6a2896ef8942f4717230dd3fe6cf
RELEASE_1_3_DEF_SHA256 := 08e17de1c1848af964954e13382d934df64efb294b12e3cefcb80f516f988884
RELEASE_1_3 := $(BUILD)/release_1_3
RELEASE_1_3_OUT := $(RELEASE_1_3)/build/$(DESIGN)
RELEASE_1_2_OUT := $(RELEASE_1_3)/build/release_1_2/build/$(DESIGN)

# The release's own settings hold: nothing of this make call reaches the inner one. Its source is an archive
# and no checkout, so git finds release 1.2's commit through this repository's GIT_DIR.
RELEASE_1_3_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES GIT_DIR=$(shell git rev-parse --absolute-git-dir) \
	$(MAKE) -C $(RELEASE_1_3)/source BUILD=$(abspath $(RELEASE_1_3))/build

.PHONY: release-1.3 release-1.2
release-1.3: $(RELEASE_1_3_OUT)/patch.odb

# release 1.2 alone, by release 1.3's own rule and checksum
release-1.2: $(RELEASE_1_3)/source/Makefile
	$(RELEASE_1_3_MAKE) release-1.2
	@echo "release 1.2: $(RELEASE_1_2_OUT)/eco.def"

$(RELEASE_1_3)/source/Makefile:
	@git cat-file -e $(RELEASE_1_3_COMMIT)^{commit} 2>/dev/null \
		|| { echo "release 1.3: commit $(RELEASE_1_3_COMMIT) is not in this checkout's history"; exit 1; }
	rm -rf $(RELEASE_1_3)/source && mkdir -p $(RELEASE_1_3)/source
	git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3)/source

$(RELEASE_1_3_OUT)/patch.odb: $(RELEASE_1_3)/source/Makefile
	$(RELEASE_1_3_MAKE) patch
	@echo "$(RELEASE_1_3_DEF_SHA256)  $(RELEASE_1_3_OUT)/patch.def" | sha256sum --check --quiet \
		|| { echo "release 1.3: the rebuilt layout differs from the released one"; exit 1; }
	@echo "release 1.3: layout rebuilt as released"

$(RELEASE_1_3_OUT)/patch.def: $(RELEASE_1_3_OUT)/patch.odb
	@test -f $@

$(OUT)/reports:
	mkdir -p $@

# worst paths through the clock gates' enables and the registers behind them, one session a corner
.PHONY: gated-paths
gated-paths: $(OUT)/$(RESULT).odb flow/gated_paths.tcl | $(OUT)/reports
	@for corner in slow fast; do \
		libs="$(LIB_FILES)"; [ $$corner = fast ] && libs="$(FAST_LIB_FILES)"; \
		$(LAYOUT_ENV) DB_IN=$(OUT)/$(RESULT).odb REPORT_SPEF=$(OUT)/$(RESULT)_$${corner}.spef REPORT_CORNER=$${corner} \
			REPORT_LIB_FILES="$${libs}" $(PNR) flow/gated_paths.tcl 2>&1 | grep -E '^Gated path|^Error' || exit 1; \
	done | tee $(OUT)/reports/gated_paths.log

# Timing of the worst paths of a tree layout at the placement estimate and on its global routes, before any
# repair on them, and where the difference arises
GAP_DB ?= $(OUT)/cts.odb
GAP_REPORTS ?= $(OUT)/reports/tree_gap
.PHONY: tree-gap
tree-gap: flow/tree_gap.tcl scripts/tree_gap.py | $(OUT)/reports
	@mkdir -p $(GAP_REPORTS)
	$(LAYOUT_ENV) DB_IN=$(GAP_DB) GAP_REPORTS=$(GAP_REPORTS) $(PNR) flow/tree_gap.tcl > $(GAP_REPORTS)/tree_gap.log 2>&1 \
		|| { tail -30 $(GAP_REPORTS)/tree_gap.log; exit 1; }
	@grep '^Gap:' $(GAP_REPORTS)/tree_gap.log
	python3 scripts/tree_gap.py --reports $(GAP_REPORTS) --rst $(GAP_REPORTS)/tree_gap.rst

# the same ends at the placement estimate with the signal wire scaled, after tree-gap
GAP_WIRE_SCALES ?= 1.0 1.1 1.2 1.3 1.4
.PHONY: tree-gap-trials
tree-gap-trials: flow/tree_gap_trials.tcl $(GAP_REPORTS)/route_all.txt
	$(LAYOUT_ENV) DB_IN=$(GAP_DB) GAP_REPORTS=$(GAP_REPORTS) GAP_WIRE_SCALES="$(GAP_WIRE_SCALES)" $(PNR) \
		flow/tree_gap_trials.tcl > $(GAP_REPORTS)/trials.log 2>&1 || { tail -30 $(GAP_REPORTS)/trials.log; exit 1; }
	@grep '^Trials:' $(GAP_REPORTS)/trials.log
	python3 scripts/tree_gap.py --reports $(GAP_REPORTS) --rst $(GAP_REPORTS)/tree_gap.rst

# Timing views come from one corner each, so that no corner's delays leak into another's view, and from
# constraints without driving cells, which would count into every arc.
$(OUT)/views.sdc: $(SDC_FILE)
	grep -v '^ *set_driving_cell' $< > $@

$(OUT)/$(RESULT)_%.lib: $(OUT)/$(RESULT).odb $(OUT)/views.sdc flow/views.tcl
	@mkdir -p $(OUT)/logs
	$(LAYOUT_ENV) DB_IN=$(OUT)/$(RESULT).odb VIEW_CORNER=$* VIEW_SDC=$(OUT)/views.sdc \
		VIEW_SPEF=$(OUT)/$(RESULT)_$*.spef VIEW_LIB_FILES="$(if $(filter fast,$*),$(FAST_LIB_FILES),$(LIB_FILES))" \
		VIEW_OUT=$@.tmp $(PNR) flow/views.tcl > $(OUT)/logs/views_$*.log 2>&1 && mv $@.tmp $@

$(OUT)/$(RESULT).gds: $(OUT)/$(RESULT).odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $(OUT)/$(RESULT).def --lyt $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) \
		--lef $(SC_LEF) --lef $(MACRO_LEF) --gds $(CELL_GDS) --gds $(MACRO_GDS) --output $@.tmp \
		| tee $(OUT)/logs/gds.log && mv $@.tmp $@

# clock insertion, skew and pointer crossings, one session for each corner
CLOCK_REPORT = $(LAYOUT_ENV) DB_IN=$(1) REPORT_SPEF=$(2) REPORT_CORNER=$(3) \
	REPORT_LIB_FILES="$(if $(filter fast,$(3)),$(FAST_LIB_FILES),$(LIB_FILES))" $(PNR) flow/$(4).tcl

$(OUT)/clock_cts.log: $(OUT)/cts.odb flow/clock_report.tcl flow/settings.tcl
	( $(call CLOCK_REPORT,$(OUT)/cts.odb,,slow,clock_report); slow=$$?; \
		$(call CLOCK_REPORT,$(OUT)/cts.odb,,fast,clock_report) && exit $$slow ) > $@.tmp 2>&1 \
		|| { grep -E '^(Clock|Budget|FAIL)' $@.tmp; exit 1; }
	@grep -E '^(Clock|Budget|PASS)' $@.tmp; mv $@.tmp $@

$(OUT)/clock_$(RESULT).log: $(OUT)/$(RESULT).odb flow/clock_report.tcl flow/settings.tcl
	( $(call CLOCK_REPORT,$(OUT)/$(RESULT).odb,$(OUT)/$(RESULT)_slow.spef,slow,clock_report); slow=$$?; \
		$(call CLOCK_REPORT,$(OUT)/$(RESULT).odb,$(OUT)/$(RESULT)_fast.spef,fast,clock_report) && exit $$slow ) \
		> $@.tmp 2>&1 \
		|| { grep -E '^(Clock|Budget|FAIL)' $@.tmp; exit 1; }
	@grep -E '^(Clock|Budget|PASS)' $@.tmp; mv $@.tmp $@

$(OUT)/gray_$(RESULT).log: $(OUT)/$(RESULT).odb flow/gray_report.tcl flow/settings.tcl
	( $(call CLOCK_REPORT,$(OUT)/$(RESULT).odb,$(OUT)/$(RESULT)_slow.spef,slow,gray_report); slow=$$?; \
		$(call CLOCK_REPORT,$(OUT)/$(RESULT).odb,$(OUT)/$(RESULT)_fast.spef,fast,gray_report) && exit $$slow ) \
		> $@.tmp 2>&1 \
		|| { grep -E '^(Gray|FAIL)' $@.tmp; exit 1; }
	@grep -E '^(Gray|PASS)' $@.tmp; mv $@.tmp $@

# floorplan figures, from the netlist after the scan swap
$(OUT)/check_floorplan.log: $(OUT)/scan_swap.odb scripts/check_floorplan.py flow/settings.tcl
	$(CHECK_FLOORPLAN) --def $(OUT)/scan_swap.def | tee $@.tmp && mv $@.tmp $@

$(OUT)/check_placed.log: $(OUT)/placed.odb scripts/check_floorplan.py flow/settings.tcl
	$(CHECK_FLOORPLAN) --def $(OUT)/placed.def --placed | tee $@.tmp && mv $@.tmp $@

check-floorplan: $(OUT)/check_floorplan.log

# Power by unit and by class from this build's sign-off run (make signoff first); the table's totals are held
# against the run's report.json.
POWER_LABEL ?= $(RESULT)
POWER_RUN = $(BUILD)/signoff/$(DESIGN)/power/instances.tsv $(OUT)/$(RESULT).v $(BUILD)/signoff/$(DESIGN)/report.json
power-table: scripts/power_table.py | $(OUT)/reports
	python3 scripts/power_table.py --run $(POWER_LABEL) $(POWER_RUN) --liberty $(SLOW_LIB) --liberty $(SRAM_LIB_SOURCE) \
		--rst $(OUT)/reports/power_table.rst

$(OUT)/placed.png: $(OUT)/placed.odb flow/picture.tcl
	@mkdir -p $(OUT)/logs
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEF=$(MACRO_LEF) DEF_IN=$(OUT)/placed.def IMAGE_OUT=$@ \
		$(PICTURE) flow/picture.tcl > $(OUT)/logs/picture.log 2>&1

picture: $(OUT)/placed.png

clean:
	rm -rf $(OUT)

include ci.mk
include signoff.mk
include power.mk
include release.mk
include latency.mk
include wire_rc.mk
include formal.mk
include lane_faults.mk
