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

# hold checks of the endpoints at FF, the srams' from their one typical view
CLASSES_LIBERTY = $(filter %_SEQ_RVT_FF_nldm_220123.lib %_SEQ_LVT_FF_nldm_220123.lib \
  %_SEQ_SLVT_FF_nldm_220123.lib,$(FAST_LIB_FILES))

# The LEF files give only the pin directions, so they are no prerequisites, and the partition's is the
# one that the top was laid out with.
CLASSES_PART_LEF ?= $(TOP_PART_LEF)

$(PART)/cell_classes.txt: $(CLASSES_PART_SYNTH) $(CLASSES_PART_NETLIST) $(CELL_CLASSES)
	$(CELL_CLASSES) --top tsb_part --synth $(CLASSES_PART_SYNTH) --lef $(SC_LEF) $(call macro_lefs,$(PART_MACROS)) \
	  --liberty $(CLASSES_LIBERTY) $(call macro_libs,$(PART_MACROS)) \
	  --netlist $(CLASSES_PART_STAGES) routed=$(CLASSES_PART_NETLIST) > $@.log || { cat $@.log; exit 1; }
	mv $@.log $@
	cat $@
$(TOP)/cell_classes.txt: $(CLASSES_TOP_SYNTH) $(CLASSES_TOP_NETLIST) $(CELL_CLASSES)
	$(CELL_CLASSES) --top tsb_top --synth $(CLASSES_TOP_SYNTH) --partition tsb_part \
	  --lef $(SC_LEF) $(call macro_lefs,$(TOP_MACROS)) $(CLASSES_PART_LEF) \
	  --liberty $(CLASSES_LIBERTY) $(call macro_libs,$(TOP_MACROS)) \
	  --netlist $(CLASSES_TOP_STAGES) routed=$(CLASSES_TOP_NETLIST) > $@.log || { cat $@.log; exit 1; }
	mv $@.log $@
	cat $@

# the routed level's power at the typical corner on the bench workload, summed by the same classes from the
# sign-off power run's table of instances; run after that level's sign-off
CLASSES_PART_POWER ?= $(BUILD)/signoff/tsb_part/power/instances.tsv
CLASSES_TOP_POWER ?= $(BUILD)/signoff/tsb_top/power/instances.tsv
$(PART)/cell_power.txt: $(CLASSES_PART_SYNTH) $(CLASSES_PART_NETLIST) $(CLASSES_PART_POWER) $(CELL_CLASSES)
	$(CELL_CLASSES) --top tsb_part --synth $(CLASSES_PART_SYNTH) --lef $(SC_LEF) $(call macro_lefs,$(PART_MACROS)) \
	  --power $(CLASSES_PART_POWER) --netlist routed=$(CLASSES_PART_NETLIST) > $@.log || { cat $@.log; exit 1; }
	sed -n '/^power of/,$$p' $@.log > $@
	rm $@.log
	cat $@
$(TOP)/cell_power.txt: $(CLASSES_TOP_SYNTH) $(CLASSES_TOP_NETLIST) $(CLASSES_TOP_POWER) $(CELL_CLASSES)
	$(CELL_CLASSES) --top tsb_top --synth $(CLASSES_TOP_SYNTH) --partition tsb_part \
	  --lef $(SC_LEF) $(call macro_lefs,$(TOP_MACROS)) $(CLASSES_PART_LEF) \
	  --power $(CLASSES_TOP_POWER) --netlist routed=$(CLASSES_TOP_NETLIST) > $@.log || { cat $@.log; exit 1; }
	sed -n '/^power of/,$$p' $@.log > $@
	rm $@.log
	cat $@

# the script must refuse cells that fit no class, an unparsed line and a missing netlist, and pass the
# synthesized case against itself. In the hold case every hold chain must land in its endpoint class, and
# a chain into a clock pin, a scan chain that a gate launches and a chain that reaches no endpoint must be
# refused. The power case must sum to its table, and a power table that lacks an instance, holds an
# unparsed line or names an instance that the netlist lacks must be refused.
CLASSES_TEST ?= $(BUILD)/cell_classes_test
CLASSES_CASE = $(CELL_CLASSES) --top cell_classes_case --synth tests/cases/cell_classes_synth.v --lef $(SC_LEF) --netlist
CLASSES_HOLD = $(CELL_CLASSES) --top cell_classes_hold --synth tests/cases/cell_classes_hold_synth.v \
  --partition cell_classes_block --lef $(SC_LEF) $(call macro_lefs,fakeram_256x64) tests/cases/cell_classes_block.lef \
  --liberty $(CLASSES_LIBERTY) $(call macro_libs,fakeram_256x64) --netlist
CLASSES_HOLD_POWER = $(subst --netlist,--power,$(CLASSES_HOLD))
CLASSES_CASES = $(wildcard tests/cases/cell_classes_*)
$(CLASSES_TEST)/faults.txt: $(CELL_CLASSES) $(CLASSES_CASES)
	@mkdir -p $(@D)
	$(CLASSES_CASE) tests/cases/cell_classes_synth.v > $(@D)/clean.log 2>&1 \
	  || { cat $(@D)/clean.log; echo "cell_classes refused its clean case"; exit 1; }
	sed 's/\.B(enable)/.B(enable) enable/' tests/cases/cell_classes_synth.v > $(@D)/garbled.v
	if $(CLASSES_CASE) tests/cases/cell_classes_bad.v > $(@D)/bad.log 2>&1; then \
	  echo "cell_classes passed cells that fit no class"; exit 1; fi
	if $(CLASSES_CASE) $(@D)/garbled.v > $(@D)/garbled.log 2>&1; then echo "cell_classes passed an unparsed line"; exit 1; fi
	if $(CLASSES_CASE) $(@D)/absent.v > $(@D)/absent.log 2>&1; then echo "cell_classes passed a missing netlist"; exit 1; fi
	$(CLASSES_HOLD) routed=tests/cases/cell_classes_hold.v > $(@D)/hold.txt 2> $(@D)/hold.log \
	  || { cat $(@D)/hold.txt $(@D)/hold.log; echo "cell_classes refused its hold case"; exit 1; }
	sed -n '/^hold buffers by endpoint/,$$p' $(@D)/hold.txt | diff tests/cases/cell_classes_hold_table.txt - \
	  || { echo "cell_classes put hold buffers of its hold case in other endpoint classes"; exit 1; }
	$(CLASSES_HOLD_POWER) tests/cases/cell_classes_hold_power.tsv --netlist routed=tests/cases/cell_classes_hold.v \
	  > $(@D)/power.txt 2> $(@D)/power.log || { cat $(@D)/power.txt $(@D)/power.log; echo "cell_classes refused its power case"; exit 1; }
	sed -n '/^power of/,$$p' $(@D)/power.txt | tail -n +2 | diff tests/cases/cell_classes_hold_power_table.txt - \
	  || { echo "cell_classes summed the power of its hold case into other classes"; exit 1; }
	grep -v '^hold3	' tests/cases/cell_classes_hold_power.tsv > $(@D)/power_missing.tsv
	sed '5s/\t/ /' tests/cases/cell_classes_hold_power.tsv > $(@D)/power_garbled.tsv
	{ cat tests/cases/cell_classes_hold_power.tsv; printf 'ghost\tBUFx2_ASAP7_75t_R\t0\t0\t0\t0\n'; } > $(@D)/power_ghost.tsv
	for fault in missing garbled ghost; do \
	  if $(CLASSES_HOLD_POWER) $(@D)/power_$$fault.tsv --netlist routed=tests/cases/cell_classes_hold.v \
	    > $(@D)/power_$$fault.log 2>&1; then echo "cell_classes passed a power table with a fault ($$fault)"; exit 1; fi; \
	done
	sed '/\.D(net12)/s/\.CLK(clknet_0_clk)/.CLK(net12)/' tests/cases/cell_classes_hold.v > $(@D)/hold_clock.v
	sed 's/hold14 (\.A(data_q)/hold14 (.A(in_and)/' tests/cases/cell_classes_hold.v > $(@D)/hold_gate.v
	sed "s/\.D(inside_d)/.D(1'b0)/" tests/cases/cell_classes_hold.v > $(@D)/hold_open.v
	for fault in clock gate open; do \
	  if $(CLASSES_HOLD) $(@D)/hold_$$fault.v > $(@D)/hold_$$fault.log 2>&1; then \
	    echo "cell_classes passed the hold case with a chain of no endpoint class ($$fault)"; exit 1; fi; \
	done
	{ grep -E ': (mystery1 .* fits no class|hold9 .* drives nothing)$$' $(@D)/bad.log; \
	  grep -E '^cell_classes: FAIL 2 cells fit no class$$' $(@D)/bad.log; \
	  grep -E '^cell_classes: FAIL .*garbled\.v:[0-9]+: unparsed line' $(@D)/garbled.log; \
	  grep -E '^cell_classes: FAIL cannot read .*absent\.v' $(@D)/absent.log; \
	  grep -E ': hold12 .* reaches multi.*/CLK, which is no endpoint of a class$$' $(@D)/hold_clock.log; \
	  grep -E ': hold14 .* is a scan chain that _1_/Y launches, which is no register$$' $(@D)/hold_gate.log; \
	  grep -E ': hold11 .* reaches no endpoint$$' $(@D)/hold_open.log; \
	  grep -E ': 14 hold buffers by endpoint against 15 in the cell classes$$' $(@D)/hold_open.log; \
	  grep -hE '^cell_classes: FAIL 1 of 15 hold buffers fit no endpoint class$$' $(@D)/hold_{clock,gate,open}.log; \
	  grep -E '^cell_classes: hold3 has no row in .*power_missing\.tsv$$' $(@D)/power_missing.log; \
	  grep -E '^cell_classes: FAIL .*power_garbled\.tsv:5: unparsed line$$' $(@D)/power_garbled.log; \
	  grep -E '^cell_classes: ghost \(BUFx2_ASAP7_75t_R\) of .*power_ghost\.tsv is not in the routed netlist$$' $(@D)/power_ghost.log; \
	  } > $@ || true
	cat $@
	test $$(wc -l < $@) -eq 15 || { echo "cell-classes-test: $$(wc -l < $@) of 15 messages found"; exit 1; }

.PHONY: part-cell-classes top-cell-classes part-cell-power top-cell-power cell-classes-test
part-cell-classes: $(PART)/cell_classes.txt
top-cell-classes: $(TOP)/cell_classes.txt
part-cell-power: $(PART)/cell_power.txt
top-cell-power: $(TOP)/cell_power.txt
cell-classes-test: $(CLASSES_TEST)/faults.txt
	@echo "cell-classes-test: every planted fault refused with its message"
