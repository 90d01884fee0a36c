# Checks that CI runs on every landing

# a full run of the flow (signoff/jep_slice_eco.toml judged release 1.3, the patch of release 1.2)
SIGNOFF_CONFIG := signoff/jep_slice.toml
CI_OUT = $(abspath $(BUILD))/ci

include tools/equiv.mk

# CI takes the flow through global placement and the stitching of the chains
ci-flow: $(OUT)/scan_stitch.odb

.PHONY: model-test ci-signoff ci-early ci-floorplan ci-equiv ci

model-test:
	python3 -m pytest -q model/test_jep_model.py tests/test_layout_mend.py tests/test_clock_stages.py tests/test_wire_rc_fit.py

# Lock, design, bench, mutants and coverage on the RTL; SIGNOFF OPEN or PARTIAL pass, FAIL and ERROR do not.
ci-signoff:
	@mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/rtl

$(OUT)/scan_stitch.def: $(OUT)/scan_stitch.odb
	@test -f $@

# The constraints and taps on the globally placed layout, chains stitched
ci-early: $(OUT)/scan_stitch.def
	@mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/scan_stitch.def --out $(CI_OUT)/early

ci-floorplan: $(OUT)/scan_stitch.def
	$(CHECK_FLOORPLAN) --def $(OUT)/scan_stitch.def --placed

ci: model-test ci-signoff ci-flow ci-equiv ci-early ci-floorplan
