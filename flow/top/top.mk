# top floorplan through the assembled GDS, and the floorplan's IR analysis of both levels; included by the
# Makefile, whose variables (LAYOUT, OPENROAD, KEY, PART, TOP, ...) it uses

TOP_FLOW := flow/common.tcl tools/flow.mk tools/layout_hooks.tcl flow/kit.mk flow/clock_routing.tcl
PART_VIEWS = MACRO_LEFS="$(call macro_lefs,$(PART_MACROS))"

# the top is laid out with the partition's hand-off abstract once the partition flow has written it, and
# with the abstract of the placed partition until then
TOP_PART_LEF := $(if $(wildcard $(PART)/views/tsb_part.lef),$(PART)/views/tsb_part.lef,$(PART_LEF))

# partition abstract, with the reserved M6 bands open and the supply straps in segments
$(PART)/keys/abstract.key: $(PART_PLACED_DEF) flow/top/abstract.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION)
$(PART_LEF): $(PART)/keys/abstract.key
	@mkdir -p $(PART)/logs
	PART_DEF=$(PART_PLACED_DEF) PART_LEF=$@ $(LAYOUT) flow/top/abstract.tcl > $(PART)/logs/abstract.log 2>&1 \
	  || { tail -20 $(PART)/logs/abstract.log; exit 1; }
	grep '^abstract:' $(PART)/logs/abstract.log

# top floorplan: outline from the abstract, partitions, spill banks, pins, taps and the power grid
$(TOP)/keys/floorplan.key: $(TOP_NETLIST) $(TOP_PART_LEF) constraints/tsb_top.sdc $(TOP_FLOW) \
  flow/top/floorplan.tcl flow/top/pdn.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS) $(TOP_MACROS) $(TOP_CHANNEL_HEIGHT)
$(TOP)/floorplan.odb: $(TOP)/keys/floorplan.key
	@mkdir -p $(@D)/logs
	NETLIST=$(TOP_NETLIST) PART_LEF=$(TOP_PART_LEF) $(if $(TOP_CHANNEL_HEIGHT),TOP_CHANNEL_HEIGHT=$(TOP_CHANNEL_HEIGHT)) \
	  $(LAYOUT) flow/top/floorplan.tcl > $(@D)/logs/floorplan.log 2>&1 || { tail -20 $(@D)/logs/floorplan.log; exit 1; }
	grep -E '^(floorplan|pdn):' $(@D)/logs/floorplan.log
$(TOP)/floorplan.def $(TOP)/floorplan.v: $(TOP)/floorplan.odb

# placement of the top's own cells around the partition abstracts
$(TOP)/keys/place.key: $(TOP)/floorplan.odb constraints/tsb_top.sdc $(PART_LIB_SLOW) $(TOP_FLOW) flow/top/place.tcl \
  flow/top/repeaters.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(TOP)/place.odb: $(TOP)/keys/place.key
	@mkdir -p $(@D)/logs
	FLOORPLAN=$(TOP)/floorplan.odb PART_LEF=$(TOP_PART_LEF) PART_LIB_SLOW="$(PART_LIB_SLOW)" $(LAYOUT) flow/top/place.tcl > $(@D)/logs/place.log 2>&1 \
	  || { tail -20 $(@D)/logs/place.log; exit 1; }
	grep -E '^(timing|utilization):' $(@D)/logs/place.log
$(TOP)/place.def $(TOP)/place.v: $(TOP)/place.odb

# scan at the top: scan flip-flops, the top's segment of every chain ahead of the partitions' and the
# scan enable's buffer tree
$(TOP)/keys/scan.key: $(TOP)/place.odb constraints/tsb_top.sdc $(PART_LIB_SLOW) $(TOP_FLOW) flow/scan_swap.tcl \
  flow/top/scan.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(TOP)/scan.odb: $(TOP)/keys/scan.key
	@mkdir -p $(@D)/logs
	PLACED_DB=$(TOP)/place.odb PART_LIB_SLOW="$(PART_LIB_SLOW)" $(LAYOUT) flow/top/scan.tcl > $(@D)/logs/scan.log 2>&1 \
	  || { tail -20 $(@D)/logs/scan.log; exit 1; }
	grep -E '^(scan|timing):' $(@D)/logs/scan.log
$(TOP)/scan.def $(TOP)/scan.v: $(TOP)/scan.odb

# timing views of the partition, one for each corner, once the partition flow has written them. At the
# slow corner the flow reads the view with the ports moved to their budgets, so that the top closes its
# side of each interface against the one budget set.
PART_LIB_SLOW ?= $(wildcard $(PART)/views/tsb_part_ss_budget.lib)
PART_LIB_FAST ?= $(wildcard $(PART)/views/tsb_part_ff.lib)
TOP_SHIFT_SDC := constraints/tsb_top_shift.sdc
PART_LATENCIES := $(PART)/views/tsb_part_ss.latency $(PART)/views/tsb_part_ff.latency
TOP_STAGE = SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) PART_LIB_SLOW="$(PART_LIB_SLOW)" PART_LIB_FAST="$(PART_LIB_FAST)"
TOP_MODES := constraints/tsb_top.sdc $(TOP_SHIFT_SDC) flow/top/scenes.tcl

# clock tree of the top's registers and the spill banks against the partitions' insertion delay, then
# setup and hold repair at the slow corner
$(TOP)/keys/cts.key: $(TOP)/scan.odb $(TOP_MODES) $(PART_LIB_SLOW) $(PART_LIB_FAST) $(PART_LATENCIES) $(TOP_FLOW) \
  flow/top/cts.tcl \
  flow/bank_clocks.tcl flow/scan_reorder.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(TOP)/cts.odb: $(TOP)/keys/cts.key
	@mkdir -p $(@D)/logs
	$(TOP_STAGE) SCAN_DB=$(TOP)/scan.odb $(LAYOUT) flow/top/cts.tcl > $(@D)/logs/cts.log 2>&1 \
	  || { tail -20 $(@D)/logs/cts.log; exit 1; }
	grep -E '^(timing|cts|views|balance|bank clocks):' $(@D)/logs/cts.log
$(TOP)/cts.def $(TOP)/cts.v: $(TOP)/cts.odb

# global route through the channel, over the spill banks and in the partitions' M6 bands, with repair on
# the routes at the slow corner; overflow stops it, with the congestion map in the reports
$(TOP)/keys/groute.key: $(TOP)/cts.odb $(TOP_MODES) $(PART_LIB_SLOW) $(TOP_FLOW) flow/top/groute.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(TOP)/groute.odb: $(TOP)/keys/groute.key
	$(TOP_STAGE) CTS_DB=$(TOP)/cts.odb $(LAYOUT) flow/top/groute.tcl > $(@D)/logs/groute.log 2>&1 \
	  || { grep -E '^groute:|GRT-0|Error' $(@D)/logs/groute.log | tail -20; exit 1; }
	grep -E '^(timing|groute):|overflow' $(@D)/logs/groute.log
$(TOP)/groute.def $(TOP)/groute.v: $(TOP)/groute.odb

# hold at the fast corner on the global routes, with the partition's fast view
$(TOP)/keys/hold.key: $(TOP)/groute.odb $(TOP_MODES) $(PART_LIB_FAST) $(TOP_FLOW) flow/top/hold.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(TOP)/hold.odb: $(TOP)/keys/hold.key
	$(TOP_STAGE) GROUTE_DB=$(TOP)/groute.odb $(LAYOUT) flow/top/hold.tcl > $(@D)/logs/hold.log 2>&1 \
	  || { tail -20 $(@D)/logs/hold.log; exit 1; }
	grep -E '^(timing|views):' $(@D)/logs/hold.log
$(TOP)/hold.def $(TOP)/hold.v: $(TOP)/hold.odb

# detailed route up to M7, then timing on extracted wires at the slow corner
$(TOP)/keys/route.key: $(TOP)/hold.odb $(TOP_MODES) $(PART_LIB_SLOW) $(TOP_FLOW) flow/top/route.tcl flow/extraction.tcl \
  flow/spef.tcl $(TOP_PART_LEF) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(TOP)/route.odb: $(TOP)/keys/route.key
	$(TOP_STAGE) HOLD_DB=$(TOP)/hold.odb MACRO_LEFS="$(TOP_LEFS)" $(LAYOUT) flow/top/route.tcl > $(@D)/logs/route.log 2>&1 \
	  || { tail -20 $(@D)/logs/route.log; exit 1; }
	grep -E '^(timing|route|balance):' $(@D)/logs/route.log
$(TOP)/route.def $(TOP)/route.v: $(TOP)/route.odb

# parasitics of a routed stage as sign-off extracts them, which every later timing decision reads
TOP_LEFS = $(call macro_lefs,$(TOP_MACROS)) $(TOP_PART_LEF)
.PRECIOUS: $(TOP)/keys/%_spef.key
$(TOP)/keys/%_spef.key: $(TOP)/%.def $(TOP_PART_LEF) flow/spef.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(shell openroad -version 2>/dev/null) $(KIT_SETTINGS) $(TOP_MACROS)
$(TOP)/%.spef: $(TOP)/keys/%_spef.key
	MACRO_LEFS="$(TOP_LEFS)" LAYOUT_DEF=$(TOP)/$*.def SPEF_OUT=$@ $(OPENROAD) -exit flow/spef.tcl \
	  > $(TOP)/logs/$*_spef.log 2>&1 || { tail -20 $(TOP)/logs/$*_spef.log; exit 1; }

# clock balance between the top's registers and the partitions' on extracted wires
$(TOP)/keys/balance.key: $(TOP)/route.odb $(TOP)/route.spef $(TOP_MODES) $(PART_LIB_SLOW) $(PART_LIB_FAST) $(PART_LATENCIES) \
  $(TOP_FLOW) flow/top/balance.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(TOP)/balance.odb: $(TOP)/keys/balance.key
	$(TOP_STAGE) ROUTE_DB=$(TOP)/route.odb ROUTED_SPEF=$(TOP)/route.spef $(LAYOUT) flow/top/balance.tcl \
	  > $(@D)/logs/balance.log 2>&1 \
	  || { tail -20 $(@D)/logs/balance.log; exit 1; }
	grep -E '^(timing|balance):' $(@D)/logs/balance.log
$(TOP)/balance.def $(TOP)/balance.v: $(TOP)/balance.odb

# hold on extracted wires at the slow corner, then at the fast one, each with the partition's view of it
$(TOP)/keys/hold_slow.key: $(TOP)/balance.odb $(TOP)/balance.spef $(TOP_MODES) $(PART_LIB_SLOW) \
  $(TOP_FLOW) flow/top/routed_hold.tcl flow/bank_clocks.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(TOP)/hold_slow.odb: $(TOP)/keys/hold_slow.key
	$(TOP_STAGE) HOLD_CORNER=slow ROUTED_DB=$(TOP)/balance.odb ROUTED_SPEF=$(TOP)/balance.spef \
	  $(LAYOUT) flow/top/routed_hold.tcl > $(@D)/logs/hold_slow.log 2>&1 \
	  || { tail -20 $(@D)/logs/hold_slow.log; exit 1; }
	grep -E '^(timing|hold|balance|bank clocks):' $(@D)/logs/hold_slow.log
$(TOP)/hold_slow.def $(TOP)/hold_slow.v: $(TOP)/hold_slow.odb
$(TOP)/keys/hold_fast.key: $(TOP)/hold_slow.odb $(TOP)/hold_slow.spef $(TOP_MODES) $(PART_LIB_SLOW) $(PART_LIB_FAST) \
  $(TOP_FLOW) flow/top/routed_hold.tcl flow/bank_clocks.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(TOP)/hold_fast.odb: $(TOP)/keys/hold_fast.key
	$(TOP_STAGE) HOLD_CORNER=fast ROUTED_DB=$(TOP)/hold_slow.odb ROUTED_SPEF=$(TOP)/hold_slow.spef \
	  $(LAYOUT) flow/top/routed_hold.tcl > $(@D)/logs/hold_fast.log 2>&1 \
	  || { tail -20 $(@D)/logs/hold_fast.log; exit 1; }
	grep -E '^(timing|hold|balance|bank clocks):' $(@D)/logs/hold_fast.log
$(TOP)/hold_fast.def $(TOP)/hold_fast.v: $(TOP)/hold_fast.odb

# setup at the slow corner again after both hold repairs, without taking out hold buffers
$(TOP)/keys/setup_slow.key: $(TOP)/hold_fast.odb $(TOP)/hold_fast.spef $(TOP_MODES) $(PART_LIB_SLOW) $(TOP_FLOW) \
  flow/top/routed_setup.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(TOP)/setup_slow.odb: $(TOP)/keys/setup_slow.key
	$(TOP_STAGE) ROUTED_DB=$(TOP)/hold_fast.odb ROUTED_SPEF=$(TOP)/hold_fast.spef $(LAYOUT) flow/top/routed_setup.tcl \
	  > $(@D)/logs/setup_slow.log 2>&1 \
	  || { tail -20 $(@D)/logs/setup_slow.log; exit 1; }
	grep -E '^(timing|setup):' $(@D)/logs/setup_slow.log
$(TOP)/setup_slow.def $(TOP)/setup_slow.v: $(TOP)/setup_slow.odb

# fill and the final database
$(TOP)/keys/final.key: $(TOP)/setup_slow.odb $(TOP)/setup_slow.spef $(TOP_MODES) $(PART_LIB_SLOW) \
  $(TOP_FLOW) flow/top/final.tcl flow/bank_clocks.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(TOP)/final/tsb_top.def: $(TOP)/keys/final.key
	$(TOP_STAGE) ROUTED_DB=$(TOP)/setup_slow.odb ROUTED_SPEF=$(TOP)/setup_slow.spef $(LAYOUT) flow/top/final.tcl \
	  > $(TOP)/logs/final.log 2>&1 \
	  || { tail -20 $(TOP)/logs/final.log; exit 1; }
	grep -E '^(final|timing|balance|bank clocks):' $(TOP)/logs/final.log
$(TOP)/final/tsb_top.odb $(TOP)/final/tsb_top.v: $(TOP)/final/tsb_top.def

# assembled GDS: the top's cells and wires with the partition's layout in its four places
PART_GDS := $(PART)/final/tsb_part.gds
TOP_CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
$(TOP)/keys/gds.key: $(TOP)/final/tsb_top.def $(PART_GDS) $(TOP_PART_LEF) flow/top/gds.py FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(KIT_SETTINGS) $(TOP_MACROS)
$(TOP)/final/tsb_top.gds: $(TOP)/keys/gds.key
	DESIGN_NAME=tsb_top GDS_DEF=$(TOP)/final/tsb_top.def GDS_PARTITION=$(PART_GDS) GDS_OUT=$@ \
	  GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_CELLS="$(TOP_CELL_GDS)" \
	  GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(call macro_lefs,$(TOP_MACROS)) $(TOP_PART_LEF)" \
	  $(PYTHON_EXE) flow/top/gds.py > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	grep '^gds:' $(TOP)/logs/gds.log

# static IR drop at the floorplan: the partition alone against its 1 %, then the top with every
# partition's load against its 2 %
$(TOP)/ir_partition/ir_partition.txt: $(PART_FP_DEF) flow/top/ir_partition.tcl flow/top/ir_common.tcl
	@mkdir -p $(@D) $(TOP)/logs
	$(PART_VIEWS) IR_DEF=$(PART_FP_DEF) IR_RESULTS=$(@D) $(LAYOUT) flow/top/ir_partition.tcl \
	  > $(TOP)/logs/ir_partition.log 2>&1 || { tail -30 $(TOP)/logs/ir_partition.log; exit 1; }
	cat $@
$(TOP)/ir_partition/partition_load.txt: $(TOP)/ir_partition/ir_partition.txt
$(TOP)/ir_top/ir_top.txt: $(TOP)/place.def $(TOP)/ir_partition/partition_load.txt flow/top/ir_top.tcl flow/top/ir_common.tcl
	@mkdir -p $(@D)
	PART_LEF=$(TOP_PART_LEF) IR_DEF=$(TOP)/place.def IR_PART_LOAD=$(TOP)/ir_partition/partition_load.txt \
	  IR_RESULTS=$(@D) $(LAYOUT) flow/top/ir_top.tcl > $(TOP)/logs/ir_top.log 2>&1 \
	  || { tail -30 $(TOP)/logs/ir_top.log; exit 1; }
	cat $@

# the same analysis must refuse a partition without its load
$(TOP)/ir_top_missing_load.txt: $(TOP)/place.def tests/cases/partition_load_missing.txt flow/top/ir_top.tcl flow/top/ir_common.tcl
	@mkdir -p $(TOP)/ir_top_missing_load
	if PART_LEF=$(TOP_PART_LEF) IR_DEF=$(TOP)/place.def IR_PART_LOAD=tests/cases/partition_load_missing.txt \
	  IR_RESULTS=$(TOP)/ir_top_missing_load $(LAYOUT) flow/top/ir_top.tcl > $@.log 2>&1; then \
	  echo "ir_top passed without the partitions' load"; exit 1; fi
	grep -o 'ir_top: blocks without their load.*' $@.log | tee $@

# east-west track capacity and demand at each cut
$(TOP)/tracks.txt: $(TOP)/place.def flow/top/tracks.tcl
	PART_LEF=$(TOP_PART_LEF) LAYOUT_DEF=$(TOP)/place.def TRACKS_REPORT=$@ \
	  $(OPENROAD) -exit flow/top/tracks.tcl > $(TOP)/logs/tracks.log 2>&1 || { tail -20 $(TOP)/logs/tracks.log; exit 1; }

# layout picture
$(TOP)/floorplan.png: $(TOP)/floorplan.def scripts/layout_image.tcl
	MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS)) $(TOP_PART_LEF)" LAYOUT_DEF=$(TOP)/floorplan.def IMAGE=$@ $(OPENROAD) -exit scripts/layout_image.tcl > $(TOP)/logs/image.log 2>&1

# routed layout picture, reduced to 16 colours
$(TOP)/route.png: $(TOP)/final/tsb_top.def scripts/layout_image.tcl
	MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS)) $(TOP_PART_LEF)" LAYOUT_DEF=$(TOP)/final/tsb_top.def \
	  IMAGE=$(TOP)/route_full.png IMAGE_WIDTH=1100 $(OPENROAD) -exit scripts/layout_image.tcl > $(TOP)/logs/route_image.log 2>&1
	convert $(TOP)/route_full.png -colors 16 $@

.PHONY: top-abstract top-floorplan top-place top-scan top-cts top-groute top-hold top-route top-balance top-routed-hold top-final top-gds top-route-image top-ir top-ir-test top-tracks top-image
top-abstract: $(PART_LEF)
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-scan: $(TOP)/scan.odb
top-cts: $(TOP)/cts.odb
top-groute: $(TOP)/groute.odb
top-hold: $(TOP)/hold.odb
top-route: $(TOP)/route.odb
top-balance: $(TOP)/balance.odb
top-routed-hold: $(TOP)/hold_fast.odb
top-final: $(TOP)/final/tsb_top.def
top-gds: $(TOP)/final/tsb_top.gds
top-route-image: $(TOP)/route.png
top-ir: $(TOP)/ir_partition/ir_partition.txt $(TOP)/ir_top/ir_top.txt
top-ir-test: $(TOP)/ir_top_missing_load.txt
top-tracks: $(TOP)/tracks.txt
top-image: $(TOP)/floorplan.png
