SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include flow/kit.mk
include tools/flow.mk
-include model/model.mk

NUM_CORES ?= 8
export NUM_CORES
BUILD := build
KEY := scripts/content_key.sh

PART := $(BUILD)/tsb_part
TOP := $(BUILD)/tsb_top
PART_RTL := $(shell jq -r '.files[]' designs/tsb_part.json)
TOP_RTL := $(shell jq -r '.files[]' design.json)

# views that the top's floorplan reads
PART_FP_DEF := $(PART)/floorplan.def
PART_PLACED_DEF := $(PART)/place.def
PART_LEF := $(PART)/tsb_part.lef
TOP_NETLIST := $(TOP)/synth.v

.PHONY: all part top ci FORCE
all: part top
part: part-place part-check part-image
top: top-synth
ci: function eco1-function part-place part-check part-check-test part-flow-test part-early part-equivalence \
  top-early scan-link-proof-test cell-classes-test

# settings of each level, seen by every run whose target lies in its folder
$(PART)/%: export DESIGN_NAME := tsb_part
$(PART)/%: export RESULTS_DIR := $(PART)
$(PART)/%: export REPORTS_DIR := $(PART)/reports
$(PART)/%: export SDC_FILE := constraints/tsb_part.sdc
$(PART)/%: export MACRO_LEFS := $(call macro_lefs,$(PART_MACROS))
$(PART)/%: export MACRO_LIB_FILES := $(call macro_libs,$(PART_MACROS))
$(PART)/%: export BLACKBOXES :=
$(PART)/%: export FLOW_SETTINGS := flow/part/settings.tcl

$(TOP)/%: export DESIGN_NAME := tsb_top
$(TOP)/%: export RESULTS_DIR := $(TOP)
$(TOP)/%: export REPORTS_DIR := $(TOP)/reports
$(TOP)/%: export SDC_FILE := constraints/tsb_top.sdc
$(TOP)/%: export MACRO_LEFS := $(call macro_lefs,$(TOP_MACROS))
$(TOP)/%: export MACRO_LIB_FILES := $(call macro_libs,$(TOP_MACROS))
$(TOP)/%: export BLACKBOXES := tsb_part

KIT_SETTINGS = $(PLATFORM_DIR) $(VT_FLAVORS) $(DONT_USE_CELLS)

# each stage below is redone when the key of its inputs changes, and the key is rewritten only then

# synthesis
SYNTH_INPUTS := tools/synth.tcl tools/flow.mk flow/kit.mk
$(PART)/keys/synth.key: $(PART_RTL) constraints/tsb_part.sdc $(SYNTH_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(SYNTHESIS_VERSION) $(KIT_SETTINGS) $(PART_MACROS)
$(TOP)/keys/synth.key: $(TOP_RTL) constraints/tsb_top.sdc $(SYNTH_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(SYNTHESIS_VERSION) $(KIT_SETTINGS) $(TOP_MACROS)

# synthesis reads a copy of the RTL, which the equivalence check then takes as its reference
$(BUILD)/%/synth.v: $(BUILD)/%/keys/synth.key
	@mkdir -p $(@D)/logs $(@D)/reports
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(if $(filter $(PART)/%,$@),$(PART_RTL),$(TOP_RTL)) $(@D)/rtl/
	VERILOG_FILES="$(addprefix $(@D)/rtl/,$(notdir $(if $(filter $(PART)/%,$@),$(PART_RTL),$(TOP_RTL))))" \
	  $(SYNTHESIS) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }
	scripts/cell_counts.sh $@ | tee $(@D)/reports/synth_counts.txt

# partition floorplan with its sram columns, pins, taps, power grid and scan flip-flops
LAYOUT_COMMON := flow/common.tcl flow/part/settings.tcl tools/flow.mk tools/layout_hooks.tcl flow/kit.mk flow/clock_routing.tcl
$(PART)/keys/floorplan.key: $(PART)/synth.v constraints/tsb_part.sdc $(LAYOUT_COMMON) \
  flow/part/floorplan.tcl flow/part/pins.tcl flow/part/pdn.tcl flow/scan_swap.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS) $(PART_MACROS)
$(PART)/floorplan.odb: $(PART)/keys/floorplan.key
	@mkdir -p $(@D)/logs
	NETLIST=$(PART)/synth.v $(LAYOUT) flow/part/floorplan.tcl > $(@D)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/logs/floorplan.log; exit 1; }
$(PART)/floorplan.def $(PART)/floorplan.v: $(PART)/floorplan.odb

# partition placement with the scan chains, repair, legal places and timing at the slow corner
$(PART)/keys/place.key: $(PART)/floorplan.odb constraints/tsb_part.sdc $(LAYOUT_COMMON) \
  flow/part/place.tcl flow/scan_stitch.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(PART)/place.odb: $(PART)/keys/place.key
	@mkdir -p $(@D)/logs
	FLOORPLAN=$(PART)/floorplan.odb $(LAYOUT) flow/part/place.tcl > $(@D)/logs/place.log 2>&1 \
	  || { tail -20 $(@D)/logs/place.log; exit 1; }
	grep -E '^(timing|utilization|scan):' $(@D)/logs/place.log
	scripts/cell_counts.sh $(PART)/place.v | tee $(@D)/reports/place_counts.txt
$(PART)/place.def $(PART)/place.v: $(PART)/place.odb

# floorplan and scan targets, and the same check seen to fail on a placement with planted faults
$(PART)/keys/check.key: $(PART)/place.def scripts/check_floorplan.tcl flow/part/settings.tcl tests/cases/floorplan_faults.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) --
$(PART)/check_floorplan.txt: $(PART)/keys/check.key
	LAYOUT_DEF=$(PART)/place.def $(OPENROAD) -exit scripts/check_floorplan.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep -E '^[a-z_0-9]+ +(pass|FAIL) |^check_floorplan' $@.log | tee $@
$(PART)/check_floorplan_faults.txt: $(PART)/keys/check.key
	LAYOUT_DEF=$(PART)/place.def FAULTY_DEF=$(PART)/faulty.def $(OPENROAD) -exit tests/cases/floorplan_faults.tcl > $@.log 2>&1
	if LAYOUT_DEF=$(PART)/faulty.def $(OPENROAD) -exit scripts/check_floorplan.tcl >> $@.log 2>&1; then \
	  echo "check_floorplan passed a placement with planted faults"; exit 1; fi
	grep -E '^(pin_edge|macros|scan_chains) +FAIL ' $@.log | tee $@
	test $$(wc -l < $@) -eq 3

# the flow's own checks, each seen to stop on a placement with one planted fault
$(PART)/keys/flow_faults.key: $(PART)/place.odb flow/common.tcl tests/cases/flow_faults.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION)
$(PART)/flow_faults.txt: $(PART)/keys/flow_faults.key
	REPORTS_DIR=$(PART)/faults RESULTS_DIR=$(PART)/faults PLACED_DB=$(PART)/place.odb \
	  $(LAYOUT) tests/cases/flow_faults.tcl > $(PART)/logs/flow_faults.log 2>&1 || { cat $(PART)/logs/flow_faults.log; exit 1; }
	grep '^flow_faults:' $(PART)/logs/flow_faults.log | tee $@

# the figures behind the first budget set of doc/budgets.rst
$(PART)/budgets.txt: $(PART)/floorplan.def scripts/port_budgets.tcl flow/part/settings.tcl
	LAYOUT_DEF=$(PART)/floorplan.def $(OPENROAD) -exit scripts/port_budgets.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep -E '^[a-z_]+ +(input|output|dir) ' $@.log | tee $@
$(PART)/wire_delay.txt: scripts/wire_delay.tcl
	WORK_DIR=$(PART)/wire_delay $(OPENROAD) -exit scripts/wire_delay.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep -A20 '^spacing_um' $@.log | tee $@

# layout picture
$(PART)/keys/image.key: $(PART)/place.def scripts/layout_image.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) --
$(PART)/place.png: $(PART)/keys/image.key
	LAYOUT_DEF=$(PART)/place.def IMAGE=$(PART)/place_full.png IMAGE_WIDTH=600 \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(PART)/logs/image.log 2>&1
	convert $(PART)/place_full.png -colors 16 $@

# constraints and taps before routing, in every mode and corner
$(PART)/keys/early.key: $(PART)/place.def signoff/tsb_part.toml signoff/tsb_part_common.toml constraints/tsb_part.sdc constraints/tsb_part_shift.sdc FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(shell signoff --version 2>/dev/null)
$(PART)/early.txt: $(PART)/keys/early.key
	signoff run signoff/tsb_part.toml -j $(NUM_CORES) --early $(PART)/place.def --out $(PART)/early | tee $@
$(TOP)/keys/early.key: $(TOP)/synth.v signoff/tsb_top.toml signoff/tsb_top_common.toml constraints/tsb_top.sdc constraints/tsb_top_shift.sdc FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(shell signoff --version 2>/dev/null)
$(TOP)/early.txt: $(TOP)/keys/early.key
	signoff run signoff/tsb_top.toml -j $(NUM_CORES) --early $(TOP)/synth.v --out $(TOP)/early | tee $@

# lock, design description, bench and mutants of both levels
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
.PHONY: function part-function top-function
function: part-function top-function
part-function:
	signoff run signoff/tsb_part.toml --only $(FUNCTION_CHECKS) -j $(NUM_CORES) --out $(BUILD)/function/tsb_part
top-function:
	signoff run signoff/tsb_top.toml --only $(FUNCTION_CHECKS) -j $(NUM_CORES) --out $(BUILD)/function/tsb_top

# clock tree with the srams clocked ahead of their registers, then setup and hold repair in both modes
PART_SHIFT_SDC := constraints/tsb_part_shift.sdc
PART_STAGE = SHIFT_SDC_FILE=$(PART_SHIFT_SDC)
$(PART)/keys/cts.key: $(PART)/place.odb constraints/tsb_part.sdc $(PART_SHIFT_SDC) $(LAYOUT_COMMON) \
  flow/part/scenes.tcl flow/part/cts.tcl flow/bank_clocks.tcl flow/scan_reorder.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(PART)/cts.odb: $(PART)/keys/cts.key
	@mkdir -p $(@D)/logs $(@D)/reports
	$(PART_STAGE) PLACED_DB=$(PART)/place.odb $(LAYOUT) flow/part/cts.tcl > $(@D)/logs/cts.log 2>&1 \
	  || { tail -20 $(@D)/logs/cts.log; exit 1; }
	grep -E '^(timing|cts|bank clocks):' $(@D)/logs/cts.log
	scripts/cell_counts.sh $(PART)/cts.v | tee $(@D)/reports/cts_counts.txt
$(PART)/cts.def $(PART)/cts.v: $(PART)/cts.odb

# global route with repair on the routes; overflow stops it, with the congestion map in the reports
$(PART)/keys/groute.key: $(PART)/cts.odb constraints/tsb_part.sdc $(PART_SHIFT_SDC) $(LAYOUT_COMMON) \
  flow/part/scenes.tcl flow/part/groute.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(PART)/groute.odb: $(PART)/keys/groute.key
	$(PART_STAGE) CTS_DB=$(PART)/cts.odb $(LAYOUT) flow/part/groute.tcl > $(@D)/logs/groute.log 2>&1 \
	  || { grep -E '^groute:|GRT-0' $(@D)/logs/groute.log | tail -20; exit 1; }
	grep -E '^(timing|groute):|overflow' $(@D)/logs/groute.log
	scripts/cell_counts.sh $(PART)/groute.v | tee $(@D)/reports/groute_counts.txt
$(PART)/groute.def $(PART)/groute.v: $(PART)/groute.odb

# detailed route, then timing on extracted wires
$(PART)/keys/route.key: $(PART)/groute.odb constraints/tsb_part.sdc $(PART_SHIFT_SDC) $(LAYOUT_COMMON) \
  flow/part/scenes.tcl flow/part/route.tcl flow/extraction.tcl flow/spef.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(PART)/route.odb: $(PART)/keys/route.key
	$(PART_STAGE) GROUTE_DB=$(PART)/groute.odb $(LAYOUT) flow/part/route.tcl > $(@D)/logs/route.log 2>&1 \
	  || { tail -20 $(@D)/logs/route.log; exit 1; }
	grep -E '^(timing|route):' $(@D)/logs/route.log
$(PART)/route.def $(PART)/route.v: $(PART)/route.odb

# hold and setup repaired on the extracted routes, with only the new and changed cells routed again
$(PART)/keys/eco.key: $(PART)/route.odb constraints/tsb_part.sdc $(PART_SHIFT_SDC) $(LAYOUT_COMMON) \
  flow/part/scenes.tcl flow/part/eco.tcl flow/extraction.tcl flow/spef.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(PART)/eco.odb: $(PART)/keys/eco.key
	$(PART_STAGE) ROUTED_DB=$(PART)/route.odb $(LAYOUT) flow/part/eco.tcl > $(@D)/logs/eco.log 2>&1 \
	  || { tail -20 $(@D)/logs/eco.log; exit 1; }
	grep -E '^(timing|eco):' $(@D)/logs/eco.log
	scripts/cell_counts.sh $(PART)/eco.v | tee $(@D)/reports/eco_counts.txt
$(PART)/eco.def $(PART)/eco.v: $(PART)/eco.odb

# fillers, the final database, DEF and netlist, and parasitics with the cut resistances
PART_FINAL := $(PART)/final
$(PART)/keys/final.key: $(PART)/eco.odb constraints/tsb_part.sdc $(PART_SHIFT_SDC) $(LAYOUT_COMMON) \
  flow/part/scenes.tcl flow/part/final.tcl flow/part/final_timing.tcl flow/bank_clocks.tcl flow/spef.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(PART_FINAL)/tsb_part.odb: $(PART)/keys/final.key
	@mkdir -p $(@D)
	$(PART_STAGE) RESULTS_DIR=$(@D) ECO_DB=$(PART)/eco.odb $(LAYOUT) flow/part/final.tcl > $(PART)/logs/final.log 2>&1 \
	  || { tail -20 $(PART)/logs/final.log; exit 1; }
	MACRO_LEFS="$(call macro_lefs,$(PART_MACROS))" LAYOUT_DEF=$(@D)/tsb_part.def SPEF_OUT=$(@D)/tsb_part.spef \
	  $(OPENROAD) -exit flow/spef.tcl > $(PART)/logs/final_spef.log 2>&1 || { tail -20 $(PART)/logs/final_spef.log; exit 1; }
	$(PART_STAGE) FINAL_DB=$@ FINAL_SPEF=$(@D)/tsb_part.spef $(LAYOUT) flow/part/final_timing.tcl \
	  > $(PART)/logs/final_timing.log 2>&1 || { tail -20 $(PART)/logs/final_timing.log; exit 1; }
	grep -E '^(timing|bank clocks):' $(PART)/logs/final_timing.log
$(PART_FINAL)/tsb_part.def $(PART_FINAL)/tsb_part.v $(PART_FINAL)/tsb_part.spef: $(PART_FINAL)/tsb_part.odb

# the stream, with the kit's cell layouts merged in and the srams as black boxes
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(PART)/keys/gds.key: $(PART_FINAL)/tsb_part.def flow/part/gds.py FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(shell $(KLAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)') $(CELL_GDS)
$(PART_FINAL)/tsb_part.gds: $(PART)/keys/gds.key
	CELL_GDS="$(CELL_GDS)" $(KLAYOUT_PYTHON) flow/part/gds.py $(PART_FINAL)/tsb_part.def $@ > $(PART)/logs/gds.log 2>&1 \
	  || { tail -20 $(PART)/logs/gds.log; exit 1; }
	cat $(PART)/logs/gds.log

# hand-off views: the abstract with the m6 bands and straps open, and one timing view per corner and mode,
# each written in a session of its own with only that corner's libraries
view_libs = $(if $(filter ss,$(1)),$(SLOW_LIB_FILES),$(if $(filter ff,$(1)),$(FAST_LIB_FILES),$(call cell_libs,TT)))
VIEW_SCRIPTS := flow/part/abstract.tcl flow/part/timing_model.tcl flow/part/scan_arcs.py constraints/tsb_part.sdc \
  $(PART_SHIFT_SDC) $(LAYOUT_COMMON)
VIEW_CORNERS := ss tt ff
view_corner = $(word 1,$(subst _, ,$(1)))
view_mode = $(word 2,$(subst _, ,$(1)))

# early views from the clock tree, so that the top can go ahead before the partition is routed. They
# stand in the views folder only until the routed views are there.
$(PART)/keys/early_views.key: $(PART)/cts.odb $(VIEW_SCRIPTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(PART)/early_views/early.txt: $(PART)/keys/early_views.key
	@mkdir -p $(@D) $(PART)/logs $(PART)/views
	VIEW_DB=$(PART)/cts.odb VIEW_LEF=$(@D)/tsb_part.lef $(LAYOUT) flow/part/abstract.tcl \
	  > $(PART)/logs/early_abstract.log 2>&1 || { tail -20 $(PART)/logs/early_abstract.log; exit 1; }
	$(PART_STAGE) VIEW_MODE=shift VIEW_DB=$(PART)/cts.odb VIEW_LIB=$(@D)/tsb_part_ss_shift.lib \
	  VIEW_LIB_FILES="$(call view_libs,ss)" $(LAYOUT) flow/part/timing_model.tcl > $(PART)/logs/early_timing_model.log 2>&1 \
	  || { tail -20 $(PART)/logs/early_timing_model.log; exit 1; }
	flow/part/scan_arcs.py $(@D)/tsb_part_ss_shift.lib $(@D)/tsb_part_ss.lib >> $(PART)/logs/early_timing_model.log
	if [ ! -f $(PART)/views/tsb_part_ff.lib ]; then cp $(@D)/tsb_part.lef $(@D)/tsb_part_ss.lib $(PART)/views/; fi
	grep -h -E '^(abstract|timing_model|scan_arcs):' $(PART)/logs/early_abstract.log $(PART)/logs/early_timing_model.log | tee $@

# views of the routed partition, which replace the early ones
$(PART)/keys/views.key: $(PART_FINAL)/tsb_part.odb $(PART_FINAL)/tsb_part.spef $(VIEW_SCRIPTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(PART)/views/tsb_part.lef: $(PART)/keys/views.key
	@mkdir -p $(@D)
	VIEW_DB=$(PART_FINAL)/tsb_part.odb VIEW_LEF=$@ $(LAYOUT) flow/part/abstract.tcl > $(PART)/logs/abstract.log 2>&1 \
	  || { tail -20 $(PART)/logs/abstract.log; exit 1; }
	grep '^abstract:' $(PART)/logs/abstract.log
MODE_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,func shift,$(PART)/views/tsb_part_$(corner)_$(mode).lib))
$(MODE_VIEWS): $(PART)/views/tsb_part_%.lib: $(PART)/keys/views.key
	@mkdir -p $(@D)
	$(PART_STAGE) VIEW_MODE=$(call view_mode,$*) VIEW_DB=$(PART_FINAL)/tsb_part.odb VIEW_SPEF=$(PART_FINAL)/tsb_part.spef \
	  VIEW_LIB=$@ VIEW_LIB_FILES="$(call view_libs,$(call view_corner,$*))" \
	  $(LAYOUT) flow/part/timing_model.tcl > $(PART)/logs/timing_model_$*.log 2>&1 \
	  || { tail -20 $(PART)/logs/timing_model_$*.log; exit 1; }
	grep '^timing_model:' $(PART)/logs/timing_model_$*.log

# the registers' mean insertion delay of each corner, written by the session of its shift view
$(PART)/views/tsb_part_%.latency: $(PART)/views/tsb_part_%_shift.lib
	test -s $@

# the view that the top reads in both modes: the shift view, whose scan_in checks hold only with scan_en at 1
CORNER_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(PART)/views/tsb_part_$(corner).lib)
$(CORNER_VIEWS): $(PART)/views/tsb_part_%.lib: $(PART)/views/tsb_part_%_shift.lib
	flow/part/scan_arcs.py $< $@

# the slow view that the top's flow closes against, with the partition's ports moved to their budgets
$(PART)/views/tsb_part_ss_budget.lib: $(PART)/views/tsb_part_ss.lib constraints/tsb_part.sdc flow/part/budget_view.py
	flow/part/budget_view.py $< constraints/tsb_part.sdc $@
PART_VIEWS := $(PART)/views/tsb_part.lef $(MODE_VIEWS) $(CORNER_VIEWS) $(PART)/views/tsb_part_ss_budget.lib \
  $(foreach corner,$(VIEW_CORNERS),$(PART)/views/tsb_part_$(corner).latency)

# routed layout picture
$(PART)/keys/route_image.key: $(PART_FINAL)/tsb_part.def scripts/layout_image.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) --
$(PART)/route.png: $(PART)/keys/route_image.key
	LAYOUT_DEF=$(PART_FINAL)/tsb_part.def IMAGE=$(PART)/route_full.png IMAGE_WIDTH=600 \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(PART)/logs/route_image.log 2>&1
	convert $(PART)/route_full.png -colors 16 $@

include tools/equivalence.mk
include tools/simulation.mk

# scan flush through every chain of the partition and of the top, with cell models made from the kit's
# liberty, and the partition check seen to fail on netlists with planted chain faults
PART_SCAN_NETLIST ?= $(PART)/place.v
TOP_SCAN_NETLIST ?= $(TOP)/scan.v
SCAN_FLUSH := scripts/scan_flush.py tests/cases/scan_flush_tb.sv $(SIMULATION_MODELS) tools/simulation.mk
SCAN_OPTIONS = --liberty $(SLOW_LIB_FILES) $(call macro_libs,$(PART_MACROS) $(TOP_MACROS)) \
  --model $(SIMULATION_MODELS) --bench tests/cases/scan_flush_tb.sv --simulator "$(SCAN_SIMULATION)"
$(PART)/scan_flush.txt: $(PART_SCAN_NETLIST) $(SCAN_FLUSH)
	scripts/scan_flush.py --top tsb_part --netlist $(PART_SCAN_NETLIST) $(SCAN_OPTIONS) --work $(PART)/scan_flush \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }
	cat $@.log > $@
$(TOP)/scan_flush.txt: $(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST) $(SCAN_FLUSH)
	scripts/scan_flush.py --top tsb_top --netlist $(TOP_SCAN_NETLIST) --netlist $(PART_SCAN_NETLIST) $(SCAN_OPTIONS) \
	  --work $(TOP)/scan_flush > $@.log 2>&1 || { cat $@.log; exit 1; }
	cat $@.log > $@
$(PART)/scan_flush_faults.txt: $(PART_SCAN_NETLIST) $(SCAN_FLUSH) tests/cases/scan_faults.py
	rm -rf $(PART)/scan_faults
	tests/cases/scan_faults.py --top tsb_part --netlist $(PART_SCAN_NETLIST) $(SCAN_OPTIONS) --out $(PART)/scan_faults \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep '^scan_faults:' $@.log > $@

# the partition view's scan_in checks hold only with scan_en at 1, and the functional view has none. Both rest
# on this: every load of a partition scan input is a scan data pin enabled by scan_en, and the same check
# must fail on a netlist with a planted leak
SCAN_LINK_NETLIST ?= $(PART_FINAL)/tsb_part.v
$(PART)/scan_link_proof.txt: $(SCAN_LINK_NETLIST) scripts/scan_link_proof.py
	scripts/scan_link_proof.py $(SCAN_LINK_NETLIST) tsb_part | tee $@.log
	mv $@.log $@
$(BUILD)/scan_link_proof_faults.txt: scripts/scan_link_proof.py tests/cases/scan_link_fault.v
	@mkdir -p $(@D)
	if scripts/scan_link_proof.py tests/cases/scan_link_fault.v tsb_part > $@.log 2>&1; then \
	  cat $@.log; echo "scan_link_proof passed a netlist with a planted leak"; exit 1; fi
	grep 'FAIL' $@.log | tee $@

.PHONY: part-scan-flush top-scan-flush reset-xcheck part-scan-flush-test reset-xcheck-test dft-test
.PHONY: scan-link-proof scan-link-proof-test
scan-link-proof: $(PART)/scan_link_proof.txt
scan-link-proof-test: $(BUILD)/scan_link_proof_faults.txt
part-scan-flush: $(PART)/scan_flush.txt
top-scan-flush: $(TOP)/scan_flush.txt
reset-xcheck: $(RESET_XCHECK)/top.txt $(RESET_XCHECK)/part.txt
part-scan-flush-test: $(PART)/scan_flush_faults.txt
reset-xcheck-test: $(RESET_XCHECK)/faults.txt
dft-test: part-scan-flush-test reset-xcheck-test scan-link-proof-test

.PHONY: part-synth part-floorplan part-place part-check part-check-test part-flow-test part-image part-early part-equivalence
.PHONY: part-budgets top-synth top-early clean-part clean-top
.PHONY: part-cts part-groute part-route part-early-views part-eco part-final part-gds part-views part-layout part-route-image
part-synth: $(PART)/synth.v
part-floorplan: $(PART)/floorplan.odb
part-place: $(PART)/place.odb
part-check: $(PART)/check_floorplan.txt
part-check-test: $(PART)/check_floorplan_faults.txt
part-flow-test: $(PART)/flow_faults.txt
part-image: $(PART)/place.png
part-budgets: $(PART)/wire_delay.txt $(PART)/budgets.txt
part-cts: $(PART)/cts.odb
part-groute: $(PART)/groute.odb
part-route: $(PART)/route.odb
part-early-views: $(PART)/early_views/early.txt
part-eco: $(PART)/eco.odb
part-final: $(PART_FINAL)/tsb_part.odb
part-gds: $(PART_FINAL)/tsb_part.gds
part-views: $(PART_VIEWS)
part-layout: $(PART_FINAL)/tsb_part.gds $(PART_VIEWS)
part-route-image: $(PART)/route.png
part-early: $(PART)/early.txt
part-equivalence: $(PART)/equivalence.pass
top-synth: $(TOP)/synth.v
top-early: $(TOP)/early.txt

clean-part:
	rm -rf $(PART)
clean-top:
	rm -rf $(TOP)

FORCE:

-include flow/top/top.mk
include flow/targets.mk
include flow/flat.mk
include flow/risks.mk
include flow/cells.mk
include flow/repairs.mk
include flow/clocks.mk
include flow/handoff.mk
include flow/eco1/eco1.mk

# every level to GDS, the change of release 1.3 on the routed partition, the whole sign-off run of each level
# and of each change configuration, then the project's own checks of both. A release run
# passes SIGNOFF_FLAGS=--record, and the release bars (signoff run --release) follow in runs of their own,
# since the command takes --record and --release only apart.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(NUM_CORES)
# The top is laid out in a second make, which finds the partition's views that the first one wrote. Every
# sign-off run and own check runs even where an earlier one fails, and the make fails at the end.
.PHONY: signoff
signoff:
	$(MAKE) part-layout
	$(MAKE) top-gds
	$(MAKE) eco1-layout
	status=0; \
	for config in tsb_part tsb_top tsb_part_eco1 tsb_top_eco1; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) -k -j4 part-check part-scan-flush top-scan-flush reset-xcheck scan-link-proof dft-test targets \
	  targets-test flat-timing flat-timing-test part-cell-classes top-cell-classes cell-classes-test top-clock-sinks \
	  PART_SCAN_NETLIST=$(PART_FINAL)/tsb_part.v TOP_SCAN_NETLIST=$(TOP)/final/tsb_top.v || status=1; \
	$(MAKE) eco1-checks || status=1; \
	exit $$status
