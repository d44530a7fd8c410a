# hand-off views of the block for chip integration, and their read-back; included by the Makefile after the
# layout rules, whose variables (BUILD, PART, PART_FINAL, TOP, view_libs, macro_libs, ...) it uses. Every
# input can be given on the command line, for example copies of the routed layouts and views in one folder:
# make handoff HANDOFF_INPUTS=dir
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner)_$(mode)))
HANDOFF_THREADS ?= 1
$(HANDOFF)/%: override private NUM_CORES := $(HANDOFF_THREADS)
HANDOFF_TIMER = sta -no_splash -threads $(HANDOFF_THREADS) -exit

# inputs
ifneq ($(HANDOFF_INPUTS),)
HANDOFF_PART_DIR ?= $(HANDOFF_INPUTS)
HANDOFF_PART_VIEWS ?= $(HANDOFF_INPUTS)
HANDOFF_TOP_DIR ?= $(HANDOFF_INPUTS)
endif
HANDOFF_PART_DIR ?= $(PART_FINAL)
HANDOFF_PART_VIEWS ?= $(PART)/views
HANDOFF_TOP_DIR ?= $(TOP)/final
HANDOFF_CONSTRAINTS ?= constraints

# the layout runs that the views come from, as the run table names them
HANDOFF_RUN ?= not named

# a view is a corner and a mode, such as ss_func
handoff_corner = $(word 1,$(subst _, ,$(1)))
handoff_mode = $(word 2,$(subst _, ,$(1)))
handoff_sdc = $(HANDOFF_CONSTRAINTS)/$(1)$(if $(filter shift,$(call handoff_mode,$(2))),_shift).sdc

# the libraries of one corner for each level, the top's with the partition's view of that corner and mode
HANDOFF_PART := $(HANDOFF)/tsb_part
HANDOFF_TOP := $(HANDOFF)/tsb_top
part_libs = $(call view_libs,$(call handoff_corner,$(1))) $(call macro_libs,$(PART_MACROS))
top_libs = $(call view_libs,$(call handoff_corner,$(1))) $(call macro_libs,$(TOP_MACROS)) \
  $(HANDOFF_PART)/tsb_part_$(1).lib

# every file made here leaves a record of the step, the time, the commit and the tree's state, from which
# the manifest is written, and the tools' logs stay beside the folder
HANDOFF_RECORDS ?= $(HANDOFF)_records
HANDOFF_LOGS ?= $(HANDOFF)_logs
handoff_log = $(HANDOFF_LOGS)/$(@F).log
handoff_run = > $(handoff_log) 2>&1 || { tail -20 $(handoff_log); exit 1; }
handoff_record = mkdir -p $(dir $(HANDOFF_RECORDS)/$(patsubst $(HANDOFF)/%,%,$@)) && printf '%s\t%s\t%s\t%s\n' \
  "$$(date -u +%Y-%m-%dT%H:%M:%SZ)" "$$(git rev-parse HEAD)" \
  "$$(if git status --porcelain | grep -q .; then echo modified; else echo clean; fi)" "$(1)" \
  > $(HANDOFF_RECORDS)/$(patsubst $(HANDOFF)/%,%,$@)

# partition: layout, abstract and views as the partition flow wrote them
HANDOFF_PART_COPIES := $(addprefix $(HANDOFF_PART)/,tsb_part.gds tsb_part.v tsb_part.lef \
  $(foreach view,$(HANDOFF_VIEWS),tsb_part_$(view).lib) $(foreach corner,ss tt ff,tsb_part_$(corner).latency))
$(HANDOFF_PART)/tsb_part.gds: $(HANDOFF_PART_DIR)/tsb_part.gds
$(HANDOFF_PART)/tsb_part.v: $(HANDOFF_PART_DIR)/tsb_part.v
$(HANDOFF_PART)/tsb_part.lef: $(HANDOFF_PART_VIEWS)/tsb_part.lef
$(filter %.lib %.latency,$(HANDOFF_PART_COPIES)): $(HANDOFF_PART)/%: $(HANDOFF_PART_VIEWS)/%

# top: the assembled stream and the routed netlist
HANDOFF_TOP_COPIES := $(HANDOFF_TOP)/tsb_top.gds $(HANDOFF_TOP)/tsb_top.v
$(HANDOFF_TOP)/tsb_top.gds: $(HANDOFF_TOP_DIR)/tsb_top.gds
$(HANDOFF_TOP)/tsb_top.v: $(HANDOFF_TOP_DIR)/tsb_top.v

$(HANDOFF_PART_COPIES) $(HANDOFF_TOP_COPIES):
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_record,copy of $<)

# parasitics of each level from its routed DEF, the top's with the partition's abstract. The kit has one
# set of extraction rules, so one file serves every corner.
HANDOFF_SPEF_SCRIPT := flow/spef.tcl
$(HANDOFF_PART)/tsb_part.spef: $(HANDOFF_PART_DIR)/tsb_part.def $(HANDOFF_SPEF_SCRIPT)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	MACRO_LEFS="$(call macro_lefs,$(PART_MACROS))" LAYOUT_DEF=$< SPEF_OUT=$@ \
	  $(OPENROAD) -exit $(HANDOFF_SPEF_SCRIPT) $(handoff_run)
	@$(call handoff_record,$(HANDOFF_SPEF_SCRIPT) from $<)
$(HANDOFF_TOP)/tsb_top.spef: $(HANDOFF_TOP_DIR)/tsb_top.def $(HANDOFF_PART)/tsb_part.lef $(HANDOFF_SPEF_SCRIPT)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS)) $(HANDOFF_PART)/tsb_part.lef" LAYOUT_DEF=$< SPEF_OUT=$@ \
	  $(OPENROAD) -exit $(HANDOFF_SPEF_SCRIPT) $(handoff_run)
	@$(call handoff_record,$(HANDOFF_SPEF_SCRIPT) from $<)

# the block's abstract, with the partition's abstract in its four places
$(HANDOFF_TOP)/tsb_top.lef: $(HANDOFF_TOP_DIR)/tsb_top.def $(HANDOFF_PART)/tsb_part.lef flow/handoff/top_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEFS="$(call macro_lefs,$(TOP_MACROS)) $(HANDOFF_PART)/tsb_part.lef" LAYOUT_DEF=$< ABSTRACT_LEF=$@ \
	  $(OPENROAD) -exit flow/handoff/top_abstract.tcl $(handoff_run)
	grep '^abstract:' $(handoff_log)
	@$(call handoff_record,flow/handoff/top_abstract.tcl from $<)

# constraints of each level and view, with the port delays written as numbers
HANDOFF_PART_SDC := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_PART)/tsb_part_$(view).sdc)
HANDOFF_TOP_SDC := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_TOP)/tsb_top_$(view).sdc)
$(HANDOFF_PART_SDC): $(HANDOFF_PART)/tsb_part_%.sdc: $(HANDOFF_PART_DIR)/tsb_part.def $(HANDOFF_PART)/tsb_part.spef \
  $(HANDOFF_CONSTRAINTS)/tsb_part.sdc $(HANDOFF_CONSTRAINTS)/tsb_part_shift.sdc flow/handoff/standalone_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LEFS="$(call macro_lefs,$(PART_MACROS))" HANDOFF_LIBS="$(call part_libs,$*)" \
	  LAYOUT_DEF=$< HANDOFF_SPEF=$(HANDOFF_PART)/tsb_part.spef HANDOFF_CORNER=$(call handoff_corner,$*) \
	  SDC_IN=$(call handoff_sdc,tsb_part,$*) SDC_OUT=$@ $(OPENROAD) -exit flow/handoff/standalone_sdc.tcl $(handoff_run)
	grep '^standalone_sdc:' $(handoff_log)
	@$(call handoff_record,flow/handoff/standalone_sdc.tcl from $(call handoff_sdc,tsb_part,$*))
$(HANDOFF_TOP_SDC): $(HANDOFF_TOP)/tsb_top_%.sdc: $(HANDOFF_TOP_DIR)/tsb_top.def $(HANDOFF_TOP)/tsb_top.spef \
  $(HANDOFF_PART)/tsb_part.lef $(HANDOFF_PART)/tsb_part_%.lib $(HANDOFF_CONSTRAINTS)/tsb_top.sdc \
  $(HANDOFF_CONSTRAINTS)/tsb_top_shift.sdc flow/handoff/standalone_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LEFS="$(call macro_lefs,$(TOP_MACROS)) $(HANDOFF_PART)/tsb_part.lef" HANDOFF_LIBS="$(call top_libs,$*)" \
	  LAYOUT_DEF=$< HANDOFF_SPEF=$(HANDOFF_TOP)/tsb_top.spef HANDOFF_CORNER=$(call handoff_corner,$*) \
	  SDC_IN=$(call handoff_sdc,tsb_top,$*) SDC_OUT=$@ $(OPENROAD) -exit flow/handoff/standalone_sdc.tcl $(handoff_run)
	grep '^standalone_sdc:' $(handoff_log)
	@$(call handoff_record,flow/handoff/standalone_sdc.tcl from $(call handoff_sdc,tsb_top,$*))

# the block's timing model of each view, in a session with only that corner's libraries
HANDOFF_TOP_LIBS := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_TOP)/tsb_top_$(view).lib)
$(HANDOFF_TOP_LIBS): $(HANDOFF_TOP)/tsb_top_%.lib: $(HANDOFF_TOP)/tsb_top.v $(HANDOFF_TOP)/tsb_top.spef \
  $(HANDOFF_TOP)/tsb_top_%.sdc $(HANDOFF_PART)/tsb_part_%.lib flow/handoff/top_timing_model.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LIBS="$(call top_libs,$*)" MODEL_NETLIST=$< MODEL_SPEF=$(HANDOFF_TOP)/tsb_top.spef \
	  MODEL_SDC=$(HANDOFF_TOP)/tsb_top_$*.sdc MODEL_LIB=$@ $(HANDOFF_TIMER) flow/handoff/top_timing_model.tcl $(handoff_run)
	grep '^timing_model:' $(handoff_log)
	@$(call handoff_record,flow/handoff/top_timing_model.tcl from tsb_top.v tsb_top.spef tsb_top_$*.sdc tsb_part_$*.lib)

# the manifest, written last
HANDOFF_FILES := $(HANDOFF_PART_COPIES) $(HANDOFF_PART)/tsb_part.spef $(HANDOFF_PART_SDC) \
  $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP)/tsb_top.lef $(HANDOFF_TOP)/tsb_top.spef $(HANDOFF_TOP_SDC) $(HANDOFF_TOP_LIBS)
# the flat timing reports of the released layouts, per mode, corner and context, as make flat-timing wrote
# them
HANDOFF_FLAT_REPORTS := $(foreach session,$(FLAT_SESSIONS),$(foreach report,setup_paths.rpt hold_paths.rpt \
  worst_paths.tsv ports.tsv clocks.tsv levels.tsv summary.tsv,flat/$(session)/$(report))) flat/report.txt
HANDOFF_FLAT := $(addprefix $(HANDOFF)/,$(HANDOFF_FLAT_REPORTS))
$(HANDOFF_FLAT): $(HANDOFF)/flat/%: $(FLAT)/report.txt
	@mkdir -p $(@D)
	cp $(FLAT)/$* $@
	@$(call handoff_record,flat timing report $(FLAT)/$*)
HANDOFF_FILES += $(HANDOFF_FLAT)

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --handoff $(HANDOFF) --records $(HANDOFF_RECORDS) --run "$(HANDOFF_RUN)" \
	  --out $@ $(HANDOFF_FILES)

# The top is laid out in a second make, which finds the partition's views that the first one wrote. Copies
# given on the command line are taken as they are.
.PHONY: handoff
handoff:
	$(if $(filter $(PART_FINAL),$(HANDOFF_PART_DIR)),$(MAKE) part-layout)
	$(MAKE) $(HANDOFF)/MANIFEST.tsv

# read-back of the hand-off folder with the kit alone: the block's abstract and each timing model in a
# wrapper placed in a die, and each level's netlist, parasitics and constraints timed against the sign-off
# figures. It times whatever the folder holds and never rebuilds it.
HANDOFF_READBACK ?= $(BUILD)/handoff_readback
HANDOFF_FIGURES ?= runs/signoff.csv
# record rows of a changed design's own configuration, such as tsb_part=tsb_part_eco1
HANDOFF_RECORD_NAMES ?=
$(HANDOFF_READBACK)/%: override private NUM_CORES := $(HANDOFF_THREADS)
READBACK_FLOORPLANS := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_READBACK)/floorplan_$(view).txt)
READBACK_PART := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_READBACK)/tsb_part_$(view).tsv)
READBACK_TOP := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_READBACK)/tsb_top_$(view).tsv)
readback_period = $$(sed -n 's/^create_clock .*-period \([0-9.]*\) .*/\1/p' $(1))

$(READBACK_FLOORPLANS): $(HANDOFF_READBACK)/floorplan_%.txt: FORCE
	@mkdir -p $(@D)/floorplan_$*
	READBACK_LEF=$(HANDOFF_TOP)/tsb_top.lef READBACK_LIB=$(HANDOFF_TOP)/tsb_top_$*.lib \
	  READBACK_PERIOD=$(call readback_period,$(HANDOFF_TOP)/tsb_top_$*.sdc) READBACK_DIR=$(@D)/floorplan_$* \
	  $(OPENROAD) -exit flow/handoff/readback_floorplan.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep '^readback:' $@.log | tee $@

readback_session = READBACK_DESIGN=$(1) HANDOFF_LIBS="$(call $(2),$*)" READBACK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
  READBACK_SPEF=$(HANDOFF)/$(1)/$(1).spef READBACK_SDC=$(HANDOFF)/$(1)/$(1)_$*.sdc READBACK_MODE=$(call handoff_mode,$*) \
  READBACK_CORNER=$(call handoff_corner,$*) READBACK_OUT=$@ $(HANDOFF_TIMER) flow/handoff/readback_timing.tcl \
  > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(READBACK_PART): $(HANDOFF_READBACK)/tsb_part_%.tsv: FORCE
	@mkdir -p $(@D)
	$(call readback_session,tsb_part,part_libs)
	grep '^readback:' $(@:.tsv=.log)
$(READBACK_TOP): $(HANDOFF_READBACK)/tsb_top_%.tsv: FORCE
	@mkdir -p $(@D)
	$(call readback_session,tsb_top,top_libs)
	grep '^readback:' $(@:.tsv=.log)

# the figures beside sign-off's, and the same comparison seen to fail on a folder with a file missing, on
# figures moved by twice the tolerance and without one session
.PHONY: handoff-readback handoff-readback-test
handoff-readback: $(READBACK_FLOORPLANS) $(READBACK_PART) $(READBACK_TOP)
	python3 flow/handoff/readback.py --handoff $(HANDOFF) --figures $(HANDOFF_FIGURES) \
	  $(addprefix --record-name ,$(HANDOFF_RECORD_NAMES)) $(READBACK_PART) $(READBACK_TOP) \
	  | tee $(HANDOFF_READBACK)/report.txt
handoff-readback-test: flow/handoff/readback.py
	python3 flow/handoff/readback.py --handoff $(HANDOFF) --figures $(HANDOFF_FIGURES) \
	  $(addprefix --record-name ,$(HANDOFF_RECORD_NAMES)) \
	  --plant $(HANDOFF_READBACK)/faults $(READBACK_PART) $(READBACK_TOP) | tee $(HANDOFF_READBACK)/faults.txt
