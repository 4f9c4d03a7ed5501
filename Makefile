SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := riesa_dni
SLOT_GROUPS_PER_WORD ?= 32
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT := build/kit

include tools/tools.mk
-include tools/views.mk

# build/ is a link into /var/cache on the development machines; a fresh clone elsewhere gets a
# plain folder, and a link whose target is gone gets its target back.
BUILD_READY := $(shell if [ -L build ] && [ ! -d build/ ]; then mkdir -p "$$(readlink build)"; fi; \
	[ -d build/ ] || mkdir build; echo yes)

# design sources in the order that design.json gives for sign-off
RTL_FILES := $(if $(wildcard design.json), \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'), \
	$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# A stage runs again only when the content of its inputs or its settings change. The hash of both
# is kept beside the stage's results; file dates play no part.
# $(call stage,NAME,INPUT FILES,SETTINGS,RESULT,COMMAND)
define stage
	@mkdir -p build/$(1)
	@hash=$$( { echo '$(3)'; sha256sum $(2); } | sha256sum | cut -d ' ' -f 1 ) || exit 1; \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat build/$(1)/inputs.sha256 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		echo "$(1): running"; \
		rm -f build/$(1)/inputs.sha256; \
		( $(5) ) || { echo "$(1): failed, see build/$(1)"; exit 1; }; \
		echo $$hash > build/$(1)/inputs.sha256; \
	fi
endef

.PHONY: all setup synth equivalence ci signoff handoff

all: synth

# long-life grade views of the PDK
KIT_GROUPS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
	SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
KIT_SOURCES := flow/longlife_setup.tcl $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach group,$(KIT_GROUPS),$(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF, \
		$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(corner),$(group))))) \
	$(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64, \
		$(PLATFORM)/lib/NLDM/$(macro).lib)

setup:
	$(call stage,kit,$(KIT_SOURCES),kit,$(KIT)/kit.tcl,tclsh flow/longlife_setup.tcl $(KIT))

# synthesis
synth: setup
	@mkdir -p build/synth
	@printf '%s\n' $(RTL_FILES) > build/synth/rtl.f
	$(call stage,synth,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(KIT)/inputs.sha256, \
		$(SYNTH_VERSION) G=$(SLOT_GROUPS_PER_WORD),build/synth/$(TOP).v, \
		$(call SYNTH_RUN,build/synth,build/synth/rtl.f,$(SDC_FUNC)))
	@$(call SYNTH_SUMMARY,build/synth)

# layout stages: floorplan, power grid, placement and scan stitching
-include flow/layout.mk
-include flow/checks.mk
-include flow/backend.mk
-include flow/views.mk

# the bench from random start states, several seeds in the simulator
-include tools/bench.mk

# The last netlist of the flow is proved equal to the RTL. LAST_STAGE names the stage whose layout
# is checked (place in CI, final for the finished layout); left unset, the synthesized netlist is
# checked. A layout is read from its database, because its netlist is written for the proof with
# the clock gate copies of the tree folded into their originals.
LAST_STAGE ?= synth
EQUIV_SOURCE = $(if $(filter synth,$(LAST_STAGE)),build/synth/$(TOP).v,build/$(LAST_STAGE)/$(TOP).odb)

equivalence: synth $(LAST_STAGE)
	$(call stage,equivalence,$(EQUIV_SOURCE) $(RTL_FILES) $(EQUIV_SCRIPTS) tools/tools.mk build/synth/inputs.sha256, \
		$(EQUIV_VERSION) $(EQUIV_SOURCE),build/equivalence/report.json, \
		$(call EQUIV_RUN,$(EQUIV_SOURCE),build/equivalence,build/synth/rtl.f,build/synth/stages))

# every check that runs on a landing, side by side where they are independent; see the README
ci:
	bash scripts/ci.sh

# the whole sign-off from a clean checkout: layout to GDS, the sign-off command and the own checks
signoff:
	bash scripts/signoff.sh

# The hand-off page from the last whole sign-off run. HANDOFF_SIGNOFF can name the --out folder of
# a partial run, and HANDOFF_CHECKS= (empty) leaves out the own checks' results, which only a
# whole run writes.
HANDOFF_SIGNOFF ?= build/signoff/$(TOP)
HANDOFF_CHECKS ?= build/signoff_checks
handoff:
	python3 scripts/handoff_report.py --signoff $(HANDOFF_SIGNOFF) --clock-checks build/clock_checks \
		--pending signoff/pending --commit build/signoff_commit --checks "$(HANDOFF_CHECKS)" \
		--out build/handoff/handoff.rst
