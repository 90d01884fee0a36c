# Wire resistance and capacitance for estimates, fitted to a routed run's extraction

# The fit needs a full run's layout and sign-off extraction, which a clean checkout lacks, so flow/wire_rc.tcl
# is committed and this target only regenerates it.
WIRE_RC_RUN ?= R77
WIRE_RC_BUILD ?= $(BUILD)
WIRE_RC_DB ?= $(WIRE_RC_BUILD)/$(DESIGN)/eco.odb
WIRE_RC_DEF ?= $(WIRE_RC_BUILD)/$(DESIGN)/eco.def
WIRE_RC_SPEF ?= $(WIRE_RC_BUILD)/signoff/$(DESIGN)/parasitics/ss_100C_1v60.spef
WIRE_RC_LIB_FILES ?= $(SLOW_LIB) $(WIRE_RC_BUILD)/$(DESIGN)/lib/$(notdir $(SRAM_LIB))
WIRE_RC_OUT ?= $(BUILD)/wire_rc
# a lane slot register's output net, as in the record on repair buffers
WIRE_RC_EXAMPLE ?= g_lane[0].u_lane.g_slot[0].stored_towers[0]
WIRE_RC_ENV = LIB_FILES="$(WIRE_RC_LIB_FILES)" DB_IN=$(WIRE_RC_DB) SDC_FILE=$(SDC_FILE) THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) WIRE_RC_OUT=$(WIRE_RC_OUT) SPEF=$(WIRE_RC_SPEF)

WIRE_RC_FIT = python3 scripts/wire_rc_fit.py fit --def $(WIRE_RC_DEF) --spef $(WIRE_RC_SPEF) --lef $(TECH_LEF) \
	--settings flow/settings.tcl --platform-rc $(PLATFORM_DIR)/setRC.tcl --rules $(RCX_SLOW) --run $(WIRE_RC_RUN)

.PHONY: wire-rc wire-rc-compare

# Fit, with the estimate's Steiner lengths of each direction for the length factor
wire-rc:
	@mkdir -p $(WIRE_RC_OUT)
	$(WIRE_RC_ENV) WIRE_RC_STEP=steiner $(PNR) scripts/wire_rc_estimate.tcl > $(WIRE_RC_OUT)/steiner.log 2>&1
	$(WIRE_RC_FIT) --steiner-h $(WIRE_RC_OUT)/steiner_h.spef --steiner-v $(WIRE_RC_OUT)/steiner_v.spef \
		--nets $(WIRE_RC_OUT)/nets.tsv --tcl flow/wire_rc.tcl | tee $(WIRE_RC_OUT)/fit.log

# Estimates with the platform's and the fitted values against the extraction, per net and at sample pins
wire-rc-compare:
	@mkdir -p $(WIRE_RC_OUT)
	$(WIRE_RC_ENV) WIRE_RC_STEP=compare WIRE_RC=flow/wire_rc.tcl SLEW_NETS='$(WIRE_RC_EXAMPLE)'  $(PNR) scripts/wire_rc_estimate.tcl \
		> $(WIRE_RC_OUT)/compare.log 2>&1
	python3 scripts/wire_rc_fit.py compare --def $(WIRE_RC_DEF) --lef $(TECH_LEF) --spef $(WIRE_RC_SPEF) \
		--estimate platform=$(WIRE_RC_OUT)/estimate_platform.spef --estimate fitted=$(WIRE_RC_OUT)/estimate_fitted.spef \
		--slews-extracted $(WIRE_RC_OUT)/slews_extracted.tsv \
		--slews platform=$(WIRE_RC_OUT)/slews_platform.tsv --slews fitted=$(WIRE_RC_OUT)/slews_fitted.tsv \
		--example $(WIRE_RC_EXAMPLE) | tee $(WIRE_RC_OUT)/compare.txt
