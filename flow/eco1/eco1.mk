# functional change 1 of release 1.3 (a negative t never wins), made on the routed databases of
# the base release; included by the Makefile, whose variables (BUILD, PART, TOP, KEY, LAYOUT, ...) it uses
ECO1 := $(BUILD)/eco1
ECO1_PART := $(ECO1)/tsb_part
ECO1_TOP := $(ECO1)/tsb_top
ECO1_FINAL := $(ECO1_PART)/final
ECO1_PATCHES := eco/rtl.patch eco/bench.patch
BENCH_FILES := $(shell jq -r '.bench.files[]' design.json)

# copies of the sources with the patches applied (src), and with the bench patch alone (old), on which
# the new bench must fail. Each copy has design descriptions whose paths point into it.
eco1_design = jq '.files |= map("$(1)/" + .) | .bench.files |= map("$(1)/" + .) | .model = "$(1)/" + .model'
$(ECO1)/%/applied.txt: $(ECO1_PATCHES) $(TOP_RTL) $(BENCH_FILES) designs/tsb_part.json design.json
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(TOP_RTL) $(BENCH_FILES) $(@D)/
	patch -p1 -d $(@D) < eco/bench.patch
	if [ $* = src ]; then patch -p1 -d $(@D) < eco/rtl.patch; fi
	$(call eco1_design,$(@D)) designs/tsb_part.json > $(@D)/tsb_part.json
	$(call eco1_design,$(@D)) design.json > $(@D)/tsb_top.json
	cd $(@D) && find . -name '*.sv' | sort | xargs sha256sum > applied.txt

# synthesis of the patched partition, the reference of the equivalence check
ECO1_RTL := $(addprefix $(ECO1)/src/,$(PART_RTL))
$(ECO1_PART)/%: export DESIGN_NAME := tsb_part
$(ECO1_PART)/%: export RESULTS_DIR := $(ECO1_PART)
$(ECO1_PART)/%: export REPORTS_DIR := $(ECO1_PART)/reports
$(ECO1_PART)/%: export SDC_FILE := constraints/tsb_part.sdc
$(ECO1_PART)/%: export SHIFT_SDC_FILE := $(PART_SHIFT_SDC)
$(ECO1_PART)/%: export MACRO_LEFS := $(call macro_lefs,$(PART_MACROS))
$(ECO1_PART)/%: export MACRO_LIB_FILES := $(call macro_libs,$(PART_MACROS))
$(ECO1_PART)/%: export BLACKBOXES :=
$(ECO1_PART)/%: export FLOW_SETTINGS := flow/part/settings.tcl
$(ECO1_PART)/keys/synth.key: $(ECO1)/src/applied.txt constraints/tsb_part.sdc $(SYNTH_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(SYNTHESIS_VERSION) $(KIT_SETTINGS) $(PART_MACROS)
$(ECO1_PART)/synth.v: $(ECO1_PART)/keys/synth.key
	@mkdir -p $(@D)/logs $(@D)/reports
	VERILOG_FILES="$(ECO1_RTL)" $(SYNTHESIS) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }
	scripts/cell_counts.sh $@ | tee $(@D)/reports/synth_counts.txt

# the gates of the change and the nets that they join, planned on the routed netlist of the base release
# against the patched one, with the earliest of the nets that carry each lane word bit
ECO1_NETS := flow/eco1/nets.py --liberty $(SLOW_LIB_FILES) --reference $(ECO1_PART)/synth.v
$(ECO1_PART)/candidates.txt: $(PART_FINAL)/tsb_part.v $(ECO1_PART)/synth.v flow/eco1/nets.py flow/kit.mk
	@mkdir -p $(@D)
	$(ECO1_NETS) $< --candidates $@
$(ECO1_PART)/arrivals.txt: $(ECO1_PART)/candidates.txt $(PART_FINAL)/tsb_part.odb flow/eco1/arrivals.tcl
	START_DB=$(PART_FINAL)/tsb_part.odb START_SPEF=$(PART_FINAL)/tsb_part.spef CANDIDATES=$< ARRIVALS=$@ \
	  $(FLOW_TOOL) -exit flow/eco1/arrivals.tcl > $(ECO1_PART)/arrivals.log 2>&1 || { tail -5 $(ECO1_PART)/arrivals.log; exit 1; }
	grep '^arrivals:' $(ECO1_PART)/arrivals.log
$(ECO1_PART)/nets.tcl: $(PART_FINAL)/tsb_part.v $(ECO1_PART)/synth.v $(ECO1_PART)/arrivals.txt flow/eco1/nets.py flow/kit.mk
	$(ECO1_NETS) $< --arrivals $(ECO1_PART)/arrivals.txt --out $@ | tee $(@D)/nets.log

# the change on the routed database, where the gates are placed, routed and timed and the fill goes back,
# then the partition's parasitics, timing and stream as in the base flow
ECO1_SCRIPTS := flow/eco1/part.tcl flow/extraction.tcl flow/spef.tcl
$(ECO1_PART)/keys/eco.key: $(PART_FINAL)/tsb_part.odb $(ECO1_PART)/nets.tcl $(ECO1_SCRIPTS) $(LAYOUT_COMMON) \
  flow/part/scenes.tcl constraints/tsb_part.sdc $(PART_SHIFT_SDC) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(ECO1_FINAL)/tsb_part.odb: $(ECO1_PART)/keys/eco.key
	@mkdir -p $(@D) $(ECO1_PART)/logs $(ECO1_PART)/reports
	RESULTS_DIR=$(@D) START_DB=$(PART_FINAL)/tsb_part.odb ECO_NETS=$(ECO1_PART)/nets.tcl \
	  $(LAYOUT) flow/eco1/part.tcl > $(ECO1_PART)/logs/eco.log 2>&1 || { tail -20 $(ECO1_PART)/logs/eco.log; exit 1; }
	grep -E '^(timing|eco1):' $(ECO1_PART)/logs/eco.log
	MACRO_LEFS="$(call macro_lefs,$(PART_MACROS))" LAYOUT_DEF=$(@D)/tsb_part.def SPEF_OUT=$(@D)/tsb_part.spef \
	  $(OPENROAD) -exit flow/spef.tcl > $(ECO1_PART)/logs/final_spef.log 2>&1 || { tail -20 $(ECO1_PART)/logs/final_spef.log; exit 1; }
	FINAL_DB=$@ FINAL_SPEF=$(@D)/tsb_part.spef $(LAYOUT) flow/part/final_timing.tcl \
	  > $(ECO1_PART)/logs/final_timing.log 2>&1 || { tail -20 $(ECO1_PART)/logs/final_timing.log; exit 1; }
	grep -E '^(timing|bank clocks):' $(ECO1_PART)/logs/final_timing.log
	scripts/cell_counts.sh $(@D)/tsb_part.v | tee $(ECO1_PART)/reports/final_counts.txt
$(ECO1_FINAL)/tsb_part.def $(ECO1_FINAL)/tsb_part.v $(ECO1_FINAL)/tsb_part.spef: $(ECO1_FINAL)/tsb_part.odb

$(ECO1_PART)/keys/gds.key: $(ECO1_FINAL)/tsb_part.def flow/part/gds.py FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(shell $(KLAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)') $(CELL_GDS)
$(ECO1_FINAL)/tsb_part.gds: $(ECO1_PART)/keys/gds.key
	CELL_GDS="$(CELL_GDS)" $(KLAYOUT_PYTHON) flow/part/gds.py $(ECO1_FINAL)/tsb_part.def $@ > $(ECO1_PART)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO1_PART)/logs/gds.log; exit 1; }
	cat $(ECO1_PART)/logs/gds.log

# the partition's hand-off views, each corner and mode in a session of its own
$(ECO1_PART)/keys/views.key: $(ECO1_FINAL)/tsb_part.odb $(ECO1_FINAL)/tsb_part.spef $(VIEW_SCRIPTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(LAYOUT_VERSION) $(KIT_SETTINGS)
$(ECO1_PART)/views/tsb_part.lef: $(ECO1_PART)/keys/views.key
	@mkdir -p $(@D)
	VIEW_DB=$(ECO1_FINAL)/tsb_part.odb VIEW_LEF=$@ $(LAYOUT) flow/part/abstract.tcl > $(ECO1_PART)/logs/abstract.log 2>&1 \
	  || { tail -20 $(ECO1_PART)/logs/abstract.log; exit 1; }
	grep '^abstract:' $(ECO1_PART)/logs/abstract.log
ECO1_MODE_VIEWS := $(patsubst $(PART)/%,$(ECO1_PART)/%,$(MODE_VIEWS))
$(ECO1_MODE_VIEWS): $(ECO1_PART)/views/tsb_part_%.lib: $(ECO1_PART)/keys/views.key
	@mkdir -p $(@D)
	VIEW_MODE=$(call view_mode,$*) VIEW_DB=$(ECO1_FINAL)/tsb_part.odb VIEW_SPEF=$(ECO1_FINAL)/tsb_part.spef \
	  VIEW_LIB=$@ VIEW_LIB_FILES="$(call view_libs,$(call view_corner,$*))" \
	  $(LAYOUT) flow/part/timing_model.tcl > $(ECO1_PART)/logs/timing_model_$*.log 2>&1 \
	  || { tail -20 $(ECO1_PART)/logs/timing_model_$*.log; exit 1; }
	grep '^timing_model:' $(ECO1_PART)/logs/timing_model_$*.log
$(ECO1_PART)/views/tsb_part_%.latency: $(ECO1_PART)/views/tsb_part_%_shift.lib
	test -s $@
ECO1_CORNER_VIEWS := $(patsubst $(PART)/%,$(ECO1_PART)/%,$(CORNER_VIEWS))
$(ECO1_CORNER_VIEWS): $(ECO1_PART)/views/tsb_part_%.lib: $(ECO1_PART)/views/tsb_part_%_shift.lib
	flow/part/scan_arcs.py $< $@
ECO1_PART_VIEWS := $(ECO1_PART)/views/tsb_part.lef $(ECO1_MODE_VIEWS) $(ECO1_CORNER_VIEWS) \
  $(foreach corner,$(VIEW_CORNERS),$(ECO1_PART)/views/tsb_part_$(corner).latency)

# the base release's top as it stands, beside its stream with the changed partition in its four places
ECO1_TOP_FINAL := $(ECO1_TOP)/final
$(addprefix $(ECO1_TOP_FINAL)/,tsb_top.def tsb_top.v tsb_top.odb): $(ECO1_TOP_FINAL)/%: $(TOP)/final/%
	@mkdir -p $(@D)
	cp $< $@
$(ECO1_TOP)/keys/gds.key: $(ECO1_TOP_FINAL)/tsb_top.def $(ECO1_FINAL)/tsb_part.gds $(ECO1_PART)/views/tsb_part.lef flow/top/gds.py FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) -- $(KIT_SETTINGS) $(TOP_MACROS)
$(ECO1_TOP_FINAL)/tsb_top.gds: $(ECO1_TOP)/keys/gds.key
	@mkdir -p $(@D) $(ECO1_TOP)/logs
	DESIGN_NAME=tsb_top GDS_DEF=$(ECO1_TOP_FINAL)/tsb_top.def GDS_PARTITION=$(ECO1_FINAL)/tsb_part.gds GDS_OUT=$@ \
	  GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_CELLS="$(TOP_CELL_GDS)" \
	  GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(call macro_lefs,$(TOP_MACROS)) $(ECO1_PART)/views/tsb_part.lef" \
	  $(PYTHON_EXE) flow/top/gds.py > $(ECO1_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO1_TOP)/logs/gds.log; exit 1; }
	grep '^gds:' $(ECO1_TOP)/logs/gds.log

.PHONY: eco1-sources eco1-synth eco1-part eco1-gds eco1-views eco1-layout
eco1-sources: $(ECO1)/src/applied.txt $(ECO1)/old/applied.txt
eco1-synth: $(ECO1_PART)/synth.v
eco1-part: $(ECO1_FINAL)/tsb_part.odb
eco1-gds: $(ECO1_FINAL)/tsb_part.gds $(addprefix $(ECO1_TOP_FINAL)/,tsb_top.gds tsb_top.def tsb_top.v tsb_top.odb)
eco1-views: $(ECO1_PART_VIEWS)
eco1-layout: eco1-sources eco1-synth eco1-gds eco1-views

# lock, design and bench of both levels on the patched sources, as CI runs them, and the patched bench
# on the release 1.2 RTL, where every run must fail
.PHONY: eco1-function eco1-old-bench
eco1-function: eco1-sources
	signoff run signoff/tsb_part_eco1.toml --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/function/tsb_part_eco1
	signoff run signoff/tsb_top_eco1.toml --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/function/tsb_top_eco1
eco1-old-bench: eco1-sources
	if signoff run signoff/tsb_part_eco1.toml -D copy=old --only design,bench -j $(NUM_CORES) \
	  --out $(BUILD)/function/tsb_part_eco1_old > $(ECO1)/old_bench.log 2>&1; then \
	  echo "the patched bench passed on the release 1.2 RTL"; exit 1; fi
	grep -q '^SIGNOFF FAIL' $(ECO1)/old_bench.log
	grep -E '^ +fail run/' $(ECO1)/old_bench.log | cut -c1-160 | tee $(ECO1)/old_bench.txt
	test $$(wc -l < $(ECO1)/old_bench.txt) -eq 12

# the project's own checks on the changed design: scan flush through every chain, the reset check on the
# patched RTL, flat timing and the known risks with the changed partition, the layout targets, and the
# partition's views against those of the base release
$(ECO1_PART)/scan_flush.txt: $(ECO1_FINAL)/tsb_part.v $(SCAN_FLUSH)
	scripts/scan_flush.py --top tsb_part --netlist $< $(SCAN_OPTIONS) --work $(ECO1_PART)/scan_flush \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }
	cat $@.log > $@
$(ECO1_TOP)/scan_flush.txt: $(ECO1_TOP_FINAL)/tsb_top.v $(ECO1_FINAL)/tsb_part.v $(SCAN_FLUSH)
	scripts/scan_flush.py --top tsb_top --netlist $< --netlist $(ECO1_FINAL)/tsb_part.v $(SCAN_OPTIONS) \
	  --work $(ECO1_TOP)/scan_flush > $@.log 2>&1 || { cat $@.log; exit 1; }
	cat $@.log > $@
$(addprefix $(ECO1)/src/,$(TOP_RTL)): $(ECO1)/src/applied.txt

ECO1_VIEW_NAMES := tsb_part.lef $(foreach view,$(VIEW_CORNERS),tsb_part_$(view).lib tsb_part_$(view)_func.lib tsb_part_$(view)_shift.lib)
$(ECO1)/views.txt: $(ECO1_PART_VIEWS) $(addprefix $(PART)/views/,$(ECO1_VIEW_NAMES)) scripts/compare_views.py
	for name in $(filter %.lib,$(ECO1_VIEW_NAMES)); do \
	  echo "$$name:"; scripts/compare_views.py $(PART)/views/$$name $(ECO1_PART)/views/$$name | sed 's/^/  /' \
	    || failed=1; \
	done > $@.log; \
	echo "tsb_part.lef:" >> $@.log; \
	scripts/compare_views.py --lef $(PART)/views/tsb_part.lef $(ECO1_PART)/views/tsb_part.lef | sed 's/^/  /' >> $@.log \
	  || failed=1; \
	cat $@.log; test -z "$$failed"
	mv $@.log $@
$(ECO1)/view_faults.txt: $(PART)/views/tsb_part_ss_func.lib $(PART)/views/tsb_part.lef scripts/compare_views.py \
  tests/cases/view_faults.py
	tests/cases/view_faults.py $< $(PART)/views/tsb_part.lef $(ECO1)/view_faults > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep '^view_faults:' $@.log | tee $@

# The sign-off command will not compare a layout with itself, so the top's frozen table cannot run on the
# unchanged top. The top's layout and netlist are held to the base top's byte for byte instead, and the
# same check must fail on a copy with one cell moved.
$(ECO1)/top_unchanged.txt: $(addprefix $(ECO1_TOP_FINAL)/,tsb_top.def tsb_top.v) $(TOP)/final/tsb_top.def $(TOP)/final/tsb_top.v
	for name in tsb_top.def tsb_top.v; do \
	  if cmp -s $(TOP)/final/$$name $(ECO1_TOP_FINAL)/$$name; then echo "$$name: equal to the base top"; \
	  else echo "$$name: FAIL, differs from the base top"; exit 1; fi; \
	done > $@.log
	sed '0,/ PLACED ( /s/ PLACED ( \([0-9]*\)/ PLACED ( 1\1/' $(ECO1_TOP_FINAL)/tsb_top.def > $(ECO1)/top_moved.def
	if cmp -s $(TOP)/final/tsb_top.def $(ECO1)/top_moved.def; then echo "the check passed a top with a moved cell"; exit 1; fi
	echo "tsb_top.def with one cell moved: FAIL, as planted" >> $@.log
	mv $@.log $@
	cat $@

# The known-risk table quotes the latency that the change configuration's record holds, so these checks
# follow a sign-off run with --record, as make signoff for a release makes it.
ECO1_CHECK_VARS := FLAT=$(ECO1)/flat FLAT_PART_NETLIST=$(ECO1_FINAL)/tsb_part.v FLAT_PART_SPEF=$(ECO1_FINAL)/tsb_part.spef \
  FLAT_TOP_NETLIST=$(ECO1_TOP_FINAL)/tsb_top.v \
  RISKS=$(ECO1)/risks RISK_BENCH=$(ECO1)/src/tb/tsb_tb.sv RISK_CONFIG=tsb_top_eco1 \
  RESET_XCHECK=$(ECO1)/reset_xcheck RESET_RTL_DIR=$(ECO1)/src/ \
  TARGETS=$(ECO1)/targets TARGETS_PART_DEF=$(ECO1_FINAL)/tsb_part.def TARGETS_TOP_DEF=$(ECO1_TOP_FINAL)/tsb_top.def \
  TARGETS_PART_LEF=$(ECO1_PART)/views/tsb_part.lef TARGETS_PART_REPORT=$(BUILD)/signoff/tsb_part_eco1/report.json \
  TARGETS_TOP_REPORT=$(BUILD)/signoff/tsb_top_eco1/report.json
.PHONY: eco1-checks
eco1-checks: eco1-sources
	status=0; \
	$(MAKE) -k $(ECO1_CHECK_VARS) reset-xcheck flat-timing risk-paths targets || status=1; \
	$(MAKE) -k $(ECO1_PART)/scan_flush.txt $(ECO1_TOP)/scan_flush.txt $(ECO1)/views.txt $(ECO1)/view_faults.txt \
	  $(ECO1)/top_unchanged.txt eco1-old-bench || status=1; \
	exit $$status

# hand-off of the changed block: the changed partition's layout and views, the unchanged top, and the flat
# timing of the change, read back against the change configurations' record rows
ECO1_HANDOFF_VARS := $(ECO1_CHECK_VARS) HANDOFF=$(ECO1)/handoff HANDOFF_PART_DIR=$(ECO1_FINAL) \
  HANDOFF_PART_VIEWS=$(ECO1_PART)/views HANDOFF_TOP_DIR=$(ECO1_TOP_FINAL) HANDOFF_READBACK=$(ECO1)/handoff_readback \
  HANDOFF_RECORD_NAMES="tsb_part=tsb_part_eco1 tsb_top=tsb_top_eco1"
.PHONY: eco1-handoff eco1-handoff-readback
eco1-handoff:
	$(MAKE) $(ECO1_HANDOFF_VARS) handoff
eco1-handoff-readback:
	$(MAKE) $(ECO1_HANDOFF_VARS) handoff-readback handoff-readback-test
