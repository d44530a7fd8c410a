# the block's targets that sign-off does not measure, on the routed layouts of both levels; included by the
# Makefile, whose variables (OPENROAD, BUILD, PART, TOP, ...) it uses. Each input can be given on the
# command line, for example a copy of the routed layouts.
TARGETS := $(BUILD)/targets
TARGETS_PART_DEF ?= $(PART)/final/tsb_part.def
TARGETS_TOP_DEF ?= $(TOP)/final/tsb_top.def
TARGETS_PART_LEF ?= $(PART)/views/tsb_part.lef
TARGETS_PART_REPORT ?= $(BUILD)/signoff/tsb_part/report.json
TARGETS_TOP_REPORT ?= $(BUILD)/signoff/tsb_top/report.json
TARGETS_PART_LEFS = MACRO_LEFS="$(call macro_lefs,$(PART_MACROS))"
TARGETS_TOP_LEFS = MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS))" PART_LEF=$(TARGETS_PART_LEF)
$(TARGETS)/%: override private NUM_CORES := 2

# partition: pins, macros, layer settings and bands as the floorplan check judges them, whose placement
# utilization band does not apply to the routed layout
$(TARGETS)/part_floorplan.txt: $(TARGETS_PART_DEF) scripts/check_floorplan.tcl flow/part/settings.tcl
	@mkdir -p $(@D)
	$(TARGETS_PART_LEFS) LAYOUT_DEF=$(TARGETS_PART_DEF) FLOW_SETTINGS=flow/part/settings.tcl \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl > $@.log 2>&1 || true
	grep -q '^check_floorplan: ' $@.log || { tail -20 $@.log; exit 1; }
	grep -E '^(pin_edge|macros|layers|m6_bands) +(pass|FAIL) ' $@.log > $@
	test $$(wc -l < $@) -eq 4

# SLVT share, routed utilization, routed layers and the M6 bands of the partition; the top's floorplan,
# pins and layers
$(TARGETS)/part_layout.txt: $(TARGETS_PART_DEF) scripts/check_layout.tcl
	@mkdir -p $(@D)
	$(TARGETS_PART_LEFS) LAYOUT_DEF=$(TARGETS_PART_DEF) $(OPENROAD) -exit scripts/check_layout.tcl > $@.log 2>&1 || true
	grep -q '^check_layout: tsb_part,' $@.log || { tail -20 $@.log; exit 1; }
	grep -E '^[a-z_0-9]+ +(pass|FAIL) |^figures |^check_layout: ' $@.log > $@
$(TARGETS)/top_layout.txt: $(TARGETS_TOP_DEF) $(TARGETS_PART_LEF) scripts/check_layout.tcl
	@mkdir -p $(@D)
	$(TARGETS_TOP_LEFS) LAYOUT_DEF=$(TARGETS_TOP_DEF) $(OPENROAD) -exit scripts/check_layout.tcl > $@.log 2>&1 || true
	grep -q '^check_layout: tsb_top,' $@.log || { tail -20 $@.log; exit 1; }
	grep -E '^[a-z_0-9]+ +(pass|FAIL) |^figures |^check_layout: ' $@.log > $@

# SLVT share of the whole block, and the static drop of each level against its share and of both together.
# A missing report is judged by the script, so the reports are no prerequisites when they are absent.
$(TARGETS)/block.txt: $(TARGETS)/part_layout.txt $(TARGETS)/top_layout.txt scripts/block_targets.py \
  $(wildcard $(TARGETS_PART_REPORT) $(TARGETS_TOP_REPORT))
	PART_LAYOUT=$(TARGETS)/part_layout.txt TOP_LAYOUT=$(TARGETS)/top_layout.txt PART_REPORT=$(TARGETS_PART_REPORT) \
	  TOP_REPORT=$(TARGETS_TOP_REPORT) PART_DEF=$(TARGETS_PART_DEF) TOP_DEF=$(TARGETS_TOP_DEF) \
	  scripts/block_targets.py > $@.log 2>&1 || true
	grep -q '^block_targets: ' $@.log || { cat $@.log; exit 1; }
	grep -E '^[a-z_0-9]+ +(pass|FAIL) ' $@.log > $@

TARGETS_RESULTS := $(addprefix $(TARGETS)/,part_floorplan.txt part_layout.txt top_layout.txt block.txt)
.PHONY: targets targets-test
targets: $(TARGETS_RESULTS)
	@for result in $^; do echo "$$(basename $$result .txt):"; grep -E '^[a-z_0-9]+ +(pass|FAIL) ' $$result | sed 's/^/  /'; done
	@if grep -q -E '^[a-z_0-9]+ +FAIL ' $^; then echo "targets: $$(cat $^ | grep -c -E '^[a-z_0-9]+ +FAIL ') missed"; exit 1; fi
	@echo "targets: all met"

# the same checks on layouts and reports with planted faults, where every one of them must fail
TARGETS_FAULTS := $(TARGETS)/faults
$(TARGETS_FAULTS)/tsb_part.def: $(TARGETS_PART_DEF) tests/cases/routed_part_faults.tcl
	@mkdir -p $(@D)
	$(TARGETS_PART_LEFS) LAYOUT_DEF=$(TARGETS_PART_DEF) FAULTY_DEF=$@ $(OPENROAD) -exit tests/cases/routed_part_faults.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
$(TARGETS_FAULTS)/tsb_top.def: $(TARGETS_TOP_DEF) $(TARGETS_PART_LEF) tests/cases/routed_top_faults.tcl
	@mkdir -p $(@D)
	$(TARGETS_TOP_LEFS) LAYOUT_DEF=$(TARGETS_TOP_DEF) FAULTY_DEF=$@ $(OPENROAD) -exit tests/cases/routed_top_faults.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

TARGETS_CASES := $(addprefix tests/cases/,ir_part_over.json ir_top_over.json ir_part_no_vss.json ir_part_not_run.json)
$(TARGETS_FAULTS)/faults.txt: $(TARGETS_FAULTS)/tsb_part.def $(TARGETS_FAULTS)/tsb_top.def scripts/check_floorplan.tcl \
  scripts/check_layout.tcl scripts/block_targets.py $(TARGETS_CASES)
	if $(TARGETS_PART_LEFS) LAYOUT_DEF=$(@D)/tsb_part.def FLOW_SETTINGS=flow/part/settings.tcl \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl > $(@D)/part_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a routed partition with planted faults"; exit 1; fi
	if $(TARGETS_PART_LEFS) LAYOUT_DEF=$(@D)/tsb_part.def $(OPENROAD) -exit scripts/check_layout.tcl \
	  > $(@D)/part_layout.log 2>&1; then echo "check_layout passed a routed partition with planted faults"; exit 1; fi
	if $(TARGETS_TOP_LEFS) LAYOUT_DEF=$(@D)/tsb_top.def $(OPENROAD) -exit scripts/check_layout.tcl \
	  > $(@D)/top_layout.log 2>&1; then echo "check_layout passed a routed top with planted faults"; exit 1; fi
	if PART_LAYOUT=$(@D)/part_layout.log TOP_LAYOUT=$(@D)/top_layout.log PART_DEF=$(@D)/tsb_part.def TOP_DEF=$(@D)/tsb_top.def \
	  PART_REPORT=tests/cases/ir_part_over.json TOP_REPORT=tests/cases/ir_top_over.json \
	  scripts/block_targets.py > $(@D)/block.log 2>&1; then echo "block_targets passed planted faults"; exit 1; fi
	for report in ir_part_no_vss ir_part_not_run; do \
	  if PART_LAYOUT=$(@D)/part_layout.log TOP_LAYOUT=$(@D)/top_layout.log PART_DEF=$(@D)/tsb_part.def \
	    TOP_DEF=$(@D)/tsb_top.def PART_REPORT=tests/cases/$$report.json TOP_REPORT=tests/cases/ir_top_over.json \
	    scripts/block_targets.py > $(@D)/$$report.log 2>&1; then echo "block_targets passed $$report.json"; exit 1; fi; \
	done
	{ grep -E '^(pin_edge|macros|layers|m6_bands) +FAIL ' $(@D)/part_floorplan.log; \
	  grep -E '^(slvt|utilization|routed_layers|m6_reserved) +FAIL ' $(@D)/part_layout.log; \
	  grep -E '^(slvt|part_places|part_mirror|part_pins|channels|spill_banks|top_pins|signal_layers|power_layers|clock_channel) +FAIL ' \
	    $(@D)/top_layout.log; \
	  grep -E '^(slvt_block|ir_part|ir_top|ir_sum|ir_layout) +FAIL ' $(@D)/block.log; \
	  grep -h -E '^ir_part +FAIL ' $(@D)/ir_part_no_vss.log $(@D)/ir_part_not_run.log; } > $@ || true
	cat $@
	test $$(wc -l < $@) -eq 25 || { echo "targets-test: $$(wc -l < $@) of 25 checks failed on their planted faults"; exit 1; }
targets-test: $(TARGETS_FAULTS)/faults.txt
	@echo "targets-test: all 25 checks failed on their planted faults"
