# 1.1 GHz speed grade of the base revision
# The grade runs the base revision's rules in a build folder of its own, with
# GRADE picking its constraints and flow settings. make grade-TARGET makes
# TARGET there, such as grade-place or grade-gds.
GRADE_BUILD := $(BUILD)/pdet_1100
GRADE_LIMITS := signoff/pdet_1100.limits.toml
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) GRADE=1100

.PHONY: grade-early grade-handoff grade-signoff grade-own-checks

grade-%:
	$(GRADE_MAKE) $*

# the grade's clock periods for its bench and power
$(GRADE_BUILD)/design.json: $(call sum,design.json flow/grade_design.py $(GRADE_LIMITS))
	$(PYTHON) flow/grade_design.py design.json $(GRADE_LIMITS) $@

# constraints and taps on the grade's placed design
grade-early: $(GRADE_BUILD)/design.json
	$(GRADE_MAKE) place
	signoff run signoff/pdet_1100.toml --early $(GRADE_BUILD)/flow/5_place.def --out $(BUILD)/signoff-early-1100

# hand-off views in a folder of their own
# The grade takes the base revision's place at the top, so its pin order is
# also held to the base revision's LEF.
grade-handoff: handoff-base
	$(GRADE_MAKE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME_base=pdet_1100 handoff-base
	$(PYTHON) flow/check_pin_order.py $(HANDOFF_DIR)/pdet_1100/pdet_pins.txt $(HANDOFF_DIR)/base/pdet.lef

grade-signoff: grade-handoff $(GRADE_BUILD)/design.json
	signoff run signoff/pdet_1100.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pdet_1100

grade-own-checks:
	$(GRADE_MAKE) own-checks port-delays

# the 1.0 GHz block's port delays on a layout, at SS
# The grade's limits give each interface its share of the shorter cycle; the
# SoC may still drive the grade with the delays that the requirements give the
# 1.0 GHz block, so every grade layout is timed with those too.
$(FLOW_DIR)/reports/port_delays.txt: $(call sum,flow/port_delay_check.tcl) $(FLOW_DIR)/reports/eco.txt $(FLOW_COMMON)
	$(call PNR,flow/port_delay_check.tcl)

port-delays: $(FLOW_DIR)/reports/port_delays.txt
.PHONY: port-delays

# make handoff and make signoff take the grade in too
# the grade's sign-off run reads the grade's design file
ifeq ($(GRADE)-$(OFFSETS),1000-8)
handoff: grade-handoff
signoff-run-pdet_1100: $(GRADE_BUILD)/design.json
endif
