# tool command lines, which the Makefile and the flow name only by these variables
# a name that matches nothing stops synthesis. Two guesses are let pass: the slew limit on output ports,
# which synthesis does not use (GUESS-203), and the times at the partition's pins in the top, until the
# partition has its Liberty views (GUESS-236)
SYNTHESIS := gatesyn --no-guess --allow GUESS-203,GUESS-236 tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
FLOW_TOOL = laypnr -no_splash -threads $(NUM_CORES)
LAYOUT = $(FLOW_TOOL) -exit
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(NUM_CORES)
# the extraction of routed wires that a layout stage calls on its own DEF (flow/extraction.tcl)
export EXTRACTION = $(OPENROAD) -exit flow/spef.tcl
EQUIVALENCE = eqcheck
EQUIVALENCE_REFERENCE = gatesyn ref
# the place and route tool's own commands, which every layout stage sources
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
