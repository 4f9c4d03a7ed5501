# hand-off views of the final layout, built under build/views and never committed

VIEWS := build/views
VIEWS_THREADS := 3
VIEWS_SIGNOFF_CORES := 2
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_PYTHON := $(or $(PYTHON_EXE),python3)
VIEWS_ENV = env VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS)

.PHONY: views views-gds views-spef views-layout views-timing views-check

views: views-gds views-spef views-layout views-timing

# GDS: the flow's merged stream, with its single top cell checked
views-gds: final
	$(call stage,views/gds,build/final/inputs.sha256 scripts/check_gds_top.py,gds,$(VIEWS)/gds/$(TOP).gds, \
		cp build/final/$(TOP).gds $(VIEWS)/gds/$(TOP).gds && \
		$(VIEWS_PYTHON) scripts/check_gds_top.py $(VIEWS)/gds/$(TOP).gds $(TOP) > $(VIEWS)/gds/top_cells.log 2>&1 || \
		{ cat $(VIEWS)/gds/top_cells.log; exit 1; })

# SPEF: the sign-off command's own extraction of the final layout, one file for each corner
views-spef: final
	$(call stage,views/spef,build/final/inputs.sha256 signoff/riesa_dni.toml signoff/riesa_dni.limits.toml, \
		parasitics cores=$(VIEWS_SIGNOFF_CORES),$(VIEWS)/spef/$(TOP)_FF.spef, \
		signoff run signoff/riesa_dni.toml --only parasitics -j $(VIEWS_SIGNOFF_CORES) --out $(VIEWS)/signoff \
			> $(VIEWS)/spef/signoff.log 2>&1 && \
		for corner in $(VIEWS_CORNERS); do \
			cp $(VIEWS)/signoff/parasitics/$$corner.spef $(VIEWS)/spef/$(TOP)_$$corner.spef || exit 1; \
		done)

# LEF abstract, netlists with and without physical cells, and the top for the read-back check
views-layout: final
	$(call stage,views/layout,build/final/inputs.sha256 flow/views_layout.tcl tools/views.mk, \
		$(PNR_VERSION) threads=$(VIEWS_THREADS),$(VIEWS)/check/$(TOP)_top.v, \
		$(VIEWS_ENV) $(call PNR_RUN_THREADS,flow/views_layout.tcl,$(VIEWS)/layout/views_layout.log,$(VIEWS_THREADS)) > /dev/null)

# The views are written from a copy of the constraints without set_driving_cell, because the
# model writer would count the driver's delay into every arc and the chip times its own drivers.
VIEWS_SDC := $(VIEWS)/constraints/$(TOP)_func.sdc
VIEWS_TIMING_INPUTS := build/final/inputs.sha256 $(VIEWS)/spef/inputs.sha256 flow/views_timing.tcl \
	flow/views_sdc.tcl flow/read_final_corner.tcl tools/views.mk $(SDC_FILES) $(KIT)/inputs.sha256

# Liberty and boundary constraints for each corner, and the closed constraints of each mode
views-timing: views-spef
	$(call stage,views/timing,$(VIEWS_TIMING_INPUTS),$(PNR_VERSION) threads=$(VIEWS_THREADS), \
		$(VIEWS)/lib/$(TOP)_FF.lib, \
		mkdir -p $(VIEWS)/constraints && \
		grep -v '^set_driving_cell' constraints/$(TOP)_boundary.sdc > $(VIEWS)/constraints/$(TOP)_boundary.sdc && \
		sed 's|constraints/$(TOP)_boundary.sdc|$(VIEWS)/constraints/$(TOP)_boundary.sdc|' $(SDC_FUNC) > $(VIEWS_SDC) && \
		grep -q '^source $(VIEWS)/constraints/$(TOP)_boundary.sdc' $(VIEWS_SDC) && \
		! grep -q set_driving_cell $(VIEWS)/constraints/*.sdc && \
		for corner in $(VIEWS_CORNERS); do \
			$(VIEWS_ENV) SIGNOFF_CORNER=$$corner VIEWS_SPEF=$(VIEWS)/spef/$(TOP)_$$corner.spef VIEWS_SDC=$(VIEWS_SDC) \
				$(call PNR_RUN_THREADS,flow/views_timing.tcl,$(VIEWS)/timing/liberty_$$corner.log,$(VIEWS_THREADS)) \
				> /dev/null || exit 1; \
			for mode in $(VIEWS_MODES); do \
				$(VIEWS_ENV) SIGNOFF_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SPEF=$(VIEWS)/spef/$(TOP)_$$corner.spef \
					$(call PNR_RUN_THREADS,flow/views_sdc.tcl,$(VIEWS)/timing/sdc_$${mode}_$$corner.log,$(VIEWS_THREADS)) \
					> /dev/null || exit 1; \
			done; \
		done)

# The views are read back at an empty top and compared with the block's own timing and database.
# VIEWS_CHECKED names another folder of views to check, such as a copy with a fault put in.
VIEWS_CHECKED ?= $(VIEWS)
VIEWS_PERIOD = $(shell sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' $(SDC_FUNC))
VIEWS_CHECK_ENV = env CHECK_THREADS=$(VIEWS_THREADS)

views-check: views
	@mkdir -p $(VIEWS_CHECKED)/check
	@rm -f $(VIEWS_CHECKED)/check/*.tsv $(VIEWS_CHECKED)/check/*.tsv.* $(VIEWS)/check/*.tsv $(VIEWS)/check/*.tsv.*
	@status=0; \
	$(VIEWS_PYTHON) scripts/check_gds_top.py $(VIEWS_CHECKED)/gds/$(TOP).gds $(TOP) || status=1; \
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_CHECK_ENV) VIEWS_DIR=$(VIEWS_CHECKED) SIGNOFF_CORNER=$$corner CHECK_OUT=$(VIEWS_CHECKED)/check/top_$$corner.tsv \
			$(call PNR_RUN_THREADS,scripts/views_top.tcl,$(VIEWS_CHECKED)/check/top_$$corner.log,$(VIEWS_THREADS)) \
			> /dev/null || status=1; \
		grep -E '^(ports|unconstrained|FAIL|Error)' $(VIEWS_CHECKED)/check/top_$$corner.log | sed "s/^/$$corner read-back: /"; \
		$(VIEWS_CHECK_ENV) SIGNOFF_CORNER=$$corner CHECK_SPEF=$(VIEWS)/spef/$(TOP)_$$corner.spef CHECK_SDC=$(VIEWS_SDC) \
			CHECK_OUT=$(VIEWS)/check/block_$$corner.tsv \
			$(call PNR_RUN_THREADS,scripts/views_block.tcl,$(VIEWS)/check/block_$$corner.log,$(VIEWS_THREADS)) > /dev/null \
			|| { echo "FAIL: the block's own timing at $$corner did not run"; status=1; }; \
		python3 scripts/compare_views.py $$corner $(VIEWS_CHECKED)/check/top_$$corner.tsv \
			$(VIEWS)/check/block_$$corner.tsv --period $(VIEWS_PERIOD) || status=1; \
	done; \
	$(VIEWS_CHECK_ENV) CHECK_OUT=$(VIEWS)/check/connections.tsv \
		$(call PNR_RUN_THREADS,scripts/views_connections.tcl,$(VIEWS)/check/connections.log,$(VIEWS_THREADS)) > /dev/null \
		|| { echo "FAIL: the database's connections were not read"; status=1; }; \
	python3 scripts/compare_lef.py $(VIEWS_CHECKED)/lef/$(TOP).lef $(VIEWS)/check/connections.tsv.pins || status=1; \
	python3 scripts/compare_netlist.py $(VIEWS_CHECKED)/netlist/$(TOP).v $(VIEWS)/check/connections.tsv \
		$(VIEWS_CHECKED)/netlist/$(TOP).physical.v || status=1; \
	if [ $$status -ne 0 ]; then echo "views-check: FAIL"; else echo "views-check: PASS"; fi; \
	exit $$status
