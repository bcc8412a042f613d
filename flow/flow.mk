NUM_CORES ?= 8
OPENROAD ?= openroad
FLOW_BUILD ?= build

# The platform's list bars the scan flops and clock gates, and it is set
# inside the platform's own config, so only the command line can replace it.
# DFFHQx4 is barred because it has no scan twin.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
BACKEND_ENV = FLOW_DONT_USE='$(ASAP7_DONT_USE)'

SLICE = $(FLOW_BUILD)/pse_slice
TOP = $(FLOW_BUILD)/pse_top
FLOW_TCL = flow/common.tcl
SLICE_RTL = $(shell grep -h -v -e '^\s*$$' -e '^\s*//' rtl/slice_files.f)
TOP_RTL = $(shell grep -h -v -e '^\s*$$' -e '^\s*//' rtl/top_files.f)
SLICE_SDC = constraints/pse_slice_func.sdc constraints/pse_slice_shift.sdc constraints/pse_slice_common.sdc
TOP_SDC = constraints/pse_top_func.sdc constraints/pse_top_shift.sdc constraints/pse_top_common.sdc

.PHONY: FORCE
FORCE:

# A stage reruns when the content of its inputs changes, not their dates.
# Each stage keeps a list of input checksums that is rewritten only when it
# differs, and the stage's output depends on that list alone.
define input_sums
	@mkdir -p $(dir $@)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) level, $(2) script, $(3) log name, $(4) more environment
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) $(4) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(FLOW_BUILD)/$(1)/logs/$(3).log $(2) > /dev/null \
	  || (tail -n 30 $(FLOW_BUILD)/$(1)/logs/$(3).log; exit 1)
endef

# SYNTHESIS
# $(1) level
define orfs_synth
	rm -rf $(FLOW_BUILD)/$(1)/orfs
	@mkdir -p $(FLOW_BUILD)/$(1)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)/orfs) \
	  RESULTS_DIR=$(abspath $(FLOW_BUILD)/$(1)/orfs/results) \
	  LOG_DIR=$(abspath $(FLOW_BUILD)/$(1)/orfs/logs) \
	  REPORTS_DIR=$(abspath $(FLOW_BUILD)/$(1)/orfs/reports) \
	  OBJECTS_DIR=$(abspath $(FLOW_BUILD)/$(1)/orfs/objects) \
	  NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
	  $(abspath $(FLOW_BUILD)/$(1)/orfs/results/1_2_yosys.v)
	cp $(FLOW_BUILD)/$(1)/orfs/results/1_2_yosys.v $(FLOW_BUILD)/$(1)/synth.v
	$(call run_stage,$(1),flow/count_cells.tcl,synth_cells)
endef

$(SLICE)/synth.sum: FORCE flow/pse_slice/config.mk flow/count_cells.tcl $(SLICE_RTL)
	$(input_sums)
$(SLICE)/synth.v: $(SLICE)/synth.sum
	$(call orfs_synth,pse_slice)

$(TOP)/synth.sum: FORCE flow/pse_top/config.mk flow/count_cells.tcl $(SLICE_RTL) $(TOP_RTL)
	$(input_sums)
# OpenROAD's netlist reader takes no parameters on a black box, so the
# slices, which keep their defaults, lose the parameter list.
$(TOP)/synth.v: $(TOP)/synth.sum
	$(call orfs_synth,pse_top)
	perl -0pi -e 's/pse_slice #\(.*?\)\s+(u_slice\d+) \(/pse_slice $$1 (/gs' $@
	@! grep -q 'pse_slice #' $@

# FLOORPLAN, POWER GRID AND PLACEMENT
$(SLICE)/floorplan.sum: FORCE flow/pse_slice/floorplan.tcl $(FLOW_TCL) $(SLICE)/synth.v $(SLICE_SDC)
	$(input_sums)
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.sum
	$(call run_stage,pse_slice,flow/pse_slice/floorplan.tcl,floorplan)

$(SLICE)/pdn.sum: FORCE flow/pse_slice/pdn.tcl $(FLOW_TCL) $(SLICE)/floorplan.odb
	$(input_sums)
$(SLICE)/pdn.odb: $(SLICE)/pdn.sum
	$(call run_stage,pse_slice,flow/pse_slice/pdn.tcl,pdn)

$(SLICE)/place.sum: FORCE flow/place.tcl flow/scan.tcl $(FLOW_TCL) $(SLICE)/pdn.odb $(SLICE_SDC)
	$(input_sums)
$(SLICE)/global.odb: $(SLICE)/place.sum
	$(call run_stage,pse_slice,flow/place.tcl,global,$(BACKEND_ENV) FLOW_STOP_AFTER_GLOBAL=1)
$(SLICE)/placed.odb: $(SLICE)/place.sum
	$(call run_stage,pse_slice,flow/place.tcl,place,$(BACKEND_ENV))

$(TOP)/floorplan.sum: FORCE flow/pse_top/floorplan.tcl $(FLOW_TCL) $(TOP)/synth.v $(TOP_SDC) \
    $(SLICE)/abstract/pse_slice.lef $(SLICE)/abstract/pse_slice_slow.lib $(SLICE)/abstract/pse_slice_fast.lib
	$(input_sums)
$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(call run_stage,pse_top,flow/pse_top/floorplan.tcl,floorplan,FLOW_EARLY_VIEWS=1)

$(TOP)/pdn.sum: FORCE flow/pse_top/pdn.tcl $(FLOW_TCL) $(TOP)/floorplan.odb
	$(input_sums)
$(TOP)/pdn.odb: $(TOP)/pdn.sum
	$(call run_stage,pse_top,flow/pse_top/pdn.tcl,pdn)

$(TOP)/place.sum: FORCE flow/place.tcl flow/scan.tcl flow/pse_top/top_chains.tcl $(FLOW_TCL) $(TOP)/pdn.odb $(TOP_SDC) \
    $(SLICE)/abstract/pse_slice.lef $(SLICE)/abstract/pse_slice_slow.lib $(SLICE)/abstract/pse_slice_fast.lib
	$(input_sums)
$(TOP)/placed.odb: $(TOP)/place.sum
	$(call run_stage,pse_top,flow/place.tcl,place,$(BACKEND_ENV) FLOW_EARLY_VIEWS=1)

# SLICE VIEWS FOR THE TOP
# One session for each corner, so each view has its own clock-to-output.
$(SLICE)/abstract.sum: FORCE flow/abstract.tcl $(FLOW_TCL) $(SLICE)/placed.odb $(SLICE_SDC)
	$(input_sums)
$(SLICE)/abstract/pse_slice_slow.lib: $(SLICE)/abstract.sum
	$(call run_stage,pse_slice,flow/abstract.tcl,abstract_slow,FLOW_CORNER=SS)
$(SLICE)/abstract/pse_slice.lef: $(SLICE)/abstract/pse_slice_slow.lib ;
$(SLICE)/abstract/pse_slice_fast.lib: $(SLICE)/abstract.sum
	$(call run_stage,pse_slice,flow/abstract.tcl,abstract_fast,FLOW_CORNER=FF)

# CONSTRAINT CHECKS
# Both modes are read on the stitched design, each in its own session.
$(SLICE)/sdc_checked: $(SLICE)/global.odb $(SLICE_SDC) flow/check_sdc.tcl
	$(call run_stage,pse_slice,flow/check_sdc.tcl,sdc_func,FLOW_STAGE=global FLOW_MODE=func)
	$(call run_stage,pse_slice,flow/check_sdc.tcl,sdc_shift,FLOW_STAGE=global FLOW_MODE=shift)
	touch $@

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-abstract
.PHONY: top-synth top-floorplan top-pdn top-place ci-place
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-pdn: $(SLICE)/pdn.odb
slice-place: $(SLICE)/placed.odb
slice-abstract: $(SLICE)/abstract/pse_slice.lef $(SLICE)/abstract/pse_slice_fast.lib
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/placed.odb

# CI: the slice through global placement with the scan chains stitched.
# Any check in these stages stops the run with an error.
ci-place: $(SLICE)/global.odb $(SLICE)/sdc_checked
