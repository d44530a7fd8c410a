# the standard cells of each routed level by class, against its synthesized netlist; included by the
# Makefile after PART_FINAL is set, whose variables (BUILD, PART, PART_FINAL, TOP, SC_LEF, macro_lefs, ...)
# it uses. Stage netlists get a column each when named, for example
# make part-cell-classes CLASSES_PART_STAGES="place=build/tsb_part/place.v cts=build/tsb_part/cts.v"
CELL_CLASSES := scripts/cell_classes.py
CLASSES_PART_SYNTH ?= $(PART)/synth.v
CLASSES_PART_NETLIST ?= $(PART_FINAL)/tsb_part.v
CLASSES_PART_STAGES ?=
CLASSES_TOP_SYNTH ?= $(TOP)/synth.v
CLASSES_TOP_NETLIST ?= $(TOP)/final/tsb_top.v
CLASSES_TOP_STAGES ?=

# The LEF files give only the pin directions, so they are no prerequisites, and the partition's is the
# one that the top was laid out with.
CLASSES_PART_LEF ?= $(TOP_PART_LEF)

$(PART)/cell_classes.txt: $(CLASSES_PART_SYNTH) $(CLASSES_PART_NETLIST) $(CELL_CLASSES)
	$(CELL_CLASSES) --top tsb_part --synth $(CLASSES_PART_SYNTH) --lef $(SC_LEF) $(call macro_lefs,$(PART_MACROS)) \
	  --netlist $(CLASSES_PART_STAGES) routed=$(CLASSES_PART_NETLIST) > $@.log || { cat $@.log; exit 1; }
	mv $@.log $@
	cat $@
$(TOP)/cell_classes.txt: $(CLASSES_TOP_SYNTH) $(CLASSES_TOP_NETLIST) $(CELL_CLASSES)
	$(CELL_CLASSES) --top tsb_top --synth $(CLASSES_TOP_SYNTH) --partition tsb_part \
	  --lef $(SC_LEF) $(call macro_lefs,$(TOP_MACROS)) $(CLASSES_PART_LEF) \
	  --netlist $(CLASSES_TOP_STAGES) routed=$(CLASSES_TOP_NETLIST) > $@.log || { cat $@.log; exit 1; }
	mv $@.log $@
	cat $@

# the script must refuse cells that fit no class, an unparsed line and a missing netlist, and pass the
# synthesized case against itself
CLASSES_TEST ?= $(BUILD)/cell_classes_test
CLASSES_CASE = $(CELL_CLASSES) --top cell_classes_case --synth tests/cases/cell_classes_synth.v --lef $(SC_LEF) --netlist
$(CLASSES_TEST)/faults.txt: $(CELL_CLASSES) tests/cases/cell_classes_synth.v tests/cases/cell_classes_bad.v
	@mkdir -p $(@D)
	$(CLASSES_CASE) tests/cases/cell_classes_synth.v > $(@D)/clean.log 2>&1 \
	  || { cat $(@D)/clean.log; echo "cell_classes refused its clean case"; exit 1; }
	sed 's/\.B(enable)/.B(enable) enable/' tests/cases/cell_classes_synth.v > $(@D)/garbled.v
	if $(CLASSES_CASE) tests/cases/cell_classes_bad.v > $(@D)/bad.log 2>&1; then \
	  echo "cell_classes passed cells that fit no class"; exit 1; fi
	if $(CLASSES_CASE) $(@D)/garbled.v > $(@D)/garbled.log 2>&1; then echo "cell_classes passed an unparsed line"; exit 1; fi
	if $(CLASSES_CASE) $(@D)/absent.v > $(@D)/absent.log 2>&1; then echo "cell_classes passed a missing netlist"; exit 1; fi
	{ grep -E ': (mystery1 .* fits no class|hold9 .* drives nothing)$$' $(@D)/bad.log; \
	  grep -E '^cell_classes: FAIL 2 cells fit no class$$' $(@D)/bad.log; \
	  grep -E '^cell_classes: FAIL .*garbled\.v:[0-9]+: unparsed line' $(@D)/garbled.log; \
	  grep -E '^cell_classes: FAIL cannot read .*absent\.v' $(@D)/absent.log; } > $@ || true
	cat $@
	test $$(wc -l < $@) -eq 5 || { echo "cell-classes-test: $$(wc -l < $@) of 5 messages found"; exit 1; }

.PHONY: part-cell-classes top-cell-classes cell-classes-test
part-cell-classes: $(PART)/cell_classes.txt
top-cell-classes: $(TOP)/cell_classes.txt
cell-classes-test: $(CLASSES_TEST)/faults.txt
	@echo "cell-classes-test: every planted fault refused with its message"
