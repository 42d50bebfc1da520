# metal-only revision of the edge-pair change, made with the spare cells of
# the routed base revision

METAL_DIR := $(BUILD)/metal
METAL_FLOW_DIR := $(METAL_DIR)/flow
METAL_BASE_FLOW := $(FLOW_DIR)
METAL_VIEWS_DIR := $(METAL_FLOW_DIR)/views
METAL_EDITS := $(METAL_DIR)/edits.txt

.PHONY: metal-layout metal-gds metal-views metal-equiv own-checks-metal metal-picture

# the change as a mask on each changed register's input, mapped onto the
# spare types alone and bound to the nearest free spares
$(METAL_DIR)/cone.v: $(call sum,flow/metal_patch.py flow/eco_patch.py $(ECO_NETLIST)) $(METAL_BASE_FLOW)/reports/eco.txt
	mkdir -p $(METAL_DIR)
	$(PYTHON) flow/metal_patch.py cone $(METAL_BASE_FLOW)/final.v $(ECO_NETLIST) $(METAL_BASE_FLOW)/final.def $(METAL_DIR) \
	  2>&1 | tee $(METAL_DIR)/cone.log

$(METAL_DIR)/mapped.v: $(METAL_DIR)/cone.v
	$(call SPARE_SYNTH,$(METAL_DIR))

$(METAL_EDITS): $(METAL_DIR)/mapped.v
	$(PYTHON) flow/metal_patch.py bind $< $(METAL_BASE_FLOW)/final.v $(METAL_BASE_FLOW)/final.def $@ \
	  2>&1 | tee $(METAL_DIR)/bind.log

# edits on the base database, the changed nets routed alone, then spliced in
$(METAL_FLOW_DIR)/metal_patched.def: private FLOW_DIR = $(METAL_FLOW_DIR)
$(METAL_FLOW_DIR)/metal_patched.def: $(call sum,flow/metal_edit.tcl flow/metal_common.tcl $(METAL_EDITS)) $(METAL_BASE_FLOW)/reports/eco.txt $(FLOW_COMMON)
	export PDET_BASE_FLOW=$(METAL_BASE_FLOW) PDET_EDITS=$(METAL_EDITS) && $(call PNR,flow/metal_edit.tcl)

$(METAL_FLOW_DIR)/metal_routed.def: private FLOW_DIR = $(METAL_FLOW_DIR)
$(METAL_FLOW_DIR)/metal_routed.def: $(call sum,flow/metal_route.tcl) $(METAL_FLOW_DIR)/metal_patched.def $(FLOW_COMMON)
	$(call PNR,flow/metal_route.tcl)

$(METAL_FLOW_DIR)/final.def: $(call sum,flow/metal_splice.py) $(METAL_FLOW_DIR)/metal_routed.def
	$(PYTHON) flow/metal_splice.py $(METAL_BASE_FLOW)/final.def $(METAL_FLOW_DIR)/metal_patched.def \
	  $(METAL_FLOW_DIR)/metal_routed.def $(METAL_FLOW_DIR)/metal_nets.txt $@

$(METAL_FLOW_DIR)/final.odb: private FLOW_DIR = $(METAL_FLOW_DIR)
$(METAL_FLOW_DIR)/final.odb: $(call sum,flow/metal_final.tcl flow/metal_common.tcl flow/extract.tcl flow/final_report.tcl) $(METAL_FLOW_DIR)/final.def $(FLOW_COMMON)
	export PDET_BASE_FLOW=$(METAL_BASE_FLOW) PDET_EDITS=$(METAL_EDITS) && $(call PNR,flow/metal_final.tcl)
	$(call EXTRACT,$(METAL_FLOW_DIR)/final.def,$(METAL_FLOW_DIR)/final.spef)
	$(FINAL_REPORT)

$(METAL_FLOW_DIR)/final.v $(METAL_FLOW_DIR)/final.spef $(METAL_FLOW_DIR)/reports/metal.txt: $(METAL_FLOW_DIR)/final.odb

$(METAL_FLOW_DIR)/final.gds: $(call sum,flow/gds.py) $(METAL_FLOW_DIR)/final.odb
	$(PYTHON) flow/gds.py $(METAL_FLOW_DIR) 2>&1 | tee $(METAL_FLOW_DIR)/gds.log

$(METAL_VIEWS_DIR)/pdet_%.lib: private FLOW_DIR = $(METAL_FLOW_DIR)
$(METAL_VIEWS_DIR)/pdet_%.lib: $(call sum,flow/views.tcl) $(METAL_FLOW_DIR)/final.odb $(FLOW_COMMON)
	export PDET_CORNER=$* && $(call PNR,flow/views.tcl)

metal-layout: $(METAL_FLOW_DIR)/final.odb
metal-gds: $(METAL_FLOW_DIR)/final.gds
metal-views: $(foreach corner,$(CORNERS),$(METAL_VIEWS_DIR)/pdet_$(corner).lib)

# equivalence: the final netlist against the patched RTL and the patched synthesis
METAL_EQUIV_DIR := $(METAL_DIR)/equiv

metal-equiv: $(METAL_FLOW_DIR)/final.v $(ECO_NETLIST) $(ECO_DESIGN)
	$(EQUIV) $(METAL_FLOW_DIR)/final.v $(METAL_EQUIV_DIR)/final $(BUILD)/eco/synth/stages --design $(ECO_DESIGN)
	$(EQUIV) $(METAL_FLOW_DIR)/final.v $(METAL_EQUIV_DIR)/final_synth --golden $(ECO_NETLIST) --design $(ECO_DESIGN)

# clock skew and insertion at the port registers, a session a corner
$(METAL_FLOW_DIR)/reports/clocks_ports.txt: private FLOW_DIR = $(METAL_FLOW_DIR)
$(METAL_FLOW_DIR)/reports/clocks_ports.txt: $(call sum,flow/clock_report.tcl) $(METAL_FLOW_DIR)/final.odb $(FLOW_COMMON)
	$(call CLOCK_REPORT,SS)
	$(call CLOCK_REPORT,FF)
	cat $(METAL_FLOW_DIR)/reports/clocks_ports_SS.txt $(METAL_FLOW_DIR)/reports/clocks_ports_FF.txt > $@

# floorplan and scan with the spares that the change took, threshold share,
# port-register clocks, scan shift and four-state reset
own-checks-metal: $(METAL_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/reports/clocks_ports.txt $(ECO_DESIGN)
	$(PYTHON) flow/check_floorplan.py --placed $(METAL_FLOW_DIR)/final.def --spares-used $(METAL_FLOW_DIR)/metal_spares.txt \
	  --spare-list $(METAL_BASE_FLOW)/reports/spares.rpt
	$(PYTHON) flow/check_targets.py vt $(METAL_FLOW_DIR)/final.def --grade $(GRADE)
	$(PYTHON) flow/check_targets.py hold $(METAL_FLOW_DIR)/final.def --grade $(GRADE)
	$(PYTHON) flow/check_targets.py setup $(METAL_FLOW_DIR)/reports/timing_final.txt --grade $(GRADE)
	$(PYTHON) flow/check_targets.py tree $(METAL_BASE_FLOW)/reports/tree_built.txt $(METAL_FLOW_DIR)/final.def
	$(PYTHON) flow/check_targets.py latency $(METAL_FLOW_DIR)/reports/clocks_tree_SS.txt --grade $(GRADE)
	$(PYTHON) flow/check_targets.py clocks $(METAL_FLOW_DIR)/reports/clocks_ports.txt
	$(PYTHON) tests/scan/scan_sim.py --work $(METAL_DIR)/scan --report $(FLOW_DIR)/reports/scan_chains.rpt $(METAL_FLOW_DIR)/final.v
	$(MAKE) xprop XPROP_NETLIST=$(METAL_FLOW_DIR)/final.v XPROP_DIR=$(METAL_DIR)/xprop XPROP_DESIGN=$(ECO_DESIGN)

# the pair-enable area of the metal revision, with the spares that the change took picked out
METAL_PICTURE_AREA ?= 78 150 96 168

metal-picture: $(METAL_FLOW_DIR)/final_area.png

$(METAL_FLOW_DIR)/final_area.png: $(call sum,flow/picture.tcl) $(METAL_FLOW_DIR)/final.def
	PDET_FLOW=$(METAL_FLOW_DIR) PDET_PICTURE_STAGE=final PDET_PICTURE_AREA="$(METAL_PICTURE_AREA)" PDET_PICTURE_WIDTH=600 \
		PDET_PICTURE_CELLS="$$(grep -v '^freed' $(METAL_FLOW_DIR)/metal_spares.txt)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl
