# pdet: build, test and sign-off
# Tool commands come from tools/pdet.mk. Stages rebuild when the content of their
# inputs changes, through the checksum files under $(BUILD)/sums.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC := constraints/pdet_func.sdc
SDC_SHIFT := constraints/pdet_shift.sdc

# speed grade in MHz, which the constraints and the flow's settings read
GRADE ?= 1000
export PDET_GRADE := $(GRADE)

# offset count: 8 builds pdet, 6 the six-offset derivative pdet6 from a design
# file of its own in its build folder, which names the define that sets it
OFFSETS ?= 8
export PDET_OFFSETS := $(OFFSETS)
ifeq ($(OFFSETS),8)
DESIGN := design.json
DEFINES :=
SIGNOFF_CONFIG := signoff/pdet.toml
else ifeq ($(OFFSETS),6)
DESIGN := $(BUILD)/design.json
DEFINES := PDET_SIX_OFFSETS
SIGNOFF_CONFIG := signoff/pdet6.toml
else
$(error OFFSETS is 8 or 6, not $(OFFSETS))
endif

include tools/pdet.mk

.DEFAULT_GOAL := all

# checksums
# No target may be marked secondary. GNU make then takes the checksum files for
# intermediate, and a missing target, such as a report that only the own checks
# write, has every stage above it rebuilt, since a checksum's FORCE prerequisite
# always counts as changed.
SUMS := $(BUILD)/sums
sum = $(patsubst %,$(SUMS)/%.sum,$(1))

# Each make writes the new sum to a file of its own, since the sub-makes of
# the own checks can check one input at the same time.
$(SUMS)/%.sum: % FORCE
	@mkdir -p $(dir $@)
	@new=$$(mktemp $@.XXXXXX); sha256sum $< | cut -d' ' -f1 > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

.PHONY: all test model cases-check bench gradient-proof synth place picture route-picture clock-picture check-floorplan check-targets check-clocks equiv early clean FORCE

all: place

# reference model and generated cases
model:
	$(PYTHON) model/test_model.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# the gradient unit's surviving mutants, proved to change no output of the block
gradient-proof:
	$(PYTHON) tests/gradient_proof/run.py --out $(BUILD)/gradient_proof

# synthesis
synth: $(SYNTH_DIR)/pdet.v

$(SYNTH_DIR)/pdet.v: $(call sum,$(RTL) $(SDC_FUNC) tools/synth.tcl $(DESIGN))
	$(SYNTH)

# layout through placement
FLOW_COMMON := $(call sum,flow/setup.tcl $(SDC_FUNC) $(PNR_SETTINGS) $(wildcard flow/grade_$(GRADE).tcl) $(wildcard flow/offsets_$(OFFSETS).tcl))

$(FLOW_DIR)/1_floorplan.odb: $(call sum,flow/floorplan.tcl $(SYNTH_DIR)/pdet.v) $(FLOW_COMMON)
	$(call PNR,flow/floorplan.tcl)

$(FLOW_DIR)/1_swap.odb: $(call sum,flow/scan_swap.tcl $(FLOW_DIR)/1_floorplan.odb) $(FLOW_COMMON)
	$(call PNR,flow/scan_swap.tcl)

$(FLOW_DIR)/2_pdn.odb: $(call sum,flow/pdn.tcl $(FLOW_DIR)/1_swap.odb) $(FLOW_COMMON)
	$(call PNR,flow/pdn.tcl)

$(FLOW_DIR)/3_place.odb: $(call sum,flow/place.tcl $(FLOW_DIR)/2_pdn.odb) $(FLOW_COMMON)
	$(call PNR,flow/place.tcl)

$(FLOW_DIR)/3_spares.odb: $(call sum,flow/spares.tcl $(FLOW_DIR)/3_place.odb) $(FLOW_COMMON)
	$(call PNR,flow/spares.tcl)

$(FLOW_DIR)/4_scan.odb: $(call sum,flow/scan_stitch.tcl $(FLOW_DIR)/3_spares.odb) $(FLOW_COMMON)
	$(call PNR,flow/scan_stitch.tcl)

$(FLOW_DIR)/5_place.odb: $(call sum,flow/repair.tcl $(FLOW_DIR)/4_scan.odb) $(FLOW_COMMON)
	$(call PNR,flow/repair.tcl)

$(FLOW_DIR)/5_place.def $(FLOW_DIR)/5_place.v: $(FLOW_DIR)/5_place.odb

place: $(FLOW_DIR)/5_place.def

# layout from the clock tree on
$(FLOW_DIR)/6_cts.odb: $(call sum,flow/cts.tcl flow/scan_order.tcl $(FLOW_DIR)/5_place.odb) $(FLOW_COMMON)
	$(call PNR,flow/cts.tcl)

$(FLOW_DIR)/7_route.odb: $(call sum,flow/route.tcl $(FLOW_DIR)/6_cts.odb) $(FLOW_COMMON)
	$(call PNR,flow/route.tcl)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/7_route.odb

# The ECO reads its own copy of the routed database and rewrites final.* only
# where setup or hold still fails; its report is written either way. Its
# decisions and the last check rest on OpenROAD's extraction, as sign-off's
# do: the routed DEF is extracted before the ECO, and final.def after it and
# after the check, in sessions of their own. The route stage writes final.*
# too, so a changed route script takes the ECO stage again even where the
# routed database comes out the same.
# The last report and the clock report take a session a corner, as sign-off
# does, and each corner's log is kept.
define FINAL_REPORT
export PDET_CORNER=SS && $(call PNR,flow/final_report.tcl)
mv $(FLOW_DIR)/final_report.log $(FLOW_DIR)/final_report_SS.log
export PDET_CORNER=FF && $(call PNR,flow/final_report.tcl)
mv $(FLOW_DIR)/final_report.log $(FLOW_DIR)/final_report_FF.log
for mode in "" _shift; do \
  cat $(FLOW_DIR)/reports/timing_final$${mode}_SS.txt > $(FLOW_DIR)/reports/timing_final$${mode}.txt; \
  tail -n +2 $(FLOW_DIR)/reports/timing_final$${mode}_FF.txt >> $(FLOW_DIR)/reports/timing_final$${mode}.txt; \
done
endef
define CLOCK_REPORT
export PDET_CORNER=$(1) && $(call PNR,flow/clock_report.tcl)
mv $(FLOW_DIR)/clock_report.log $(FLOW_DIR)/clock_report_$(1).log
endef

EXTRACT = PLATFORM_DIR=$(PLATFORM_DIR) PDET_EXTRACT_DEF=$(1) PDET_EXTRACT_SPEF=$(2) \
	openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

$(FLOW_DIR)/reports/eco.txt: $(call sum,flow/route.tcl flow/eco.tcl flow/tree_balance.tcl flow/eco_setup.tcl flow/eco_common.tcl flow/extract.tcl flow/final_report.tcl $(FLOW_DIR)/7_route.odb) $(FLOW_COMMON)
	$(call EXTRACT,$(FLOW_DIR)/7_route.def,$(FLOW_DIR)/7_route_rcx.spef)
	$(call PNR,flow/eco.tcl)
	$(call EXTRACT,$(FLOW_DIR)/final.def,$(FLOW_DIR)/final.spef)
	$(call PNR,flow/eco_setup.tcl)
	$(call EXTRACT,$(FLOW_DIR)/final.def,$(FLOW_DIR)/final.spef)
	$(FINAL_REPORT)

$(FLOW_DIR)/final.gds: $(call sum,flow/gds.py) $(FLOW_DIR)/reports/eco.txt
	$(PYTHON) flow/gds.py $(FLOW_DIR) 2>&1 | tee $(FLOW_DIR)/gds.log

cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/reports/eco.txt
gds: $(FLOW_DIR)/final.gds
layout: gds

# timing and layout of the final database, then the decks on its GDS
signoff-layout: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,clocks,electrical,placement,macros,grid,routing --out $(BUILD)/signoff-layout

signoff-decks: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only drc,lvs --out $(BUILD)/signoff-decks

picture: $(FLOW_DIR)/5_place.png

$(FLOW_DIR)/5_place.png: $(call sum,flow/picture.tcl $(FLOW_DIR)/5_place.def)
	PDET_FLOW=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl

# the routed layout, small, as the README shows it
route-picture: $(FLOW_DIR)/final.png

$(FLOW_DIR)/final.png: $(call sum,flow/picture.tcl $(FLOW_DIR)/final.def)
	PDET_FLOW=$(FLOW_DIR) PDET_PICTURE_STAGE=final PDET_PICTURE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl

# the clk tree over the final layout
clock-picture: $(FLOW_DIR)/final_clock.png

$(FLOW_DIR)/final_clock.png: $(call sum,flow/picture.tcl $(FLOW_DIR)/final.def)
	PDET_FLOW=$(FLOW_DIR) PDET_PICTURE_STAGE=final PDET_PICTURE_CLOCK=clk QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl

# floorplan, spare and scan targets, with the check's own bad cases first
check-floorplan: $(FLOW_DIR)/5_place.def
	$(PYTHON) flow/check_floorplan.py --selftest
	$(PYTHON) flow/check_floorplan.py --spare-selftest $(FLOW_DIR)/5_place.def --spare-list $(FLOW_DIR)/reports/spares.rpt
	$(PYTHON) flow/check_floorplan.py --start $(FLOW_DIR)/1_swap.def --placed $(FLOW_DIR)/5_place.def \
	  --spare-list $(FLOW_DIR)/reports/spares.rpt

# targets that sign-off does not measure, with the check's own bad cases first
check-targets: $(FLOW_DIR)/5_place.def
	$(PYTHON) flow/check_targets.py --selftest
	$(PYTHON) flow/check_targets.py vt $(FLOW_DIR)/5_place.def --grade $(GRADE)

# clock skew and insertion delay at the port registers of the final layout,
# and the trees' latency at every register, gate and SRAM clock pin
# The corners run one after the other, each in a session of its own. TT gives
# the insertion delays for the integration notes only.
$(FLOW_DIR)/reports/clocks_ports.txt: $(call sum,flow/clock_report.tcl) $(FLOW_DIR)/reports/eco.txt $(FLOW_COMMON)
	$(call CLOCK_REPORT,SS)
	$(call CLOCK_REPORT,FF)
	$(call CLOCK_REPORT,TT)
	cat $(FLOW_DIR)/reports/clocks_ports_SS.txt $(FLOW_DIR)/reports/clocks_ports_FF.txt > $@

check-clocks: $(FLOW_DIR)/reports/clocks_ports.txt
	$(PYTHON) flow/check_targets.py --selftest
	$(PYTHON) flow/check_targets.py clocks $<

# the placed netlist against the RTL
equiv: $(FLOW_DIR)/5_place.v $(DESIGN)
	$(EQUIV) $(FLOW_DIR)/5_place.v $(EQUIV_DIR) $(SYNTH_DIR)/stages --design $(DESIGN)

# constraints and taps on the placed design
early: $(FLOW_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.def --out $(BUILD)/signoff-early

# what CI runs
test: model cases-check bench gradient-proof eco-bench eco-bench-selftest place check-floorplan check-targets equiv early scan-sim xprop grade-early pdet6-test

clean:
	rm -rf $(BUILD)/*

# scan shift through every chain of the latest netlist, with the check's own bad case first
SCAN_NETLIST = $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/5_place.v)
SCAN_DIR = $(BUILD)/scan

.PHONY: scan-sim xprop
scan-sim: $(SCAN_NETLIST)
	$(PYTHON) tests/scan/scan_sim.py --selftest --work $(SCAN_DIR) $(SCAN_NETLIST)
	$(PYTHON) tests/scan/scan_sim.py --work $(SCAN_DIR) $(SCAN_NETLIST)

# no control output unknown after reset, in four states
xprop: $(XPROP_NETLIST)
	$(XPROP)

# hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
VIEWS_DIR = $(FLOW_DIR)/views
CORNERS = SS TT FF

$(VIEWS_DIR)/pdet_%.lib: $(call sum,flow/views.tcl) $(FLOW_DIR)/reports/eco.txt $(FLOW_COMMON)
	export PDET_CORNER=$* && $(call PNR,flow/views.tcl)

# the whole sign-off of the three revisions and of the speed grade, and the
# project's own checks on each; SIGNOFF_FLAGS may add --record or --release
SIGNOFF_FLAGS ?=
ECO_FLOW = $(BUILD)/eco/flow

# Each sign-off run is a target of its own, so that make -j 2 runs two at a time
# once the layouts are built.
ifeq ($(OFFSETS),8)
SIGNOFF_RUNS = pdet-base pdet-eco pdet-metal pdet_1100
SIGNOFF_PROOFS = eco-equiv metal-equiv
SIGNOFF_OWN_CHECKS = own-checks own-checks-eco own-checks-metal grade-own-checks
else
SIGNOFF_RUNS = pdet6-base pdet6-eco
SIGNOFF_PROOFS = eco-equiv
SIGNOFF_OWN_CHECKS = own-checks own-checks-eco
endif
SIGNOFF_CONFIG_pdet-base = signoff/pdet.toml
SIGNOFF_CONFIG_pdet-eco = signoff/pdet.toml -D variant=eco
SIGNOFF_CONFIG_pdet-metal = signoff/pdet.toml -D variant=metal
SIGNOFF_CONFIG_pdet_1100 = signoff/pdet_1100.toml
SIGNOFF_CONFIG_pdet6-base = signoff/pdet6.toml
SIGNOFF_CONFIG_pdet6-eco = signoff/pdet6.toml -D variant=eco

signoff: $(addprefix signoff-run-,$(SIGNOFF_RUNS))
	$(MAKE) $(SIGNOFF_OWN_CHECKS)

$(addprefix signoff-run-,$(SIGNOFF_RUNS)): signoff-run-%: handoff $(SIGNOFF_PROOFS)
	signoff run $(SIGNOFF_CONFIG_$*) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

# floorplan and scan, threshold share, port-register clocks, scan shift and four-state reset
own-checks: $(FLOW_DIR)/final.def $(FLOW_DIR)/reports/clocks_ports.txt
	$(PYTHON) flow/check_floorplan.py --start $(FLOW_DIR)/1_swap.def --placed $(FLOW_DIR)/final.def \
	  --spare-list $(FLOW_DIR)/reports/spares.rpt
	$(PYTHON) flow/check_targets.py vt $(FLOW_DIR)/final.def --grade $(GRADE)
	$(PYTHON) flow/check_targets.py hold $(FLOW_DIR)/final.def --grade $(GRADE)
	$(PYTHON) flow/check_targets.py setup $(FLOW_DIR)/reports/timing_final.txt --grade $(GRADE) --offsets $(OFFSETS)
	$(PYTHON) flow/check_targets.py tree $(FLOW_DIR)/reports/tree_built.txt $(FLOW_DIR)/final.def
	$(PYTHON) flow/check_targets.py latency $(FLOW_DIR)/reports/clocks_tree_SS.txt --grade $(GRADE) --offsets $(OFFSETS)
	$(PYTHON) flow/check_targets.py overflow $(FLOW_DIR)/reports/overflow.txt
	$(if $(filter 6,$(OFFSETS)),$(PYTHON) flow/check_targets.py strip $(FLOW_DIR)/reports/overflow.txt \
	  $(FLOW_DIR)/reports/congestion_repair.rpt $(FLOW_DIR)/reports/floorplan.rpt)
	$(PYTHON) flow/check_targets.py slew $(FLOW_DIR)/reports/slew.txt
	$(MAKE) check-clocks scan-sim xprop

own-checks-eco: $(ECO_FLOW)/final.def $(ECO_FLOW)/reports/clocks_ports.txt $(BUILD)/eco/design.json
	$(PYTHON) flow/check_floorplan.py --start $(FLOW_DIR)/1_swap.def --placed $(ECO_FLOW)/final.def --spare-list $(FLOW_DIR)/reports/spares.rpt
	$(PYTHON) flow/check_targets.py vt $(ECO_FLOW)/final.def --grade $(GRADE)
	$(PYTHON) flow/check_targets.py hold $(ECO_FLOW)/final.def --grade $(GRADE)
	$(PYTHON) flow/check_targets.py setup $(ECO_FLOW)/reports/timing_final.txt --grade $(GRADE) --offsets $(OFFSETS)
	$(PYTHON) flow/check_targets.py tree $(FLOW_DIR)/reports/tree_built.txt $(ECO_FLOW)/final.def
	$(PYTHON) flow/check_targets.py latency $(ECO_FLOW)/reports/clocks_tree_SS.txt --grade $(GRADE) --offsets $(OFFSETS)
	$(PYTHON) flow/check_targets.py clocks $(ECO_FLOW)/reports/clocks_ports.txt
	$(PYTHON) tests/scan/scan_sim.py --work $(BUILD)/eco/scan --report $(FLOW_DIR)/reports/scan_chains.rpt $(ECO_FLOW)/final.v
	$(MAKE) xprop XPROP_NETLIST=$(ECO_FLOW)/final.v XPROP_DIR=$(BUILD)/eco/xprop XPROP_DESIGN=$(BUILD)/eco/design.json

.PHONY: own-checks own-checks-eco
.PHONY: handoff signoff $(addprefix signoff-run-,$(SIGNOFF_RUNS))

# rules kept in their own files
include $(sort $(wildcard mk/*.mk))
