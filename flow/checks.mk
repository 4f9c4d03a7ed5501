.PHONY: xprop scan-shift

# four-state simulation of the RTL from reset
xprop:
	scripts/run_xprop.sh

# shift through every chain of the placed, stitched netlist
scan-shift: place
	scripts/scan_shift.sh
