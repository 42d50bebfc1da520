# hold buffers of the final layout by the endpoints they serve, at FF and SS
# Each mode runs in a session of its own, because the hold buffers are taken
# out of the session's copy of the layout to time it before repair.
$(FLOW_DIR)/reports/hold_classes.txt: $(call sum,flow/hold_report.tcl $(SDC_SHIFT)) $(FLOW_DIR)/reports/eco.txt $(FLOW_COMMON)
	export PDET_MODE=func && $(call PNR,flow/hold_report.tcl)
	export PDET_MODE=shift && $(call PNR,flow/hold_report.tcl)
	cat $(FLOW_DIR)/reports/hold_classes_func.txt $(FLOW_DIR)/reports/hold_classes_shift.txt > $@

hold-report: $(FLOW_DIR)/reports/hold_classes.txt

.PHONY: hold-report
