# tool commands
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Every tool is pinned to the same thread count, so that runs on the shared machine stay small.
THREADS := 4

SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -n 1)
PNR_VERSION = $(shell $(PNR) --version 2>&1 | head -n 1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1 | head -n 1)

# synthesis: tools/synth.tcl reads its inputs from the environment
SYNTH_RUN = env SYNTH_OUT=$(1) KIT_TCL=$(KIT)/kit.tcl THREADS=$(THREADS) SYNTH_RTL_LIST=$(2) \
	SLOT_GROUPS_PER_WORD=$(SLOT_GROUPS_PER_WORD) SYNTH_SDC=$(3) TMPDIR=/tmp \
	$(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SUMMARY = grep -E 'FLOW-040|ERROR' $(1)/synth.log || true

# place and route: a layout script runs in one session, in batch mode
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# equivalence of a netlist with the RTL
EQUIV_RUN = env THREADS=$(THREADS) KIT_TCL=$(KIT)/kit.tcl RTL_LIST=$(3) SLOT_GROUPS_PER_WORD=$(SLOT_GROUPS_PER_WORD) \
	SYNTH_STAGES=$(4) sh tools/eqcheck.sh $(1) $(2)
EQUIV_SCRIPTS := tools/eqcheck.sh tools/netlist.tcl tools/remove_ports.tcl
