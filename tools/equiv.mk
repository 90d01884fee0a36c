# Equivalence of the last CI-flow netlist (global placement, chains stitched) with the RTL
#
# The reference is the RTL as the synthesis tool reads it, without optimisation. The scan outputs are taken
# off both sides, and scan_en and test_mode are held at 0, so the comparison is in functional mode. The
# checker refuses paths through a link and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below.

EQUIV_TOOL := eqcheck
EQUIV_DIR = $(realpath $(BUILD))/$(DESIGN)/equiv
# The checker drops a hint path that holds '..' and goes on without the hints, so the path is given whole.
EQUIV_HINTS = $(realpath $(BUILD))/$(DESIGN)/synth_stages
EQUIV_NETLIST ?= $(OUT)/scan_stitch.v
EQUIV_WALL_S ?= 1500

$(OUT)/%.v: $(OUT)/%.odb flow/write_netlist.tcl
	@mkdir -p $(OUT)/logs
	$(LAYOUT_ENV) DB_IN=$< NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl > $(OUT)/logs/write_netlist.log 2>&1 \
		|| { tail -20 $(OUT)/logs/write_netlist.log; exit 1; }

ci-equiv: $(EQUIV_NETLIST) $(OUT)/synth.v
	@mkdir -p $(OUT)/equiv/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
		--findings $(OUT)/equiv/in/findings.txt -o $(OUT)/equiv/in/ref.v $(RTL_FILES) > $(OUT)/logs/equiv_ref.log 2>&1 \
		|| { tail -20 $(OUT)/logs/equiv_ref.log; exit 1; }
	python3 scripts/drop_ports.py $(EQUIV_NETLIST) $(OUT)/equiv/in/net.v --top $(DESIGN) --port scan_out
	sed -e 's#@CELL_LIB@#$(abspath $(SLOW_LIB))#' -e 's#@SRAM_LIB@#$(abspath $(SRAM_LIB))#' \
		-e 's#@HINTS@#$(EQUIV_HINTS)#' -e 's#@WALL@#$(EQUIV_WALL_S)#' -e 's#@THREADS@#$(THREADS)#' \
		tools/equiv_job.yaml > $(OUT)/equiv/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > ../logs/equiv.log 2>&1; status=$$?; \
		grep -E 'Verdict|PASS|diagnosis' ../logs/equiv.log | tail -8; \
		echo "equivalence: exit $$status (only 0 is a proof)"; exit $$status

# Equivalence of the final netlist with the RTL
#
# The clock tree stage copies each lane word clock gate over its word. The 231 copies have no partner in the
# RTL, and a direct comparison found no relation between the registers before its budget ran out (exit 2
# after 1,334 s). The proof is therefore made in two steps: the stitched netlist against the RTL, as in
# ci-equiv, and the final netlist against the stitched one, register by register, with each copy taken as its
# gate. Both steps must end in exit 0. The check reads the netlists as they stand and never rebuilds them.
FINAL_EQUIV_NETLIST ?= $(OUT)/$(RESULT).v
FINAL_EQUIV_STITCHED ?= $(OUT)/scan_stitch.v
FINAL_EQUIV_DIR = $(realpath $(BUILD))/$(DESIGN)/equiv_final

# fill in a job template: template, job file, report
define equiv_job
	sed -e 's#@CELL_LIB@#$(abspath $(SLOW_LIB))#' -e 's#@SRAM_LIB@#$(abspath $(SRAM_LIB))#' \
		-e 's#@HINTS@#$(EQUIV_HINTS)#' -e 's#@WALL@#$(EQUIV_WALL_S)#' -e 's#@THREADS@#$(THREADS)#' \
		-e "s#'report.json'#'$(3)'#" $(1) > $(FINAL_EQUIV_DIR)/$(2)
endef

# run one job of the folder: job file, log, label
define equiv_step
	cd $(FINAL_EQUIV_DIR) && $(EQUIV_TOOL) --config $(1) > $(2) 2>&1; status=$$?; \
		grep -E 'Verdict|diagnosis' $(2) | tail -6 | cut -c1-400; \
		echo "final-equiv: $(3), exit $$status (only 0 is a proof)"; [ $$status -eq 0 ]
endef

.PHONY: final-equiv

final-equiv: $(SRAM_LIB)
	@for netlist in $(FINAL_EQUIV_STITCHED) $(FINAL_EQUIV_NETLIST); do \
		test -f $$netlist || { echo "final-equiv: $$netlist is missing"; exit 1; }; \
	done
	@mkdir -p $(OUT)/logs $(OUT)/equiv_final/in
	@rm -f $(OUT)/equiv_final/rtl.json $(OUT)/equiv_final/final.json

# reference, and both netlists without the scan outputs
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
		--findings $(OUT)/equiv_final/in/findings.txt -o $(OUT)/equiv_final/in/ref.v $(RTL_FILES) \
		> $(OUT)/logs/equiv_final_ref.log 2>&1 || { tail -20 $(OUT)/logs/equiv_final_ref.log; exit 1; }
	python3 scripts/drop_ports.py $(FINAL_EQUIV_STITCHED) $(OUT)/equiv_final/in/net.v --top $(DESIGN) --port scan_out
	python3 scripts/drop_ports.py $(FINAL_EQUIV_NETLIST) $(OUT)/equiv_final/in/final.v --top $(DESIGN) --port scan_out

# stitched netlist against the RTL, then the final netlist against the stitched one
	@$(call equiv_job,tools/equiv_job.yaml,rtl.yaml,rtl.json)
	@$(call equiv_job,tools/equiv_final_job.yaml,final.yaml,final.json)
	@$(call equiv_step,rtl.yaml,../logs/equiv_final_rtl.log,stitched netlist against the RTL)
	@$(call equiv_step,final.yaml,../logs/equiv_final_net.log,$(notdir $(FINAL_EQUIV_NETLIST)) against the stitched netlist)
