# Build of linosa_mee: synthesis, floorplan and placement

TOP := linosa_mee
VARIANT ?= base
B := build/$(TOP)-$(VARIANT)
BASE := build/$(TOP)-base
RTL_FILES := $(sort $(wildcard rtl/*.sv))
PARAMS := U=3
# Parameters recorded with each stage's inputs: the RTL's, and the layout's own below
STAGE_PARAMS = $(PARAMS)
SRAM_VIEWS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIBS := $(foreach view,$(SRAM_VIEWS),$(B)/lib/$(view)_TT_1p8V_25C.lib)
CONSTRAINTS := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
CELL_LEF := $(B)/lef/sky130_fd_sc_hd_merged.lef
LAYOUT_INPUTS := flow/load.tcl flow/settings.tcl flow/buffer_tree.tcl flow/unit_groups.tcl tools/layout_hook.tcl $(SRAM_LIBS) $(CONSTRAINTS) $(CELL_LEF)

include tools/tools.mk

export STAGE_DIR := $(CURDIR)/$(B)
export BASE_DIR := $(CURDIR)/$(BASE)
export VARIANT
export TMPDIR := /tmp

.PHONY: all synth floorplan place groute early check-floorplan check-floorplan-bad clean FORCE
.DELETE_ON_ERROR:

all: groute

synth: $(B)/1_synth.v
floorplan: $(B)/4_pdn.odb
place: $(B)/9_placed_timing.rpt $(B)/regions.rpt $(B)/place.png
groute: place $(B)/10_global_route.odb $(B)/congestion.png

# Stage inputs
# A stage is redone when the content of its inputs changes, not their dates. Each stage keeps
# the hashes of its inputs beside its output, and the file is rewritten only when they differ.
define record_inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo "params $(STAGE_PARAMS)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SRAM views for the layout
# The copies leave out the 0.04 ns slew limit of the address and mask pins, which the SDC
# replaces.
$(B)/lib/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# Cell abstracts
# The platform's abstract leaves out a few contacts of the kit's cell layouts, under or beside
# pins, and the router once put a contact on one of them (ct.1_b at an sdfstp_1's SET_B). The
# copy has them as obstructions on the contact layer, so that the router keeps its spacing.
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
CELL_ABSTRACT = python3 flow/cell_abstract.py

$(CELL_LEF): $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(CELL_GDS) flow/cell_abstract.py
	@mkdir -p $(@D)
	$(CELL_ABSTRACT) copy --gds $(CELL_GDS) --lef $< --out $@ --report $(B)/cell_abstract.rpt

# The antenna check reads the copy with the SRAMs' (flow/backend.mk).
$(B)/15_antenna_check.rpt: $(CELL_LEF)

# Check of a routed DEF: every hidden contact of a placed cell is in the copy, and no routed
# contact comes nearer to one than the contact spacing.
ABSTRACT_STAGE ?= final
ABSTRACT_CHECK = $(CELL_ABSTRACT) check --gds $(CELL_GDS) --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
	--tech-lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef --def $(B)/$(ABSTRACT_STAGE).def

.PHONY: check-abstract check-abstract-bad
check-abstract: $(B)/$(ABSTRACT_STAGE).def $(CELL_LEF) flow/cell_abstract.py
	$(ABSTRACT_CHECK) --copy $(CELL_LEF) --report $(B)/cell_abstract_check.rpt

# The same check on a copy made without sdfstp_1 must fail, and name the contact under its
# SET_B pin. Both revisions place that cell.
check-abstract-bad: $(B)/$(ABSTRACT_STAGE).def flow/cell_abstract.py
	@mkdir -p $(B)/abstract_bad
	grep '^MACRO ' $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef | cut -d' ' -f2 | grep -vx sky130_fd_sc_hd__sdfstp_1 > $(B)/abstract_bad/cells.txt
	$(CELL_ABSTRACT) copy --gds $(CELL_GDS) --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
		--cells $(B)/abstract_bad/cells.txt --out $(B)/abstract_bad/cells.lef
	$(ABSTRACT_CHECK) --copy $(B)/abstract_bad/cells.lef --expect-failure > $(B)/abstract_bad/check.log
	grep -x "sky130_fd_sc_hd__sdfstp_1 mcon 6.640 1.445 6.810 1.615 not obstructed in the copy" $(B)/abstract_bad/check.log

# Variants
# The south-edge revision places the base's netlist again inside the base's outline, so it
# takes the base's synthesis, outline figures and placed pins and never rebuilds them itself.
ifeq ($(VARIANT),south)
# It places the base's routed logic again (BASE_NETLIST_STAGE, the final layout by default), so
# that its logic stays the base's; synthesis's netlist stays the reference of its checks.
BASE_NETLIST_STAGE ?= final
REVISION_INPUTS := $(BASE)/outline.tcl $(BASE)/8_detail_place.def $(B)/1_base_logic.v

$(BASE)/1_synth.v $(BASE)/outline.tcl $(BASE)/8_detail_place.def $(BASE)/$(BASE_NETLIST_STAGE).v:
	@echo "$@ is missing: build the base first (make VARIANT=base final)"
	@exit 1

$(B)/1_synth.v: $(BASE)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# REVISION_SIZES = synthesis (the default) starts each cell from synthesis's drive, and base keeps
# the base's sizes (flow/base_logic.tcl).
REVISION_SIZES ?= synthesis
# It is recorded with the stages' inputs, and is no parameter of the RTL's.
STAGE_PARAMS += REVISION_SIZES=$(REVISION_SIZES)
$(B)/1_base_logic.inputs: flow/base_logic.tcl $(LAYOUT_INPUTS) $(BASE)/$(BASE_NETLIST_STAGE).v $(BASE)/1_synth.v FORCE
	$(record_inputs)

$(B)/1_base_logic.v: $(B)/1_base_logic.inputs
	REVISION_SIZES=$(REVISION_SIZES) SYNTH_NETLIST=$(CURDIR)/$(BASE)/1_synth.v BASE_NETLIST=$(CURDIR)/$(BASE)/$(BASE_NETLIST_STAGE).v $(call layout,flow/base_logic.tcl,$(B)/1_base_logic.log) > /dev/null || (tail -20 $(B)/1_base_logic.log; exit 1)

# Pins of the two revisions, placed by default; PINS_STAGE=final compares the routed layouts.
PINS_STAGE ?= 8_detail_place

.PHONY: check-pins check-pins-bad
PIN_CHECK = python3 scripts/check_pins.py --base $(BASE)/$(PINS_STAGE).def --revision $(B)/$(PINS_STAGE).def \
	--settings flow/settings.tcl
check-pins: $(B)/$(PINS_STAGE).def $(BASE)/$(PINS_STAGE).def
	$(PIN_CHECK)

# The same check must fail with one notch pin moved by a track in the revision, and with the
# lowest shape of its VPWR pin moved by a met5 track.
check-pins-bad: $(B)/$(PINS_STAGE).def $(BASE)/$(PINS_STAGE).def
	$(PIN_CHECK) --move-pin alarm_fault --expect-failure
	$(PIN_CHECK) --move-pin VPWR --expect-failure
else
REVISION_INPUTS :=

# Synthesis
$(B)/1_synth.inputs: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) FORCE
	$(record_inputs)

$(B)/1_synth.v: $(B)/1_synth.inputs
	$(call synthesize,$(B),$(TOP),constraints/func.sdc,$(PARAMS),$(RTL_FILES)) > $(B)/1_synth.log 2>&1 || (tail -20 $(B)/1_synth.log; exit 1)
	mv $(B)/$(TOP).v $@
	grep -E "FLOW-040|Chip area" $(B)/1_synth.log

$(B)/outline.tcl: $(B)/2_floorplan.odb
endif

# Layout stages: $(call layout_stage,name,output,previous)
define layout_stage
$(B)/$(1).inputs: flow/$(1).tcl $(LAYOUT_INPUTS) $(3) FORCE
	$$(record_inputs)

$(B)/$(2): $(B)/$(1).inputs
	/usr/bin/time -f "$(1) %e s" -a -o $(B)/times.txt $$(call layout,flow/$(1).tcl,$(B)/$(1).log) > /dev/null || (tail -20 $(B)/$(1).log; exit 1)
endef

$(eval $(call layout_stage,2_floorplan,2_floorplan.odb,$(B)/1_synth.v $(REVISION_INPUTS)))
$(eval $(call layout_stage,3_tapcell,3_tapcell.odb,$(B)/2_floorplan.odb))
$(eval $(call layout_stage,4_pdn,4_pdn.odb,$(B)/3_tapcell.odb))
$(eval $(call layout_stage,5_scan_swap,5_scan_swap.odb,$(B)/4_pdn.odb))
$(eval $(call layout_stage,6_global_place,6_global_place.odb,$(B)/5_scan_swap.odb))
$(eval $(call layout_stage,7_scan_stitch,7_scan_stitch.odb,$(B)/6_global_place.odb))
$(eval $(call layout_stage,8_detail_place,8_detail_place.odb,$(B)/7_scan_stitch.odb))
$(eval $(call layout_stage,9_placed_timing,9_placed_timing.rpt,$(B)/8_detail_place.odb))
$(eval $(call layout_stage,10_global_route,10_global_route.odb,$(B)/8_detail_place.odb))

$(B)/8_detail_place.def: $(B)/8_detail_place.odb

# Reports and pictures
$(B)/regions.inputs: $(B)/8_detail_place.def scripts/check_floorplan.py flow/settings.tcl FORCE
	$(record_inputs)

$(B)/regions.rpt: $(B)/regions.inputs
	python3 scripts/check_floorplan.py --def $(B)/8_detail_place.def --settings flow/settings.tcl --chains $(B)/scan_chains.rpt --variant $(VARIANT) --report $@ --report-only

$(B)/place.inputs: $(B)/8_detail_place.def flow/pictures.tcl flow/settings.tcl FORCE
	$(record_inputs)

$(B)/place.png: $(B)/place.inputs
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOOL_THREADS) -exit flow/pictures.tcl > $(B)/pictures.log 2>&1

$(B)/congestion.inputs: $(B)/10_global_route.odb flow/congestion_map.py FORCE
	$(record_inputs)

$(B)/congestion.png: $(B)/congestion.inputs
	python3 flow/congestion_map.py $(B)/8_detail_place.def $(B)/congestion.rpt $@ $(foreach view,$(SRAM_VIEWS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(view).lef)

# Sign-off configuration of the variant
# The south revision has its own, with its die area and the base's final layout as frozen start.
ifeq ($(VARIANT),south)
SIGNOFF_CONFIG := signoff/linosa_mee_south.toml
else
SIGNOFF_CONFIG := signoff/linosa_mee.toml
endif

# Early sign-off of constraints and taps on the placed design
early: $(B)/8_detail_place.def
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $<

# Floorplan and scan check
check-floorplan: $(B)/8_detail_place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl --chains $(B)/scan_chains.rpt --variant $(VARIANT)

# The same check on a copy of the placed design with one macro flipped must fail.
check-floorplan-bad: $(B)/8_detail_place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl --chains $(B)/scan_chains.rpt --variant $(VARIANT) --flip-macro u_bank0_lo --expect-failure

clean:
	rm -rf $(B)

# Stages after placement
include flow/backend.mk
include tools/equiv.mk

# Landing checks
.PHONY: ci model signoff
ci:
	scripts/ci.sh

# Whole sign-off of a variant: every stage to GDS, the hand-off views, the sign-off command and
# the project's own checks on the routed design
signoff:
	scripts/signoff.sh $(VARIANT) $(SIGNOFF_CONFIG)

model:
	$(MAKE) -C model/murphi
