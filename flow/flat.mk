# flat timing of the block: the routed top with the routed partition in its four places, included by the
# Makefile, whose variables (BUILD, PART, TOP, PART_MACROS, TOP_MACROS, macro_libs) it uses. Another layout
# is timed by naming its files, e.g. make flat-timing FLAT=build/flat/next FLAT_TOP_NETLIST=...
FLAT ?= $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(TOP)/final/tsb_top.v
FLAT_PART_NETLIST ?= $(PART)/final/tsb_part.v
FLAT_PART_SPEF ?= $(PART)/final/tsb_part.spef

# fill adds no signal wire, so the extraction that the top's final stage times stands for the final layout
FLAT_TOP_SPEF ?= $(TOP)/setup_slow.spef

# one session takes up to 5 GB and 10 to 13 minutes on one thread; two can run side by side (make -j2)
FLAT_THREADS ?= 1
FLAT_TIMER = sta -no_splash -threads $(FLAT_THREADS) -exit
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_LAYOUT := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PART_NETLIST) $(FLAT_PART_SPEF)
FLAT_CONSTRAINTS := constraints/tsb_top.sdc constraints/tsb_top_shift.sdc constraints/tsb_part.sdc \
  constraints/tsb_part_shift.sdc flow/part/settings.tcl
FLAT_ENV = FLAT_TOP_NETLIST="$(FLAT_TOP_NETLIST)" FLAT_PART_NETLIST="$(FLAT_PART_NETLIST)" \
  FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" FLAT_PART_SPEF="$(FLAT_PART_SPEF)" \
  FLAT_MACRO_LIBS="$(call macro_libs,$(PART_MACROS) $(TOP_MACROS))" PART_SETTINGS=flow/part/settings.tcl
flat_mode = $(firstword $(subst _, ,$(1)))
flat_sdc = constraints/tsb_$(2)$(if $(filter shift,$(call flat_mode,$(1))),_shift).sdc

# one session for each mode and corner; its summary is written last
$(FLAT)/%/summary.tsv: $(FLAT_LAYOUT) $(FLAT_CONSTRAINTS) scripts/flat_timing.tcl flow/kit.mk
	@mkdir -p $(@D)
	$(FLAT_ENV) FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_SDC=$(call flat_sdc,$*,top) FLAT_PART_SDC=$(call flat_sdc,$*,part) FLAT_OUT=$(@D) \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT)/$*.log 2>&1 || { grep -E '^(Error|flat)' $(FLAT)/$*.log | tail -5; exit 1; }
	grep '^flat:' $(FLAT)/$*.log

# the tables of all four sessions, the ports by context and the proposed second budget set
$(FLAT)/report.txt: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/summary.tsv) scripts/flat_report.py
	python3 scripts/flat_report.py $(FLAT)

# a miss at any level, mode or corner fails the target, after the report is written
.PHONY: flat-timing flat-timing-test
flat-timing: $(FLAT)/report.txt
	@if grep -q 'FAIL$$' $<; then echo "flat timing does not close, see $<"; exit 1; fi

# the script must refuse a missing parasitics file, an unknown cell, a cut and a garbled parasitics file
$(FLAT)/faults/faults.txt: $(FLAT_LAYOUT) scripts/flat_timing.tcl tests/cases/flat_faults.sh
	@mkdir -p $(@D)
	$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/tsb_top.sdc FLAT_PART_SDC=constraints/tsb_part.sdc \
	  FLAT_TIMER="$(FLAT_TIMER)" tests/cases/flat_faults.sh $(@D) > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep '^flat_faults:' $@.log | tee $@
flat-timing-test: $(FLAT)/faults/faults.txt
