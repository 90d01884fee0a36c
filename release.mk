# Hand-off views, the README picture and the whole sign-off

HANDOFF = $(OUT)/handoff

.PHONY: handoff readme-picture signoff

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

# The whole sign-off: every stage to GDS, the reports, the command, and the project's own scripts.
signoff: $(OUT)/$(RESULT).gds handoff $(OUT)/clock_$(RESULT).log $(OUT)/gray_$(RESULT).log signoff-own
	signoff run signoff/jep_slice.toml --out $(realpath $(BUILD))/signoff/$(DESIGN)
