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
