# Stages after placement: clock trees, routing, ECO, finish, GDS and hand-off views

SRAM_LEFS := $(foreach view,$(SRAM_VIEWS),$(B)/lef/$(view).lef)
BACKEND_INPUTS := flow/backend.tcl tools/tools.mk $(SRAM_LEFS)
VIEW_CORNERS := slow fast typical
VIEW_MODES := func shift
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(TOP)_$(corner).lib $(B)/views/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(B)/views/$(TOP)_$(mode).sdc) $(B)/views/$(TOP).lef $(B)/views/$(TOP).v
PYTHON ?= $(or $(PYTHON_EXE),python3)

# Trials on a placement that does not route: a cap on the iterations of detailed routing, and
# hand-off views in spite of route faults
export ROUTE_END_ITER ?=
export ALLOW_ROUTE_FAULTS ?=

.PHONY: cts route final gds views check-views check-views-bad commit-views

cts: $(B)/11_cts.odb
route: $(B)/14_detail_route.odb
final: $(B)/final.odb
gds: $(B)/final.gds
views: $(VIEW_FILES) $(B)/views/check.rpt

# SRAM abstracts with antenna gate areas and met3 closed
$(B)/lef/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef flow/sram_abstract.py
	@mkdir -p $(@D)
	python3 flow/sram_abstract.py $< $@

# Stages: $(call backend_stage,name,output,previous)
define backend_stage
$(B)/$(1).inputs: flow/$(1).tcl $(LAYOUT_INPUTS) $(BACKEND_INPUTS) $(3) FORCE
	$$(record_inputs)

$(B)/$(2): $(B)/$(1).inputs
	/usr/bin/time -f "$(1) %e s %M KB" -a -o $(B)/times.txt $$(call layout,flow/$(1).tcl,$(B)/$(1).log) > /dev/null || (tail -20 $(B)/$(1).log; exit 1)
endef

$(eval $(call backend_stage,11_cts,11_cts.odb,$(B)/8_detail_place.odb))
$(eval $(call backend_stage,12_timing_repair,12_timing_repair.odb,$(B)/11_cts.odb))
$(eval $(call backend_stage,13_global_route,13_global_route.odb,$(B)/12_timing_repair.odb))
$(eval $(call backend_stage,14_detail_route,14_detail_route.odb,$(B)/13_global_route.odb))
$(eval $(call backend_stage,15_eco,15_eco.odb,$(B)/14_detail_route.odb $(B)/14_slow.spef $(B)/14_fast.spef))
# The second round repairs on sign-off's own extraction of the first round's layout, which read
# about 6% more slew than the router's on long nets.
$(B)/15_eco.def: $(B)/15_eco.odb
$(B)/eco_parasitics/parasitics/ss_100C_1v60.spef $(B)/eco_parasitics/parasitics/ff_n40C_1v95.spef &: $(B)/15_eco.def $(SRAM_LEFS)
	signoff run signoff/linosa_mee.toml -D variant=$(VARIANT) -D layout=15_eco --only parasitics \
		--out $(B)/eco_parasitics > $(B)/eco_parasitics.log 2>&1 || (tail -20 $(B)/eco_parasitics.log; exit 1)
	test -f $(B)/eco_parasitics/parasitics/ss_100C_1v60.spef -a -f $(B)/eco_parasitics/parasitics/ff_n40C_1v95.spef
$(eval $(call backend_stage,15_limits,15_limits.odb,$(B)/15_eco.odb $(B)/eco_parasitics/parasitics/ss_100C_1v60.spef $(B)/eco_parasitics/parasitics/ff_n40C_1v95.spef))
# The last rounds repair on sign-off's extraction of the round before, which they run themselves.
$(B)/15_limits.def: $(B)/15_limits.odb
$(eval $(call backend_stage,15_relimits,15_relimits.odb,$(B)/15_limits.odb flow/route_midpoint.py signoff/linosa_mee.toml signoff/linosa_mee.limits.toml design.json))
# OpenROAD's antenna check stands in for the router's, which passed a net at the limit.
$(B)/15_relimits.def: $(B)/15_relimits.odb
$(B)/15_antenna_check.rpt: $(B)/15_relimits.def flow/15_antenna_check.tcl $(SRAM_LEFS)
	openroad -no_init -threads $(TOOL_THREADS) -exit flow/15_antenna_check.tcl > $(B)/15_antenna_check.log 2>&1 || (tail -20 $(B)/15_antenna_check.log; exit 1)
	test -f $@
$(eval $(call backend_stage,15_antennas,15_antennas.odb,$(B)/15_relimits.odb $(B)/15_antenna_check.rpt))
$(eval $(call backend_stage,16_finish,final.odb,$(B)/15_antennas.odb))

$(B)/14_slow.spef $(B)/14_fast.spef: $(B)/14_detail_route.odb
$(B)/final.def $(B)/final.v: $(B)/final.odb

# GDS
$(B)/gds.inputs: $(B)/final.def flow/gds.py $(SRAM_LEFS) FORCE
	$(record_inputs)

$(B)/final.gds: $(B)/gds.inputs
	/usr/bin/time -f "gds %e s %M KB" -a -o $(B)/times.txt \
		klayout -zz -r flow/gds.py -rd def_file=$(B)/final.def -rd out=$@ -rd work=$(B)/gds \
		-rd lefs="$(SRAM_LEFS)" > $(B)/gds.log 2>&1 || (tail -20 $(B)/gds.log; exit 1)

# Hand-off views, one session a corner
# The Liberty models are timed from a copy of the constraints without the input driving cell,
# which would otherwise be counted into every arc of the block's timing model. Each corner's
# session has only that corner's libraries loaded and writes its Liberty, its SPEF and the flat
# design's port timing, to which the view check holds the model; the slow one also writes the
# abstract and the netlist.
$(B)/views/sdc/common.sdc: constraints/common.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(B)/views/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

define view_corner
$(B)/views/$(1).inputs: flow/views.tcl flow/backend.tcl $(B)/final.odb $(B)/views/sdc/common.sdc $(B)/views/sdc/func.sdc $(SRAM_LIBS) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@echo "route faults allowed: $(ALLOW_ROUTE_FAULTS)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(B)/views/$(TOP)_$(1).lib $(B)/views/$(TOP)_$(1).spef $(B)/views/$(TOP)_$(1)_ports.rpt &: $(B)/views/$(1).inputs
	VIEW_CORNER=$(1) /usr/bin/time -f "views_$(1) %e s %M KB" -a -o $(B)/times.txt $$(call layout,flow/views.tcl,$(B)/views/$(1).log) > /dev/null || (tail -20 $(B)/views/$(1).log; exit 1)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# The slow session also writes the raw abstract and the netlist.
$(B)/views/$(TOP).raw.lef $(B)/views/$(TOP).v: $(B)/views/$(TOP)_slow.lib

# The abstract's obstructions take the block's outline, so that the notch stays free.
$(B)/views/$(TOP).lef: $(B)/views/$(TOP).raw.lef $(B)/final.def flow/lef_outline.py
	python3 flow/lef_outline.py --def $(B)/final.def $< $@

# Constraints by mode, one session each, written out with their numbers and reference pins from
# the flow's constraints (driving cell included) at the slow corner
define view_mode
$(B)/views/$(1)_sdc.inputs: flow/views_sdc.tcl flow/backend.tcl $(B)/final.odb $(B)/views/$(TOP)_slow.spef $(CONSTRAINTS) $(SRAM_LIBS) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(B)/views/$(TOP)_$(1).sdc: $(B)/views/$(1)_sdc.inputs
	VIEW_MODE=$(1) /usr/bin/time -f "views_sdc_$(1) %e s %M KB" -a -o $(B)/times.txt $$(call layout,flow/views_sdc.tcl,$(B)/views/$(1)_sdc.log) > /dev/null || (tail -20 $(B)/views/$(1)_sdc.log; exit 1)
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(mode))))

# View check: the abstract against the GDS, each Liberty read back and timed alone against the
# flat design's port timing and the SDC's budgets, the netlist against the routed DEF, and the
# constraints standing alone. make views runs it whenever a view changed; check-views always.
VIEW_CHECK = $(PYTHON) scripts/check_views.py --views $(B)/views --def $(B)/final.def --gds $(B)/final.gds \
	--corners $(VIEW_CORNERS) --modes $(VIEW_MODES)
VIEW_CHECK_INPUTS := $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(TOP)_$(corner)_ports.rpt) \
	$(B)/final.gds $(B)/final.def scripts/check_views.py

$(B)/views/check.rpt: $(VIEW_CHECK_INPUTS)
	$(VIEW_CHECK) --report $@.new > /dev/null || (cat $@.new; exit 1)
	mv $@.new $@
	tail -1 $@

check-views: $(VIEW_CHECK_INPUTS)
	$(VIEW_CHECK) --report $(B)/views/check.rpt

# The same check must fail on each of four planted faults: a LEF pin moved by a track, the arcs
# of one pin taken out of the slow Liberty, one SRAM macro taken out of the netlist, and a source
# line in the func constraints.
check-views-bad: $(VIEW_CHECK_INPUTS)
	$(VIEW_CHECK) --only lef --move-pin alarm_fault --expect-failure
	$(VIEW_CHECK) --only lib --corners slow --drop-arc alarm_fault --expect-failure
	$(VIEW_CHECK) --only netlist --drop-instance u_ram_ctrl.u_bank0_lo.u_macro --expect-failure
	$(VIEW_CHECK) --only sdc --add-source --expect-failure

# Committed views
# The abstract and the Liberty models of a revision are committed under handoff/VARIANT, where
# sign-off's [[rebuilt]] holds them to the ones just built. After a layout change that the
# revision hands off, copy them with make VARIANT=... commit-views and commit the folder.
HANDOFF := handoff/$(VARIANT)
commit-views: $(B)/views/check.rpt
	@mkdir -p $(HANDOFF)
	cp $(B)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(TOP)_$(corner).lib) $(HANDOFF)/
	{ echo "variant $(VARIANT)"; echo "flow commit $$(git describe --always --dirty)"; \
	  echo "final.def sha256 $$(sha256sum $(B)/final.def | cut -d' ' -f1)"; \
	  echo "view check $$(tail -1 $(B)/views/check.rpt)"; } > $(HANDOFF)/SOURCE
	cat $(HANDOFF)/SOURCE

# Static drop with the block fed only at its met5 strap ends, as a top feeds it
# The cells switch as in the workload, whose activity a sign-off run on the same layout has
# counted (IR_SIGNOFF, the whole run's folder unless given). The plan gives the block 1.5% of the
# 3% per rail and the top's grid the rest.
IR_SIGNOFF ?= build/signoff/$(TOP)-$(VARIANT)
IR_EDGE_LIMIT := 1.5
IR_EDGE_CHECK = $(PYTHON) scripts/check_ir_edge.py --results $(B)/ir_edge --def $(B)/final.def \
	--signoff $(IR_SIGNOFF)/report.json
.PHONY: ir-edge ir-edge-bad
$(B)/final_slow.spef: $(B)/final.odb

$(IR_SIGNOFF)/activity/activity.tcl:
	@echo "$@ is missing: run sign-off's power check on this layout first"
	@exit 1

ir-edge: $(B)/final.odb $(B)/final_slow.spef $(IR_SIGNOFF)/activity/activity.tcl
	IR_ACTIVITY=$(IR_SIGNOFF)/activity/activity.tcl $(call layout,flow/ir_edge.tcl,$(B)/ir_edge.log) > /dev/null \
		|| (tail -20 $(B)/ir_edge.log; exit 1)
	$(IR_EDGE_CHECK) --limit $(IR_EDGE_LIMIT)

# The same check must fail on the figures of the last analysis against a limit of 0.1%, and with
# the ground net's figures taken as missing.
ir-edge-bad:
	$(IR_EDGE_CHECK) --limit 0.1 --expect-failure
	$(IR_EDGE_CHECK) --limit $(IR_EDGE_LIMIT) --leave-out VGND --expect-failure

# Picture of the routed layout
$(B)/routed.png: $(B)/final.def flow/pictures.tcl
	PICTURE_STAGE=final PICTURE_FILE=routed.png QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOOL_THREADS) -exit flow/pictures.tcl > $(B)/routed_picture.log 2>&1

# Clock-pin slew of the final layout, one session a corner
.PHONY: clock-slew clock-slew-bad
clock-slew: $(B)/clock_slew_slow.rpt $(B)/clock_slew_fast.rpt

# The same check against a limit of 0.1 ns must fail, by counting pins over it.
clock-slew-bad: $(B)/final.odb
	CLOCK_CORNER=slow CLOCK_SLEW_TEST_LIMIT=0.1 $(call layout,flow/clock_slew.tcl,$(B)/clock_slew_test.log) > /dev/null; test $$? -eq 1
	grep -E "clock slew at slow: [1-9][0-9]* clock pins over their limit" $(B)/clock_slew_test.log

$(B)/clock_slew_%.rpt: $(B)/final.odb flow/clock_slew.tcl flow/backend.tcl $(LAYOUT_INPUTS)
	CLOCK_CORNER=$* $(call layout,flow/clock_slew.tcl,$(B)/clock_slew_$*.log) > /dev/null || (tail -20 $(B)/clock_slew_$*.log; exit 1)
