# A stage's inputs include the stamp of the stage before it, so a change reruns everything after it.

LAYOUT_THREADS := 8
LAYOUT_COMMON := flow/read_design.tcl flow/layout_settings.tcl tools/tools.mk $(KIT)/inputs.sha256 \
	$(SDC_FILES) $(SDC_FUNC)
LAYOUT_ENV = env LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_NETLIST=build/synth/$(TOP).v LAYOUT_SDC=$(SDC_FUNC)

.PHONY: floorplan pdn place check-floorplan layout-picture

floorplan: synth
	$(call stage,floorplan,$(LAYOUT_COMMON) build/synth/$(TOP).v flow/floorplan.tcl flow/scan_swap.tcl, \
		$(PNR_VERSION) threads=$(LAYOUT_THREADS),build/floorplan/$(TOP).odb, \
		$(LAYOUT_ENV) $(call PNR_RUN,flow/floorplan.tcl,build/floorplan/floorplan.log))

pdn: floorplan
	$(call stage,pdn,$(LAYOUT_COMMON) build/floorplan/inputs.sha256 flow/pdn.tcl flow/clock_sites.tcl, \
		$(PNR_VERSION) threads=$(LAYOUT_THREADS),build/pdn/$(TOP).odb, \
		$(LAYOUT_ENV) $(call PNR_RUN,flow/pdn.tcl,build/pdn/pdn.log))

# global placement, scan stitching, repair and legal placement, then the checks that stop the flow
place: pdn
	$(call stage,place,$(LAYOUT_COMMON) build/pdn/inputs.sha256 flow/place.tcl flow/scan_stitch.tcl \
		flow/place_checks.tcl,$(PNR_VERSION) threads=$(LAYOUT_THREADS),build/place/$(TOP).odb, \
		$(LAYOUT_ENV) $(call PNR_RUN,flow/place.tcl,build/place/place.log))

# floorplan and scan targets on the placed design
check-floorplan: place
	$(LAYOUT_ENV) openroad -no_splash -exit scripts/check_floorplan.tcl > build/place/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|OPEN|utilization)|passed' build/place/check_floorplan.log; exit $$status

# picture of the placed design for the documents
layout-picture: eco
	python3 scripts/layout_picture.py build/eco/$(TOP).def doc/layout.png
