NUM_CORES ?= 8
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff

# flow/backend.mk includes flow/flow.mk
include flow/backend.mk
include checks/checks.mk
include flow/handoff.mk
include eco/eco.mk

.PHONY: all test ci-signoff-slice ci-signoff-top ci-flow model unit xprop formal reset-domains signoff signoff-slice-run signoff-top-run

all: test

# TESTS RUN BY CI
# The two sign-off runs, the flow and the proofs go side by side: 4 + 4 + 6
# cores, and one for the proofs. The reset-domain check (seconds) follows.
test:
	$(MAKE) --no-print-directory -j 4 ci-signoff-slice ci-signoff-top ci-flow formal
	$(MAKE) --no-print-directory reset-domains

ci-signoff-slice:
	$(SIGNOFF) run signoff/pse_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/ci_pse_slice

ci-signoff-top:
	$(SIGNOFF) run signoff/pse_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/ci_pse_top

ci-flow:
	$(MAKE) --no-print-directory NUM_CORES=6 ci-place top-synth
	$(SIGNOFF) run signoff/pse_slice.toml --early build/pse_slice/global.odb -j 6 --out $(SIGNOFF_OUT)/early_pse_slice
	$(SIGNOFF) run signoff/pse_top.toml --early build/pse_top/synth.v -j 6 --out $(SIGNOFF_OUT)/early_pse_top
	bash tests/xprop/run.sh
	FLOORPLAN_CHECK="pse_slice=build/pse_slice/global.odb" openroad -no_init -no_splash -exit tests/floorplan_check.tcl

# OUTSIDE CI
# Every level from the checkout to GDS, both revisions of the top, then
# sign-off and our own scripts. Every step runs even when an earlier verdict
# fails, and the target fails at the end if any did. The slice's sign-off
# (3 cores) runs beside the top's back end (6 cores), and the ECO revision
# (6 cores) starts from the base's routed top while the base's post-route
# ECO, finish and sign-off go on.
# SIGNOFF_FLAGS = --record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_FLAGS ?=

# A failed verdict is noted in FAILED_RUNS, so that the runs after it go on.
FAILED_RUNS = $(SIGNOFF_OUT)/failed_runs

signoff:
	$(MAKE) --no-print-directory slice-final slice-views
	@mkdir -p $(SIGNOFF_OUT); rm -f $(FAILED_RUNS)
	status=0; \
	$(MAKE) --no-print-directory -k -j 3 signoff-top-run top-eco-rev || status=1; \
	$(SIGNOFF) run signoff/pse_top_eco.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k check-targets check-scan check-flat || status=1; \
	$(MAKE) --no-print-directory -k check-eco || status=1; \
	if [ -s $(FAILED_RUNS) ]; then echo "sign-off failed: $$(cat $(FAILED_RUNS))"; status=1; fi; \
	exit $$status

signoff-slice-run:
	$(SIGNOFF) run signoff/pse_slice.toml -j 3 $(SIGNOFF_FLAGS) || echo pse_slice >> $(FAILED_RUNS)

# The top's run reads the slice's verdict (levels).
signoff-top-run: signoff-slice-run top-final
	$(SIGNOFF) run signoff/pse_top.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo pse_top >> $(FAILED_RUNS)

model:
	bash model/run.sh

unit:
	bash tests/unit/combine_lane/run.sh

xprop:
	bash tests/xprop/run.sh

formal:
	bash tests/formal/run.sh

reset-domains:
	bash tests/reset_domains/run.sh build/reset_domains
