# Lane fault cases on the RTL

# LANE_FAULTS_RTL names the RTL folder, so that the cases can run on another release's RTL.
LANE_FAULTS_OUT = $(OUT)/lane_faults
LANE_FAULTS_RTL ?= rtl
LANE_FAULTS_DEPTHS ?= 7 8
LANE_FAULTS_TIMEOUT ?= 600
LANE_FAULTS_BENCH := tests/cases/lane_faults_tb.sv
LANE_FAULTS_FILES = $(CELL_MODELS) $(SRAM_MODEL) $(sort $(wildcard $(LANE_FAULTS_RTL)/*.sv)) tb/jep_tb_pkg.sv \
	$(LANE_FAULTS_BENCH)

.PHONY: lane-faults

# Every depth runs even when one fails. A run passes only with exit status 0 and its own PASS line.
lane-faults:
	@mkdir -p $(LANE_FAULTS_OUT)
	@[ -f $(LANE_FAULTS_RTL)/jep_slice.sv ] \
		|| { echo "lane-faults: FAILED, no jep_slice.sv in $(LANE_FAULTS_RTL)"; exit 1; }
	@echo "lane-faults: RTL from $(LANE_FAULTS_RTL)"; failed=""; \
	for depth in $(LANE_FAULTS_DEPTHS); do \
		log=$(LANE_FAULTS_OUT)/depth_$$depth.log; rm -f $$log; \
		echo "lane-faults: depth $$depth running"; start=$$(date +%s); \
		timeout $(LANE_FAULTS_TIMEOUT) $(call LANE_FAULTS_SIM,$$depth) $(LANE_FAULTS_FILES) > $$log 2>&1; status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		if [ ! -s $$log ]; then echo "lane-faults: depth $$depth left no log"; \
		else grep -E '^LANE FAULTS' $$log; fi; \
		[ $$status -eq 124 ] && echo "lane-faults: depth $$depth timed out after $(LANE_FAULTS_TIMEOUT) s"; \
		if [ $$status -eq 0 ] && grep -q "^LANE FAULTS PASS depth $$depth$$" $$log \
			&& ! grep -q '^LANE FAULTS FAIL' $$log; then \
			echo "lane-faults: depth $$depth PASS in $$seconds s"; \
		else echo "lane-faults: depth $$depth FAIL in $$seconds s (exit status $$status), see $$log"; \
			failed="$$failed $$depth"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "lane-faults: FAILED at depth$$failed"; exit 1; fi; echo "lane-faults: passed"
