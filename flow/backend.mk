# The thread count is fixed, because detailed routing repeats only with the
# same seed and the same number of threads.
NUM_CORES = 6
include flow/flow.mk

SIGNOFF_SDC = /opt/signoff/sdc.tcl

# CLOCK TREE, ROUTING AND FINISH
# A level may have its own script for a stage under flow/LEVEL, and files
# that its stages share. The top's stages read the routed slice.
# $(1) level, $(2) stage, $(3) generic script
stage_script = $(or $(wildcard flow/$(1)/$(2).tcl),flow/$(3).tcl)
LEVEL_FILES_pse_top = flow/pse_top/wire_rc.tcl flow/pse_top/session.tcl flow/pse_top/balance.tcl flow/pse_top/repair.tcl \
    flow/pse_top/rebalance.tcl \
    $(SLICE)/views/pse_slice.lef $(SLICE)/views/pse_slice_slow.lib $(SLICE)/views/pse_slice_fast.lib
FINISH_FILES_pse_top = $(SLICE)/final.gds

# The slice is filled from its routed database, the top from its timing
# ECO, which repairs the routed top on extracted parasitics, one corner and
# mode at a time, and routes it again.
FINISH_FROM_pse_slice = route
FINISH_FROM_pse_top = eco
$(TOP)/eco.sum: FORCE flow/pse_top/eco.tcl flow/pse_top/eco_round.tcl flow/pse_top/eco_route.tcl flow/pse_top/strip_nets.tcl flow/pse_top/slew_swap.tcl flow/pse_top/slew_buffer.tcl flow/pse_top/hold_swap.tcl \
    flow/pse_top/session.tcl flow/extract.tcl \
    $(FLOW_TCL) $(SIGNOFF_SDC) \
    $(TOP)/route.odb $(TOP_SDC) $(LEVEL_FILES_pse_top)
	$(input_sums)
$(TOP)/eco.odb: $(TOP)/eco.sum
	$(call run_stage,pse_top,flow/pse_top/eco.tcl,eco,$(BACKEND_ENV))

.PHONY: top-eco
top-eco: $(TOP)/eco.odb

# $(1) level, $(2) target prefix, $(3) SDC files
define backend_stages
$(FLOW_BUILD)/$(1)/cts.sum: FORCE $(call stage_script,$(1),cts,cts) $(FLOW_TCL) flow/scan.tcl $(SIGNOFF_SDC) \
    $(FLOW_BUILD)/$(1)/placed.odb $(3) $(LEVEL_FILES_$(1))
	$$(input_sums)
$(FLOW_BUILD)/$(1)/cts.odb: $(FLOW_BUILD)/$(1)/cts.sum
	$$(call run_stage,$(1),$(call stage_script,$(1),cts,cts),cts,$(BACKEND_ENV))

$(FLOW_BUILD)/$(1)/grt.sum: FORCE $(call stage_script,$(1),grt,route) $(FLOW_TCL) $(SIGNOFF_SDC) \
    $(FLOW_BUILD)/$(1)/cts.odb $(3) $(LEVEL_FILES_$(1))
	$$(input_sums)
$(FLOW_BUILD)/$(1)/grt.odb: $(FLOW_BUILD)/$(1)/grt.sum
	$$(call run_stage,$(1),$(call stage_script,$(1),grt,route),grt,$(BACKEND_ENV) FLOW_STEP=global)

$(FLOW_BUILD)/$(1)/route.sum: FORCE flow/route.tcl $(FLOW_TCL) $(FLOW_BUILD)/$(1)/grt.odb
	$$(input_sums)
$(FLOW_BUILD)/$(1)/route.odb: $(FLOW_BUILD)/$(1)/route.sum
	$$(call run_stage,$(1),flow/route.tcl,route,FLOW_STEP=detail)

$(FLOW_BUILD)/$(1)/final.sum: FORCE $(call stage_script,$(1),finish,finish) $(FLOW_TCL) \
    $(FLOW_BUILD)/$(1)/$(FINISH_FROM_$(1)).odb $(LEVEL_FILES_$(1)) $(FINISH_FILES_$(1))
	$$(input_sums)
$(FLOW_BUILD)/$(1)/final.odb: $(FLOW_BUILD)/$(1)/final.sum
	$$(call run_stage,$(1),$(call stage_script,$(1),finish,finish),finish,FLOW_FINISH_FROM=$(FINISH_FROM_$(1)))
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.odb ;

.PHONY: $(2)-cts $(2)-grt $(2)-route $(2)-final
$(2)-cts: $(FLOW_BUILD)/$(1)/cts.odb
$(2)-grt: $(FLOW_BUILD)/$(1)/grt.odb
$(2)-route: $(FLOW_BUILD)/$(1)/route.odb
$(2)-final: $(FLOW_BUILD)/$(1)/final.gds
endef

$(eval $(call backend_stages,pse_slice,slice,$(SLICE_SDC)))
$(eval $(call backend_stages,pse_top,top,$(TOP_SDC)))

# HAND-OFF VIEWS
# One session for each corner, so each Liberty view has its own
# clock-to-output. The slow session also writes the LEF, SPEF and netlist.
SLICE_VIEWS = $(SLICE)/views

$(SLICE)/views.sum: FORCE flow/views.tcl flow/input_slew.tcl $(FLOW_TCL) $(SIGNOFF_SDC) $(SLICE)/final.odb $(SLICE_SDC)
	$(input_sums)
$(SLICE_VIEWS)/pse_slice_slow.lib: $(SLICE)/views.sum
	$(call run_stage,pse_slice,flow/views.tcl,views_slow,FLOW_CORNER=SS)
$(SLICE_VIEWS)/pse_slice.lef $(SLICE_VIEWS)/pse_slice.v: $(SLICE_VIEWS)/pse_slice_slow.lib ;
$(SLICE_VIEWS)/pse_slice_fast.lib: $(SLICE)/views.sum
	$(call run_stage,pse_slice,flow/views.tcl,views_fast,FLOW_CORNER=FF)
$(SLICE_VIEWS)/pse_slice_typical.lib: $(SLICE)/views.sum
	$(call run_stage,pse_slice,flow/views.tcl,views_typical,FLOW_CORNER=TT)

.PHONY: slice-views
slice-views: $(SLICE_VIEWS)/pse_slice.lef $(SLICE_VIEWS)/pse_slice.v \
    $(SLICE_VIEWS)/pse_slice_slow.lib $(SLICE_VIEWS)/pse_slice_fast.lib $(SLICE_VIEWS)/pse_slice_typical.lib

# LAYOUT PICTURES
runs/%.png: $(FLOW_BUILD)/%/final.odb flow/picture.py
	$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) -python flow/picture.py $< $@ \
	  > $(FLOW_BUILD)/$*/logs/picture.log 2>&1 \
	  || (tail -n 20 $(FLOW_BUILD)/$*/logs/picture.log; exit 1)

.PHONY: pictures
pictures: runs/pse_slice.png runs/pse_top.png

# WIRE RC CALIBRATION
# Fits the level's wire RC to its routed database and the sign-off
# extraction of the same layout, and writes flow/LEVEL/wire_rc.tcl. The
# top's stages source it (set_parasitics). WIRE_RC_RUN names the run in its
# header.
WIRE_RC_RUN ?= $(error set WIRE_RC_RUN to the run that made the routed database)
WIRE_RC_SPEF_pse_slice = $(SIGNOFF_OUT)/pse_slice/parasitics/SS.spef
WIRE_RC_SPEF_pse_top = $(SIGNOFF_OUT)/pse_top/parasitics/FF.spef

# $(1) level, $(2) top routing layer
define fit_wire_rc
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) FLOW_CALIBRATE_STEP=measure \
	  FLOW_CALIBRATE_DB=$(FLOW_BUILD)/$(1)/route.odb FLOW_CALIBRATE_OUT=$(FLOW_BUILD)/$(1)/wire_lengths.csv \
	  $(OPENROAD) -no_init -no_splash -exit -threads 4 -log $(FLOW_BUILD)/$(1)/logs/wire_lengths.log \
	  flow/calibrate_rc.tcl > /dev/null
	python3 flow/fit_wire_rc.py fit --lengths $(FLOW_BUILD)/$(1)/wire_lengths.csv \
	  --spef $(WIRE_RC_SPEF_$(1)) --platform $(FLOW_HOME)/platforms/asap7/setRC.tcl --top-layer $(2) \
	  --database $(FLOW_BUILD)/$(1)/route.odb --spef-label $(WIRE_RC_SPEF_$(1)) --run "$(WIRE_RC_RUN)" \
	  --out flow/$(1)/wire_rc.tcl
endef

.PHONY: slice-wire-rc top-wire-rc
slice-wire-rc:
	$(call fit_wire_rc,pse_slice,M5)

top-wire-rc:
	$(call fit_wire_rc,pse_top,M7)
