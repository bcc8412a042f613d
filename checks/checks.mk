# OWN CHECKS
# Each target prints the PASS and FAIL lines of its script and keeps the
# whole log under CHECK_BUILD. CHECK_STAGE=placed runs the database checks
# on the placed levels.
CHECK_BUILD ?= build/checks
CHECK_STAGE ?= final
CHECK_THREADS ?= 3
SLICE_DB ?= build/pse_slice/$(CHECK_STAGE).odb
TOP_DB ?= build/pse_top/$(CHECK_STAGE).odb
SLICE_RUN ?= build/signoff/pse_slice
TOP_RUN ?= build/signoff/pse_top
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_STA = sta -no_init -no_splash -exit
CHECK_SCENES = func-SS func-FF shift-SS shift-FF

# $(1) log name, $(2) environment, $(3) command
define check_run
	@mkdir -p $(CHECK_BUILD)
	@$(2) $(3) > $(CHECK_BUILD)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE|    )' $(CHECK_BUILD)/$(1).log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECK_BUILD)/$(1).log; then \
	    echo "FAIL $(1) ended with $$status, see $(CHECK_BUILD)/$(1).log"; fi; \
	  exit $$status
endef

.PHONY: check-targets check-scan check-flat
.PHONY: check-outline check-channels check-vt check-clock-tree check-idle-power check-cells
.PHONY: check-scan-slice check-scan-top

# TARGETS
check-targets: check-outline check-channels check-vt check-clock-tree check-idle-power check-cells

check-outline:
	$(call check_run,slice_outline,SLICE_DB=$(SLICE_DB) CHECK_STAGE=$(CHECK_STAGE),$(CHECK_OPENROAD) checks/slice_outline.tcl)

check-cells:
	$(call check_run,placed_cells,SLICE_DB=$(SLICE_DB) TOP_DB=$(TOP_DB),$(CHECK_OPENROAD) checks/placed_cells.tcl)

check-channels:
	$(call check_run,top_channels,TOP_DB=$(TOP_DB),$(CHECK_OPENROAD) checks/top_channels.tcl)

check-vt:
	$(call check_run,vt_share,SLICE_DB=$(SLICE_DB) TOP_DB=$(TOP_DB),$(CHECK_OPENROAD) checks/vt_share.tcl)

check-clock-tree: $(addprefix check-clock-tree-,$(CHECK_SCENES))

# The power runs go under CHECK_BUILD, so that the base's and the ECO
# revision's checks can run side by side.
TOP_CONFIG ?= signoff/pse_top.toml
check-idle-power:
	$(call check_run,idle_power,,python3 checks/idle_power.py -j $(CHECK_THREADS) --top-config $(TOP_CONFIG) --out $(CHECK_BUILD)/power)

# FLAT TIMING
# One sta session for each mode and corner.
check-flat: $(addprefix check-flat-,$(CHECK_SCENES))

CHECK_FUNC_SDC ?= constraints/pse_top_func.sdc
scene_env = CHECK_MODE=$(word 1,$(subst -, ,$(1))) CHECK_CORNER=$(word 2,$(subst -, ,$(1))) \
  SLICE_RUN=$(SLICE_RUN) TOP_RUN=$(TOP_RUN) CHECK_WORK=$(CHECK_BUILD) CHECK_FUNC_SDC=$(CHECK_FUNC_SDC)

check-clock-tree-%:
	$(call check_run,clock_tree_$*,$(call scene_env,$*),$(CHECK_STA) checks/clock_tree.tcl)

check-flat-%:
	$(call check_run,flat_timing_$*,$(call scene_env,$*),$(CHECK_STA) checks/flat_timing.tcl)

# SCAN SHIFT
check-scan: check-scan-slice check-scan-top

SCAN_SHIFT = python3 checks/scan_shift/scan_shift.py --slice-db $(SLICE_DB)

check-scan-slice:
	$(call check_run,scan_slice,,$(SCAN_SHIFT) --level pse_slice --work $(CHECK_BUILD)/scan_slice)

check-scan-top:
	$(call check_run,scan_top,,$(SCAN_SHIFT) --level pse_top --top-db $(TOP_DB) --work $(CHECK_BUILD)/scan_top)

# ECO REVISION
# Instances added, moved, resized or removed at each level against the
# base's database, and any register that the revision adds or removes.
ECO_TOP_BASE ?= build/pse_top/route.odb
ECO_TOP_DB ?= build/pse_top_eco/pse_top/final.odb
ECO_SLICE_BASE ?= build/pse_slice/final.odb
ECO_SLICE_DB ?= build/pse_slice/final.odb
ECO_CHANGES_ENV = ECO_TOP_BASE=$(ECO_TOP_BASE) ECO_TOP_DB=$(ECO_TOP_DB) \
  ECO_SLICE_BASE=$(ECO_SLICE_BASE) ECO_SLICE_DB=$(ECO_SLICE_DB)

.PHONY: check-eco-changes test-eco-changes
check-eco-changes:
	$(call check_run,eco_changes,$(ECO_CHANGES_ENV),$(CHECK_OPENROAD) checks/eco_changes.tcl)

# The check must fail on a top with 13% of its cells moved and a new flop.
ECO_BAD_DB = $(CHECK_BUILD)/eco_changes_bad.odb
test-eco-changes:
	@mkdir -p $(CHECK_BUILD)
	ECO_TOP_BASE=$(ECO_TOP_BASE) BAD_DB=$(ECO_BAD_DB) $(CHECK_OPENROAD) tests/eco_changes/bad_top.tcl \
	  > $(CHECK_BUILD)/eco_changes_bad.log 2>&1
	! $(MAKE) --no-print-directory check-eco-changes ECO_TOP_DB=$(ECO_BAD_DB) > $(CHECK_BUILD)/eco_changes_test.log 2>&1
	grep '^FAIL pse_top/changes' $(CHECK_BUILD)/eco_changes_test.log
	grep '^FAIL pse_top/registers' $(CHECK_BUILD)/eco_changes_test.log

# The top's own scripts on the ECO revision: channels, SLVT share, the flat
# tree, flat timing at the revision's budgets, scan shift through its chains,
# idle power and the instance count. The slice is the base's.
ECO_CHECKS = TOP_DB=$(ECO_TOP_DB) TOP_RUN=build/signoff/pse_top_eco CHECK_BUILD=build/checks_eco \
  CHECK_FUNC_SDC=eco/pse_top_func.sdc TOP_CONFIG=signoff/pse_top_eco.toml
.PHONY: check-eco
check-eco:
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) check-channels check-vt check-clock-tree check-idle-power \
	  check-cells check-flat check-scan-top check-eco-changes
