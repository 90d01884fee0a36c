# Window unit against release 1.3, with clock gates read as enables

WINDOW_FORMAL = $(OUT)/window_formal
WINDOW_RTL = $(filter %/window_stage.sv %/clock_gate.sv,$(RTL_FILES))
MAP_RTL = $(filter %/element_adder.sv %/clock_gate.sv,$(RTL_FILES))
WINDOW_PROOFS := map/map_hold gated/window_pair free/window_pair
GATE_MODEL = yosys -q -y scripts/gates_as_enables.py -- --gate sky130_fd_sc_hd__sdlclkp_1

.PHONY: equiv-window

equiv-window:
	@rm -rf $(WINDOW_FORMAL)
	@mkdir -p $(WINDOW_FORMAL)/map $(WINDOW_FORMAL)/gated $(WINDOW_FORMAL)/free
	git show $(RELEASE_REFERENCE):rtl/window_stage.sv | sed 's/^module window_stage\b/module window_stage_1_3/' \
		> $(WINDOW_FORMAL)/window_stage_1_3.sv

# models: the element map, and the window with its cluster gate as an enable or wired to its clock
	$(GATE_MODEL) tests/formal/map_hold.sv $(MAP_RTL) tests/formal/gate_cell.sv --top map_hold --expect 2 \
		-o $(WINDOW_FORMAL)/map/map_hold.il
	$(GATE_MODEL) tests/formal/window_pair.sv $(WINDOW_FORMAL)/window_stage_1_3.sv $(WINDOW_RTL) tests/formal/gate_cell.sv \
		--top window_pair --expect 2 -o $(WINDOW_FORMAL)/gated/window_pair.il
	$(GATE_MODEL) tests/formal/window_pair.sv $(WINDOW_FORMAL)/window_stage_1_3.sv $(WINDOW_RTL) tests/formal/gate_cell.sv \
		--top window_pair --bypass 'u_window.u_cluster_gate.u_gate' --expect 2 -o $(WINDOW_FORMAL)/free/window_pair.il
	cp tests/formal/map_hold.sby $(WINDOW_FORMAL)/map/
	cp tests/formal/window_pair.sby $(WINDOW_FORMAL)/gated/
	cp tests/formal/window_pair.sby $(WINDOW_FORMAL)/free/

# run the three proofs side by side, one core each, then fail unless every one passed
	@cd $(WINDOW_FORMAL) && for proof in $(WINDOW_PROOFS); do \
		( cd $$(dirname $$proof) && start=$$(date +%s); sby -f $$(basename $$proof).sby > $$(basename $$proof).log 2>&1; \
		  echo "$$? $$(( $$(date +%s) - start ))" > $$(basename $$proof).status ) & \
	done; wait; failed=0; \
	for proof in $(WINDOW_PROOFS); do \
		read status seconds < $$proof.status; \
		grep -h 'DONE' $$proof.log | tail -1 | sed 's/^SBY [0-9:]* //'; \
		echo "equiv-window: $$proof, exit $$status in $$seconds s (only 0 is a proof)"; \
		[ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "equiv-window: $$failed of $(words $(WINDOW_PROOFS)) proofs without a pass"; [ $$failed -eq 0 ]
