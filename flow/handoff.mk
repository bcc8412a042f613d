# HAND-OFF
# Views of the slice and the top for chip integration, under
# build/handoff/REVISION/LEVEL. The ECO revision's top joins them once
# build/pse_top_eco/pse_top/final.odb exists, with the SDC of
# ECO_CONSTRAINTS, which make top-eco-rev writes.
HANDOFF_REVISION ?= base
ECO_REVISION ?= eco
ECO_BUILD ?= $(FLOW_BUILD)/pse_top_eco/pse_top
ECO_CONSTRAINTS ?= $(FLOW_BUILD)/pse_top_eco/constraints
HANDOFF_THREADS ?= 4

HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_SCRIPTS = flow/handoff.tcl flow/input_slew.tcl flow/handoff_sdc.tcl flow/extract.tcl $(FLOW_TCL) $(SIGNOFF_SDC)
HANDOFF_SLICE = $(HANDOFF)/$(HANDOFF_REVISION)/pse_slice
HANDOFF_SLICE_LIBS = $(HANDOFF_SLICE)/pse_slice_slow.lib $(HANDOFF_SLICE)/pse_slice_typical.lib \
    $(HANDOFF_SLICE)/pse_slice_fast.lib

# $(1) revision, $(2) level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2)/$(2), .gds .lef .v \
    _slow.lib _typical.lib _fast.lib _slow.spef _typical.spef _fast.spef _func.sdc _shift.sdc)

# $(1) revision, $(2) level, $(3) script, $(4) log name, $(5) environment
define handoff_session
	@mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF_WORK)/$(1)/$(2)
	FLOW_LEVEL=$(2) FLOW_BUILD=$(FLOW_BUILD) HANDOFF_OUT=$(HANDOFF)/$(1)/$(2) \
	  HANDOFF_WORK=$(HANDOFF_WORK)/$(1)/$(2) $(5) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
	  -log $(HANDOFF_WORK)/$(1)/$(2)/$(4).log $(3) > /dev/null \
	  || (tail -n 30 $(HANDOFF_WORK)/$(1)/$(2)/$(4).log; exit 1)
endef

# The final database and GDS are summed by name and are no prerequisites,
# so the hand-off packs the layout that the flow left and never starts the
# flow itself.
# $(1) revision, $(2) level, $(3) folder of final.odb and final.gds, $(4) SDC folder
define handoff_level
$(HANDOFF_WORK)/$(1)/$(2)/inputs.sum: FORCE $(HANDOFF_SCRIPTS) $(wildcard $(4)/$(2)_*.sdc) \
    $(if $(filter pse_top,$(2)),$(HANDOFF_SLICE_LIBS))
	@mkdir -p $$(dir $$@)
	@sha1sum $(3)/final.odb $(3)/final.gds $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(HANDOFF_WORK)/$(1)/$(2)/inputs.sum
	@mkdir -p $$(dir $$@)
	cp $(3)/final.gds $$@

# One extraction serves every corner, because the kit's rules give one
# wire RC.
$(HANDOFF)/$(1)/$(2)/$(2)_slow.spef: $(HANDOFF_WORK)/$(1)/$(2)/inputs.sum
	$$(call handoff_session,$(1),$(2),flow/extract.tcl,extract,FLOW_EXTRACT_DB=$(3)/final.odb FLOW_EXTRACT_SPEF=$$@)
$(HANDOFF)/$(1)/$(2)/$(2)_typical.spef $(HANDOFF)/$(1)/$(2)/$(2)_fast.spef: $(HANDOFF)/$(1)/$(2)/$(2)_slow.spef
	cp $$< $$@

# Liberty, one session for each corner. The slow session also writes the
# LEF and the netlist.
$(2)_session_env_$(1) = HANDOFF_DB=$(3)/final.odb HANDOFF_SLICE=$(HANDOFF_SLICE) HANDOFF_CONSTRAINTS=$(4)
$(HANDOFF)/$(1)/$(2)/$(2)_slow.lib: $(HANDOFF)/$(1)/$(2)/$(2)_slow.spef
	$$(call handoff_session,$(1),$(2),flow/handoff.tcl,views_slow,$$($(2)_session_env_$(1)) FLOW_CORNER=SS)
$(HANDOFF)/$(1)/$(2)/$(2)_typical.lib: $(HANDOFF)/$(1)/$(2)/$(2)_typical.spef
	$$(call handoff_session,$(1),$(2),flow/handoff.tcl,views_typical,$$($(2)_session_env_$(1)) FLOW_CORNER=TT)
$(HANDOFF)/$(1)/$(2)/$(2)_fast.lib: $(HANDOFF)/$(1)/$(2)/$(2)_fast.spef
	$$(call handoff_session,$(1),$(2),flow/handoff.tcl,views_fast,$$($(2)_session_env_$(1)) FLOW_CORNER=FF)
$(HANDOFF)/$(1)/$(2)/$(2).lef $(HANDOFF)/$(1)/$(2)/$(2).v: $(HANDOFF)/$(1)/$(2)/$(2)_slow.lib ;

# SDC by mode
$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(HANDOFF_WORK)/$(1)/$(2)/inputs.sum
	$$(call handoff_session,$(1),$(2),flow/handoff_sdc.tcl,sdc_$$*,$$($(2)_session_env_$(1)) FLOW_MODE=$$*)
endef

.PHONY: handoff
handoff: $(call handoff_files,$(HANDOFF_REVISION),pse_slice) $(call handoff_files,$(HANDOFF_REVISION),pse_top)
$(eval $(call handoff_level,$(HANDOFF_REVISION),pse_slice,$(SLICE),constraints))
$(eval $(call handoff_level,$(HANDOFF_REVISION),pse_top,$(TOP),constraints))

ifneq ($(wildcard $(ECO_BUILD)/final.odb),)
handoff: $(call handoff_files,$(ECO_REVISION),pse_top)
$(eval $(call handoff_level,$(ECO_REVISION),pse_top,$(ECO_BUILD),$(ECO_CONSTRAINTS)))
endif
