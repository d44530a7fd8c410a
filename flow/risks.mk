# the paths and figures that close each known risk, on the layout that flat timing reads; another layout is
# reported by naming its files, e.g. make risk-paths RISKS=build/risks/next RISK_TOP_NETLIST=...
RISKS ?= $(BUILD)/risks
RISK_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
RISK_TOP_SPEF ?= $(FLAT_TOP_SPEF)
RISK_PART_NETLIST ?= $(FLAT_PART_NETLIST)
RISK_PART_SPEF ?= $(FLAT_PART_SPEF)
RISK_BENCH ?= tb/tsb_tb.sv
RISK_FIGURES ?= runs/signoff.csv
RISK_LIMITS ?= signoff/tsb_top.limits.toml
RISK_RUN ?=
# the sign-off configuration whose recorded latency the table quotes
RISK_CONFIG ?= tsb_top

# a flat session takes about 5 GB on one thread; the three sessions can run two at a time (make -j2)
RISK_TIMER = sta -no_splash -threads 1 -exit
RISK_PART_INPUTS := $(RISK_PART_NETLIST) $(RISK_PART_SPEF) constraints/tsb_part.sdc
RISK_FLAT_INPUTS := $(RISK_TOP_NETLIST) $(RISK_TOP_SPEF) $(RISK_PART_NETLIST) $(RISK_PART_SPEF) constraints/tsb_top.sdc
RISK_ENV = RISK_PART_NETLIST="$(RISK_PART_NETLIST)" RISK_PART_SPEF="$(RISK_PART_SPEF)" \
  RISK_TOP_NETLIST="$(RISK_TOP_NETLIST)" RISK_TOP_SPEF="$(RISK_TOP_SPEF)" \
  RISK_PART_SDC=constraints/tsb_part.sdc RISK_TOP_SDC=constraints/tsb_top.sdc
risk_session = $(RISK_ENV) RISK_SESSION=$(1) RISK_CORNER=$(2) RISK_MACRO_LIBS="$(call macro_libs,$(3))" \
  RISK_OUT=$(RISKS)/$(1)_$(2) $(RISK_TIMER) scripts/risk_paths.tcl > $(RISKS)/$(1)_$(2).log 2>&1 \
  || { grep -E '^(Error|risks)' $(RISKS)/$(1)_$(2).log | tail -5; exit 1; }

# the crossbar and the commit's compare inside the partition, at the slow corner
$(RISKS)/part_slow/paths.tsv: $(RISK_PART_INPUTS) scripts/risk_paths.tcl flow/kit.mk
	@mkdir -p $(@D)
	$(call risk_session,part,slow,$(PART_MACROS))
	grep '^risks:' $(RISKS)/part_slow.log

# the operand return across both levels, setup at the slow corner and hold at the fast one
$(RISKS)/flat_%/paths.tsv: $(RISK_FLAT_INPUTS) scripts/risk_paths.tcl flow/kit.mk
	@mkdir -p $(@D)
	$(call risk_session,flat,$*,$(PART_MACROS) $(TOP_MACROS))
	grep '^risks:' $(RISKS)/flat_$*.log

RISK_PATHS := $(RISKS)/part_slow/paths.tsv $(RISKS)/flat_slow/paths.tsv $(RISKS)/flat_fast/paths.tsv
$(RISKS)/report.txt: $(RISK_PATHS) $(RISK_BENCH) $(RISK_FIGURES) $(RISK_LIMITS) scripts/risk_paths.tcl
	RISK_SESSION=table RISK_PATHS="$(RISK_PATHS)" RISK_BENCH=$(RISK_BENCH) RISK_FIGURES=$(RISK_FIGURES) \
	  RISK_LIMITS=$(RISK_LIMITS) RISK_RUN="$(RISK_RUN)" RISK_CONFIG=$(RISK_CONFIG) RISK_OUT=$(@D) $(RISK_TIMER) scripts/risk_paths.tcl

# the script must refuse a missing file, a group without a path and a garbled table
$(RISKS)/faults/faults.txt: $(RISK_PART_INPUTS) scripts/risk_paths.tcl tests/cases/risk_paths_fault.sh
	@mkdir -p $(@D)
	$(RISK_ENV) RISK_MACRO_LIBS="$(call macro_libs,$(PART_MACROS))" RISK_BENCH=$(RISK_BENCH) \
	  RISK_FIGURES=$(RISK_FIGURES) RISK_LIMITS=$(RISK_LIMITS) RISK_TIMER="$(RISK_TIMER)" \
	  tests/cases/risk_paths_fault.sh $(@D) > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep '^risk_faults:' $@.log | tee $@

.PHONY: risk-paths risk-paths-test
risk-paths: $(RISKS)/report.txt
risk-paths-test: $(RISKS)/faults/faults.txt
