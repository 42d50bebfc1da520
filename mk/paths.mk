# worst setup paths at SS and hold paths at FF of the final layout, split into
# clock skew, SRAM access, cell and wire delay
$(FLOW_DIR)/reports/worst_paths.txt: $(call sum,flow/worst_paths.tcl) $(FLOW_DIR)/reports/eco.txt $(FLOW_COMMON)
	$(call PNR,flow/worst_paths.tcl)

worst-paths: $(FLOW_DIR)/reports/worst_paths.txt

.PHONY: worst-paths
