# simulator command lines, four-state, one thread to run and two to build; sources without a time unit
# take 1 ns
SIMULATION = poppy sim --threads 1 --build-threads 2 --timescale 1ns/1ps
SIMULATION_VERSION := $(shell poppy --version 2>/dev/null)
SCAN_SIMULATION = $(SIMULATION) --top scan_flush_tb

# reset check of the top and of a lone partition on the RTL, four-state from an unknown start
RESET_XCHECK := $(BUILD)/reset_xcheck
RESET_FAULT_RTL := $(RESET_XCHECK)/fault_rtl
SIMULATION_MODELS := $(wildcard models/*.v)
# a copy of the RTL, such as one with a change applied, is checked by naming its folder
RESET_RTL_DIR ?=
reset_rtl = $(addprefix $(RESET_RTL_DIR),$(if $(filter top,$(1)),$(TOP_RTL),$(PART_RTL)))

$(RESET_XCHECK)/%.txt: tests/cases/reset_xcheck_%.sv $(addprefix $(RESET_RTL_DIR),$(TOP_RTL)) $(SIMULATION_MODELS) tools/simulation.mk
	@mkdir -p $(@D)
	printf '%s\n' $(SIMULATION_MODELS) $(call reset_rtl,$*) $< > $(@D)/$*.f
	$(SIMULATION) -f $(@D)/$*.f --top reset_xcheck_$* > $@.log 2>&1 || { tail -40 $@.log; exit 1; }
	grep '^reset_xcheck:' $@.log | tee $@
	grep -qx 'reset_xcheck: pass' $@

# the same benches on an RTL copy whose step output head pointer has no reset: both must fail
$(RESET_XCHECK)/faults.txt: tests/cases/reset_fault.py tests/cases/reset_xcheck_top.sv tests/cases/reset_xcheck_part.sv \
  $(TOP_RTL) $(SIMULATION_MODELS) tools/simulation.mk
	@mkdir -p $(@D)
	tests/cases/reset_fault.py --out $(RESET_FAULT_RTL) $(TOP_RTL) > $@.log
	for level in top part; do \
	  if [ $$level = top ]; then rtl="$(patsubst rtl/%,$(RESET_FAULT_RTL)/%,$(TOP_RTL))"; \
	  else rtl="$(patsubst rtl/%,$(RESET_FAULT_RTL)/%,$(PART_RTL))"; fi; \
	  printf '%s\n' $(SIMULATION_MODELS) $$rtl tests/cases/reset_xcheck_$$level.sv > $(@D)/fault_$$level.f; \
	  if $(SIMULATION) -f $(@D)/fault_$$level.f --top reset_xcheck_$$level > $(@D)/fault_$$level.log 2>&1; then \
	    echo "reset_xcheck_$$level passed the RTL without the head pointer's reset"; exit 1; fi; \
	  grep -qx 'reset_xcheck: FAIL' $(@D)/fault_$$level.log \
	    || { echo "reset_xcheck_$$level stopped without its verdict"; tail -20 $(@D)/fault_$$level.log; exit 1; }; \
	  grep -q 'step_out_valid unknown' $(@D)/fault_$$level.log \
	    || { echo "reset_xcheck_$$level failed, but not on step_out_valid"; exit 1; }; \
	  echo "reset_xcheck_$$level: FAIL as planted, unknown after reset:" \
	    $$(grep -o '[a-z_0-9.]* unknown in [0-9]* cycles' $(@D)/fault_$$level.log | cut -d' ' -f1); \
	done | tee $@
