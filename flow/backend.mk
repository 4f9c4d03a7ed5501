# A stage's inputs include the stamp of the stage before it, so a change reruns everything after it.

BACKEND_COMMON := $(LAYOUT_COMMON) flow/read_corners.tcl
# The router's own net-by-net layer command is kept with the tools; without the hook the tree
# nets into the clock gates may fall to M2 to M5, which the layer check then reports.
CLOCK_LAYER_HOOK := $(wildcard tools/clock_layers.tcl)
BACKEND_ENV = $(LAYOUT_ENV) CLOCK_LAYER_HOOK=$(CLOCK_LAYER_HOOK)

PLATFORM_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(shell tclsh <<< 'source $(KIT)/kit.tcl; puts [concat $$kit_tech_lef $$kit_cell_lefs $$kit_macro_lefs]')

.PHONY: cts route eco final clock-checks clock-report clock-layers slvt-share cell-count

# clock trees, then setup and hold repair at SS and FF
cts: place
	$(call stage,cts,$(BACKEND_COMMON) build/place/inputs.sha256 flow/cts.tcl flow/clock_sites.tcl \
		flow/clock_nets.tcl, \
		$(PNR_VERSION) threads=$(LAYOUT_THREADS),build/cts/$(TOP).odb, \
		$(BACKEND_ENV) $(call PNR_RUN,flow/cts.tcl,build/cts/cts.log))

# global route, repair on its wires, detailed route and antennas
route: cts
	$(call stage,route,$(BACKEND_COMMON) build/cts/inputs.sha256 flow/route.tcl flow/clock_nets.tcl flow/supply_keepouts.tcl \
		$(CLOCK_LAYER_HOOK),$(PNR_VERSION) threads=$(LAYOUT_THREADS),build/route/$(TOP).odb, \
		$(BACKEND_ENV) $(call PNR_RUN,flow/route.tcl,build/route/route.log))

# port buffers, the scan_en tree and repairs in mode func, then hold in mode shift
eco: route
	$(call stage,eco,$(BACKEND_COMMON) build/route/inputs.sha256 flow/eco.tcl flow/eco_shift.tcl \
		flow/eco_common.tcl flow/clock_nets.tcl $(CLOCK_LAYER_HOOK),$(PNR_VERSION) threads=$(LAYOUT_THREADS), \
		build/eco/$(TOP).odb, \
		$(BACKEND_ENV) $(call PNR_RUN,flow/eco.tcl,build/eco/eco.log) && \
		$(BACKEND_ENV) LAYOUT_SDC=$(SDC_SHIFT) $(call PNR_RUN,flow/eco_shift.tcl,build/eco/eco_shift.log))

# fill, the final database, DEF and netlist, and the GDS
final: eco
	$(call stage,final,$(BACKEND_COMMON) build/eco/inputs.sha256 flow/finish.tcl flow/supply_keepouts.tcl flow/gds_merge.py, \
		$(PNR_VERSION) threads=$(LAYOUT_THREADS),build/final/$(TOP).gds, \
		$(BACKEND_ENV) $(call PNR_RUN,flow/finish.tcl,build/final/finish.log) && \
		QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds_merge.py -rd def_file=build/final/$(TOP).def \
			-rd out=build/final/$(TOP).gds -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
			-rd lefs="$(GDS_LEFS)" -rd gds="$(PLATFORM_GDS)" -rd allow_empty='fake.*' \
			> build/final/gds_merge.log 2>&1)

# the project's own clock checks on the final layout
clock-checks: clock-report clock-layers slvt-share cell-count

clock-report: final
	@mkdir -p build/clock_checks
	@rm -f build/clock_checks/$(TOP).spef
	@status=0; for corner in SS TT FF; do \
		SIGNOFF_CORNER=$$corner CLOCK_LAYOUT=build/final/$(TOP).def CLOCK_SPEF=build/clock_checks/$(TOP).spef \
			openroad -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl \
			> build/clock_checks/clock_report_$$corner.log 2>&1 || status=1; \
		sed -n '/^corner/,$$p' build/clock_checks/clock_report_$$corner.log; \
		grep -qx "clock report finished at $$corner" build/clock_checks/clock_report_$$corner.log || \
			{ echo "FAIL clock_report: the report at $$corner did not finish, see build/clock_checks"; status=1; }; \
	done; exit $$status

clock-layers: final
	@mkdir -p build/clock_checks
	CLOCK_LAYOUT=build/final/$(TOP).def openroad -no_splash -threads $(THREADS) -exit scripts/check_clock_layers.tcl \
		> build/clock_checks/clock_layers.log 2>&1; \
		status=$$?; grep -E '^(clock layers|clock spacing|PASS|FAIL|Error)' build/clock_checks/clock_layers.log | head -24; exit $$status

slvt-share: final
	scripts/slvt_share build/final/$(TOP).def

cell-count: final
	scripts/cell_count build/final/$(TOP).def signoff/riesa_dni.limits.toml
