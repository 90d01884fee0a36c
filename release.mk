# Hand-off views, the README picture and the whole sign-off

HANDOFF = $(OUT)/handoff

.PHONY: handoff readme-picture power-sources signoff

# GDS, LEF, Liberty per corner, netlist, SPEF per corner and the constraints by mode
handoff: $(OUT)/$(RESULT).gds $(OUT)/$(RESULT)_slow.lib $(OUT)/$(RESULT)_fast.lib
	@mkdir -p $(HANDOFF)
	cp $(OUT)/$(RESULT).gds $(HANDOFF)/$(DESIGN).gds
	cp $(OUT)/$(RESULT).lef $(HANDOFF)/$(DESIGN).lef
	cp $(OUT)/$(RESULT).v $(HANDOFF)/$(DESIGN).v
	for corner in slow fast; do \
		cp $(OUT)/$(RESULT)_$$corner.lib $(HANDOFF)/$(DESIGN)_$$corner.lib; \
		cp $(OUT)/$(RESULT)_$$corner.spef $(HANDOFF)/$(DESIGN)_$$corner.spef; \
	done
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	@ls -l $(HANDOFF)

# small picture of the routed layout for the README
readme-picture: $(OUT)/$(RESULT).odb flow/picture.tcl
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEF=$(MACRO_LEF) DEF_IN=$(OUT)/$(RESULT).def \
		IMAGE_OUT=doc/images/layout.png IMAGE_WIDTH=1200 $(PICTURE) flow/picture.tcl > $(OUT)/logs/readme_picture.log 2>&1

# drop-analysis feed points at the ends of the met5 straps of the routed layout (a committed file)
power-sources: $(OUT)/$(RESULT).odb
	python3 scripts/power_sources.py $(OUT)/$(RESULT).def signoff/power_sources.toml

# The whole sign-off: every stage to GDS, the reports, the project's own scripts and the command. Every
# part runs even when an earlier one fails, and the target fails if any did.
signoff: $(OUT)/$(RESULT).gds handoff power-sources
	@failed=""; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory gray-report || failed="$$failed gray-report"; \
	$(MAKE) --no-print-directory signoff-own || failed="$$failed signoff-own"; \
	signoff run signoff/jep_slice.toml --out $(realpath $(BUILD))/signoff/$(DESIGN) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
