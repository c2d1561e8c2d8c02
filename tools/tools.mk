# Team tool commands, included by the top Makefile

TOOL_THREADS := 8

# Synthesis: $(call synthesize,out_dir,top,sdc,params,rtl_files)
synthesize = TOOL_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5)

# Layout stage: $(call layout,script,log)
export LAYOUT_HOOK := $(CURDIR)/tools/layout_hook.tcl
layout = laypnr -no_init -no_splash -threads $(TOOL_THREADS) -exit -log $(2) $(1)

# Clock tree options of laypnr's own, for the stages after placement
# The skew bound is 0.3 ns because the builder keeps back 350 to 450 ps for legalizing and
# routing on this block and does not honour a tighter one. The register slew aim is sign-off's
# typical limit of 150 ps, held at the slow corner.
export TREE_OPTIONS := -max_skew 0.3 -max_sink_slew 0.15

# Four-state simulation of the reset check: $(call four_state,file_list,top,plusargs)
four_state = poppy sim -f $(1) --top $(2) --seed 1 $(3)
