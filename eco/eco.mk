# I/O ECO REVISION
# The revision starts from the base's routed top, which make builds as
# usual. Its folder holds a copy of flow/, a constraints folder for that
# copy (the base's SDC, with the lines of eco/pse_top_func.sdc after the
# functional one) and a link to the slice's build. The hand-off reads the
# same constraints folder.
ECO = $(FLOW_BUILD)/pse_top_eco
ECO_SCRIPTS = eco/eco.tcl eco/egress.tcl eco/pins.tcl eco/route.tcl eco/pse_top_func.sdc
ECO_FLOW_FILES = $(wildcard flow/*.tcl flow/pse_top/*.tcl)

$(ECO)/eco.sum: FORCE $(ECO_SCRIPTS) $(ECO_FLOW_FILES) $(SIGNOFF_SDC) $(TOP_SDC) \
    $(TOP)/route.odb $(LEVEL_FILES_pse_top) $(FINISH_FILES_pse_top)
	$(input_sums)
$(ECO)/pse_top/final.odb: $(ECO)/eco.sum
	rm -rf $(ECO)/flow $(ECO)/constraints
	@mkdir -p $(ECO)/pse_top/logs $(ECO)/constraints
	cp -r flow $(ECO)/flow
	cp constraints/pse_top_func.sdc constraints/pse_top_shift.sdc constraints/pse_top_common.sdc $(ECO)/constraints/
	sed '/^source .*pse_top_func.sdc/d' eco/pse_top_func.sdc >> $(ECO)/constraints/pse_top_func.sdc
	ln -sfn $(abspath $(SLICE)) $(ECO)/pse_slice
	FLOW_LEVEL=pse_top FLOW_BUILD=$(ECO) ECO_BASE_DB=$(TOP)/route.odb ECO_FLOW=$(ECO)/flow $(BACKEND_ENV) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(ECO)/pse_top/logs/eco.log eco/eco.tcl > /dev/null \
	  || (tail -n 30 $(ECO)/pse_top/logs/eco.log; exit 1)
$(ECO)/pse_top/final.gds: $(ECO)/pse_top/final.odb ;

.PHONY: top-eco-rev signoff-eco-rev
top-eco-rev: $(ECO)/pse_top/final.gds

signoff-eco-rev: top-eco-rev
	$(SIGNOFF) run signoff/pse_top_eco.toml -j $(NUM_CORES)

# The revision's layout picture, beside the base's (make pictures)
runs/pse_top_eco.png: $(ECO)/pse_top/final.odb flow/picture.py
	$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) -python flow/picture.py $< $@ \
	  > $(ECO)/pse_top/logs/picture.log 2>&1 \
	  || (tail -n 20 $(ECO)/pse_top/logs/picture.log; exit 1)
pictures: runs/pse_top_eco.png
