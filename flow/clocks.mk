# clock arrival at every sink of the top's routed tree, at the slow and the fast corner; included by the
# Makefile, whose variables (OPENROAD, BUILD, PART, TOP, TOP_MACROS, macro_lefs, macro_libs) it uses. Another
# layout is reported by naming its files, e.g. make top-clock-sinks CLOCK_NETLIST=... CLOCK_SPEF=...
CLOCK_SINKS ?= $(TOP)/clock_sinks.txt
CLOCK_SINKS_DIR ?= $(TOP)/clock_sinks
CLOCK_NETLIST ?= $(TOP)/final/tsb_top.v
CLOCK_SPEF ?= $(TOP)/setup_slow.spef
CLOCK_DEF ?= $(TOP)/final/tsb_top.def
CLOCK_SDC ?= constraints/tsb_top.sdc
CLOCK_PART_LEF ?= $(PART)/views/tsb_part.lef
CLOCK_PART_LIB_SLOW ?= $(PART)/views/tsb_part_ss.lib
CLOCK_PART_LIB_FAST ?= $(PART)/views/tsb_part_ff.lib
clock_part_lib = $(if $(filter fast,$(1)),$(CLOCK_PART_LIB_FAST),$(CLOCK_PART_LIB_SLOW))

# one session takes about 1.5 GB and 3 minutes on one thread, so make -j2 gives both corners in that time
CLOCK_THREADS ?= 1
$(CLOCK_SINKS_DIR)/%: override private NUM_CORES := $(CLOCK_THREADS)
CLOCK_ENV = CLOCK_NETLIST="$(CLOCK_NETLIST)" CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_DEF="$(CLOCK_DEF)" CLOCK_SDC="$(CLOCK_SDC)" \
  PART_LEF="$(CLOCK_PART_LEF)" MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS))" MACRO_LIB_FILES="$(call macro_libs,$(TOP_MACROS))"

# The layout's files are no prerequisites, so that a report never starts a layout stage; the script
# checks that each one is there, and the report is written anew on every call.
$(CLOCK_SINKS_DIR)/%/report.txt: scripts/clock_sinks.tcl FORCE
	@mkdir -p $(@D)
	$(CLOCK_ENV) CLOCK_CORNER=$* CLOCK_PART_LIB="$(call clock_part_lib,$*)" CLOCK_OUT=$(@D) \
	  $(OPENROAD) -exit scripts/clock_sinks.tcl > $(@D).log 2>&1 || { grep -E '^(Error|clock_sinks)' $(@D).log | tail -5; exit 1; }
	grep '^clock_sinks:' $(@D).log

$(CLOCK_SINKS): $(CLOCK_SINKS_DIR)/slow/report.txt $(CLOCK_SINKS_DIR)/fast/report.txt
	cat $^ > $@

# the script must refuse a missing parasitics file and a register that the clock reaches only as a constant
$(CLOCK_SINKS_DIR)/faults/faults.txt: scripts/clock_sinks.tcl FORCE
	@mkdir -p $(@D)
	if $(CLOCK_ENV) CLOCK_SPEF=$(@D)/missing.spef CLOCK_CORNER=slow CLOCK_PART_LIB="$(CLOCK_PART_LIB_SLOW)" CLOCK_OUT=$(@D)/missing \
	  $(OPENROAD) -exit scripts/clock_sinks.tcl > $(@D)/missing.log 2>&1; then \
	  echo "clock_sinks passed without parasitics"; exit 1; fi
	grep -o 'clock_sinks: .* is missing' $(@D)/missing.log > $@
	printf 'source %s\nset_case_analysis 0 [lindex [all_registers -clock_pins] 0]\n' $(abspath $(CLOCK_SDC)) > $(@D)/constant.sdc
	if $(CLOCK_ENV) CLOCK_SDC=$(@D)/constant.sdc CLOCK_CORNER=slow CLOCK_PART_LIB="$(CLOCK_PART_LIB_SLOW)" CLOCK_OUT=$(@D)/constant \
	  $(OPENROAD) -exit scripts/clock_sinks.tcl > $(@D)/constant.log 2>&1; then \
	  echo "clock_sinks passed a register without a clock arrival"; exit 1; fi
	grep -o 'clock_sinks: no clock arrival at .*' $(@D)/constant.log >> $@
	test $$(wc -l < $@) -eq 2
	cat $@

.PHONY: top-clock-sinks top-clock-sinks-test
top-clock-sinks: $(CLOCK_SINKS)
top-clock-sinks-test: $(CLOCK_SINKS_DIR)/faults/faults.txt
