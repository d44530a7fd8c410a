# repair cells and placement repeaters of the routed top by the synthesized net they serve; included by the
# Makefile after flow/top/top.mk, whose variables (TOP, TOP_PART_LEF, PART_LIB_SLOW, TOP_MACROS, ...) it uses.
# Another layout is read by naming its files, e.g. make top-repair-nets REPAIRS_TOP_DEF=... REPAIRS_TOP_STAGES=
REPAIR_NETS := scripts/repair_nets.tcl
REPAIRS_TOP_OUT ?= $(TOP)/repair_nets.txt
REPAIRS_TOP_DEF ?= $(TOP)/final/tsb_top.def
REPAIRS_TOP_SYNTH ?= $(TOP)/synth.v
REPAIRS_TOP_SPEF ?= $(TOP)/setup_slow.spef
REPAIRS_PART_LEF ?= $(TOP_PART_LEF)
REPAIRS_PART_LIB ?= $(PART_LIB_SLOW)
REPAIRS_STAGE_NAMES := place scan cts groute hold route balance hold_slow hold_fast setup_slow
REPAIRS_TOP_STAGES ?= $(foreach stage,$(REPAIRS_STAGE_NAMES),$(stage)=$(TOP)/$(stage).v)

# the partition's slow view times the paths into and out of the partitions; without it they go untimed
$(REPAIRS_TOP_OUT): $(REPAIRS_TOP_DEF) $(REPAIRS_TOP_SYNTH) $(REPAIRS_TOP_SPEF) $(REPAIRS_PART_LEF) \
  $(foreach stage,$(REPAIRS_TOP_STAGES),$(lastword $(subst =, ,$(stage)))) constraints/tsb_top.sdc $(REPAIR_NETS)
	@mkdir -p $(@D)
	REPAIR_TOP=tsb_top REPAIR_DEF=$(REPAIRS_TOP_DEF) REPAIR_SYNTH=$(REPAIRS_TOP_SYNTH) \
	  REPAIR_LEFS="$(TECH_LEF) $(SC_LEF) $(call macro_lefs,$(TOP_MACROS)) $(REPAIRS_PART_LEF)" \
	  REPAIR_LIBS="$(SLOW_LIB_FILES) $(call macro_libs,$(TOP_MACROS)) $(REPAIRS_PART_LIB)" \
	  REPAIR_SDC=constraints/tsb_top.sdc REPAIR_SPEF=$(REPAIRS_TOP_SPEF) REPAIR_STAGES="$(REPAIRS_TOP_STAGES)" \
	  REPAIR_OUT=$@ $(OPENROAD) -exit $(REPAIR_NETS) > $@.log 2>&1 || { grep -E '^(repair_nets|Error)' $@.log | tail -5; exit 1; }
	grep '^repair_nets:' $@.log | tail -1
	head -30 $@

# the script must refuse an unparsed netlist line, a buffer whose driver is neither synthesized nor a buffer
# and a missing layout, and pass its clean case
REPAIRS_TEST ?= $(BUILD)/repair_nets_test
REPAIRS_CASE = REPAIR_TOP=repair_nets_case REPAIR_LEFS="$(TECH_LEF) $(SC_LEF)" $(OPENROAD) -exit $(REPAIR_NETS)
REPAIRS_CLEAN_DEF := tests/cases/repair_nets_layout.def
REPAIRS_CLEAN_SYNTH := tests/cases/repair_nets_synth.v
$(REPAIRS_TEST)/faults.txt: $(REPAIR_NETS) $(REPAIRS_CLEAN_DEF) $(REPAIRS_CLEAN_SYNTH)
	@mkdir -p $(@D)
	REPAIR_DEF=$(REPAIRS_CLEAN_DEF) REPAIR_SYNTH=$(REPAIRS_CLEAN_SYNTH) REPAIR_OUT=$(@D)/clean.txt \
	  $(REPAIRS_CASE) > $(@D)/clean.log 2>&1 || { cat $(@D)/clean.log; echo "repair_nets refused its clean case"; exit 1; }
	sed 's/\.D(d\[1\])/.D(d[1]) d/' $(REPAIRS_CLEAN_SYNTH) > $(@D)/garbled.v
	sed 's/u_reg\.data/u_reg.dat/g' $(REPAIRS_CLEAN_DEF) > $(@D)/renamed.def
	if REPAIR_DEF=$(REPAIRS_CLEAN_DEF) REPAIR_SYNTH=$(@D)/garbled.v REPAIR_OUT=$(@D)/garbled.txt \
	  $(REPAIRS_CASE) > $(@D)/garbled.log 2>&1; then echo "repair_nets passed an unparsed line"; exit 1; fi
	if REPAIR_DEF=$(@D)/renamed.def REPAIR_SYNTH=$(REPAIRS_CLEAN_SYNTH) REPAIR_OUT=$(@D)/renamed.txt \
	  $(REPAIRS_CASE) > $(@D)/renamed.log 2>&1; then echo "repair_nets passed a buffer it cannot trace"; exit 1; fi
	if REPAIR_DEF=$(@D)/absent.def REPAIR_SYNTH=$(REPAIRS_CLEAN_SYNTH) REPAIR_OUT=$(@D)/absent.txt \
	  $(REPAIRS_CASE) > $(@D)/absent.log 2>&1; then echo "repair_nets passed a missing layout"; exit 1; fi
	{ grep -E '^u_reg/data\[\*\] +2 +2 +2 +0 +0 +0 +1 ' $(@D)/clean.txt; \
	  grep -E '^u_far/copy\[\*\]/D +1 +1 +0 +1 ' $(@D)/clean.txt; \
	  grep -E '^repair_nets: FAIL .*garbled\.v:10: unparsed line' $(@D)/garbled.log; \
	  grep -E '^repair_nets: FAIL rebuffer1 cannot be traced to a net: u_reg\.dat\[0\]\$$_DFF_P_ ' $(@D)/renamed.log; \
	  grep -E '^repair_nets: FAIL cannot read .*absent\.def' $(@D)/absent.log; } > $@ || true
	cat $@
	test $$(wc -l < $@) -eq 5 || { echo "repair-nets-test: $$(wc -l < $@) of 5 messages found"; exit 1; }

.PHONY: top-repair-nets repair-nets-test
top-repair-nets: $(REPAIRS_TOP_OUT)
repair-nets-test: $(REPAIRS_TEST)/faults.txt
	@echo "repair-nets-test: every planted fault refused with its message"
