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

# Equivalence of the clock-gated RTL with release 1.3's RTL
#
# The reference is release 1.3's RTL from git, and the candidate the netlist of the current RTL, because the
# checker takes netlists alone as candidates. Each library clock gate is read as the enable of its registers,
# with scan_en and test_mode at 0. Resets are taken to meet recovery and removal (race: hold). Without that
# (RELEASE_RACE=free), a gate that the reset holds open gives its registers an edge in the very cycle that
# the reset ends, and the checker finds the registers loaded there.
#
# The twelve macro clock pins can't be equal at the pins, since the gated ones have no edge while their port
# is deselected, and the checker finds no relation for the cluster gate of u_window within its budget. The
# comparison is therefore made in steps, each of which must end in exit 0:
#   clusters_free  every output and macro pin, with the macro clock pins and the cluster registers of
#                  u_window wired to their gates' clocks
#   macro_clocks   the same with the macro gates in place, against release 1.3 with a gate before each macro
#                  clock pin that the port's chip select opens
#   rtl            the netlist against the current RTL (mode reset)
#   rtl_clusters   both with the cluster gate wired to its clock (mode reset)
#   equiv-window   the window unit against release 1.3's on its valid strobes, with and without its cluster
#                  gate, and the element map that this assumes (formal.mk, open model checker)
# The step release (every output and macro pin with the cluster gate in place) ends in exit 2 and is left
# out; RELEASE_STEPS=release runs it.
RELEASE_REFERENCE ?= 741a5a3
RELEASE_EQUIV = $(OUT)/equiv_release
RELEASE_EQUIV_DIR = $(realpath $(BUILD))/$(DESIGN)/equiv_release
RELEASE_EQUIV_WALL_S ?= 900
RELEASE_NETLIST ?= $(OUT)/synth.v
RELEASE_STEPS ?= clusters_free macro_clocks rtl rtl_clusters
RELEASE_RACE ?= hold

GATE_CELL := sky130_fd_sc_hd__sdlclkp_1
MACRO_CELL := sky130_sram_2kbyte_1rw1r_32x512_8
CLOCK_GATES = python3 scripts/clock_gates.py --top $(DESIGN) --gate $(GATE_CELL)
MACRO_GATES := --instance 'u_readout.u_*.u_wr_gate.u_gate' --instance 'u_readout.u_*.u_rd_gate.u_gate'
CLUSTER_GATE := --instance 'u_window.u_cluster_gate.u_gate'
comma := ,

# fill in a release job: golden, candidate, step, mode
define release_job
	sed -e "s#@GOLDEN@#['in/$(1)'$(comma) 'in/ref.v.boxes']#" -e "s#@CANDIDATE@#['in/$(2)'$(comma) 'in/ref.v.boxes']#" \
		-e 's#@STEP@#$(3)#g' -e 's#@MODE@#$(or $(4),replace)#' -e 's#@RACE@#$(RELEASE_RACE)#' -e 's#@CELL_LIB@#$(abspath $(SLOW_LIB))#' -e 's#@SRAM_LIB@#$(abspath $(SRAM_LIB))#' \
		-e 's#@WALL@#$(RELEASE_EQUIV_WALL_S)#' -e 's#@THREADS@#$(THREADS)#' tools/equiv_release_job.yaml > $(RELEASE_EQUIV)/$(3).yaml
endef

.PHONY: equiv-release

equiv-release: $(RELEASE_NETLIST) $(SRAM_LIB)
	@rm -rf $(RELEASE_EQUIV)
	@mkdir -p $(RELEASE_EQUIV)/in $(RELEASE_EQUIV)/reference $(OUT)/logs
	git archive $(RELEASE_REFERENCE) rtl | tar -x -C $(RELEASE_EQUIV)/reference

# reference, and the same with a gate before each macro clock pin
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) --findings $(RELEASE_EQUIV)/in/findings.txt \
		-o $(RELEASE_EQUIV)/in/ref.v $(RELEASE_EQUIV)/reference/rtl/*.sv > $(OUT)/logs/equiv_release_ref.log 2>&1 \
		|| { tail -20 $(OUT)/logs/equiv_release_ref.log; exit 1; }
	$(CLOCK_GATES) insert $(RELEASE_EQUIV)/in/ref.v $(RELEASE_EQUIV)/in/ref_gated.v --macro $(MACRO_CELL) \
		--port clk0:csb0:u_wr_gate.u_gate --port clk1:csb1:u_rd_gate.u_gate --test-enable scan_en --expect 12

# the current RTL, and the same with the cluster gate wired to its clock
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) --findings $(RELEASE_EQUIV)/in/findings_current.txt \
		-o $(RELEASE_EQUIV)/in/current.v $(RTL_FILES) > $(OUT)/logs/equiv_release_current.log 2>&1 \
		|| { tail -20 $(OUT)/logs/equiv_release_current.log; exit 1; }
	cmp -s $(RELEASE_EQUIV)/in/ref.v.boxes $(RELEASE_EQUIV)/in/current.v.boxes || { echo "equiv-release: the macro boxes differ"; exit 1; }
	$(CLOCK_GATES) bypass $(RELEASE_EQUIV)/in/current.v $(RELEASE_EQUIV)/in/current_clusters.v $(CLUSTER_GATE) --assign --expect 1

# candidates: the netlist with the macro gates, the cluster gate or both taken out
	$(CLOCK_GATES) bypass $(RELEASE_NETLIST) $(RELEASE_EQUIV)/in/net_pins.v $(MACRO_GATES) --expect 12
	$(CLOCK_GATES) bypass $(RELEASE_EQUIV)/in/net_pins.v $(RELEASE_EQUIV)/in/net_free.v $(CLUSTER_GATE) --expect 1
	$(CLOCK_GATES) bypass $(RELEASE_NETLIST) $(RELEASE_EQUIV)/in/net_clusters.v $(CLUSTER_GATE) --expect 1

# jobs
	@$(call release_job,ref.v,net_free.v,clusters_free)
	@$(call release_job,ref_gated.v,net_clusters.v,macro_clocks)
	@$(call release_job,ref.v,net_pins.v,release)
	@$(call release_job,current.v,$(notdir $(RELEASE_NETLIST)),rtl,reset)
	@$(call release_job,current_clusters.v,net_clusters.v,rtl_clusters,reset)
	cp $(RELEASE_NETLIST) $(RELEASE_EQUIV)/in/

# run every step, then fail if any did not end in a proof
	@cd $(RELEASE_EQUIV_DIR) && failed=0; \
	for step in $(RELEASE_STEPS); do \
		start=$$(date +%s); \
		$(EQUIV_TOOL) --config $$step.yaml > ../logs/equiv_release_$$step.log 2>&1; status=$$?; \
		grep -E 'Verdict' ../logs/equiv_release_$$step.log | tail -1 | cut -c1-200; \
		echo "equiv-release: $$step, exit $$status in $$(( $$(date +%s) - start )) s (only 0 is a proof)"; \
		[ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	$(MAKE) -C $(CURDIR) --no-print-directory equiv-window || failed=$$((failed + 1)); \
	echo "equiv-release: $$failed of $(words $(RELEASE_STEPS) equiv-window) steps without a proof"; [ $$failed -eq 0 ]
