Scan shift check
================

``make scan-shift`` runs ``scripts/scan_shift.sh`` on the placed and stitched design. The
router writes the placed database as Verilog without taps, fill and decap, and the netlist is
simulated in Verilator with ``scan_en`` at 1, both resets released and both clocks at 10 ns.
Each ``scan_in[i]`` carries its own pseudo-random stream for twice the longest chain plus 16
edges. Each ``scan_out[i]`` must show that stream after exactly as many edges as its chain in
``build/place/scan_chains.txt`` holds flip-flops, inverted when that count is odd, because every
stage drives only QN. The script also fails when the number of scan flip-flops in the netlist
differs from the sum of the chain lengths.

Combinational cells use the PDK's models, with run-time copies renamed for LVT and SLVT, since
the platform has RVT models only. The macros and the clock gate use the models in ``tb/models``.
The PDK's sequential models could not be used. In Verilator a four-stage chain of their
SDFHx1 passed a new ``scan_in`` value through all four stages in one edge, so the scan and
reset flip-flops are modelled in ``tests/scan/scan_cells.v`` with a plain edge-triggered
process.

On the placement of commit 3f2f397 every chain passed::

    SCAN chain 0 length 1557     inverting: 1575 bits checked, 0 wrong
    SCAN chain 31 length 68 non-inverting: 3064 bits checked, 0 wrong
    SCAN PASS: 32 chains, 3132 shift edges
    scan-shift: PASS, 32 chains clean, 48362 flip-flops

To see it fail, a copy of that netlist under ``build/`` had the SI pin of chain 12's 701st
flip-flop (``u_delay_align.u_lane0.staging[166]``) left open, and it was run with the same
chain list. Chain 12 failed on about half its bits and the script exited 1::

    SCAN FAIL edge 1560: scan_out[12] is 1, expected 0
    SCAN chain 12 length 1558 non-inverting: 1574 bits checked, 776 wrong
    scan-shift: FAIL (exit 1), see build/scan_bad/run/scan.log

During development a netlist written from one placement was checked against the chain list of
a later placement run by mistake. Chains 5, 7, 10, 20, 23 and 25 failed with 745 to 805 wrong
bits each, which shows that a changed chain order is caught as well.

================================= ====== ============= ===================
Netlist                           Result Chains clean  Wrong bits
================================= ====== ============= ===================
placement of commit 3f2f397       pass   32 of 32      0
chain 12 cut before stage 701     fail   31 of 32      776 (chain 12)
earlier placement, later chains   fail   26 of 32      745 to 805 a chain
================================= ====== ============= ===================

A run takes about two minutes, nearly all of it in Verilator's build (about 60 s of conversion
and 58 s of C++ on four jobs). The shift itself takes a quarter of a second.

The simulation has no delays, so hold in shift mode is left to static timing. Capture is not
exercised. The chains hold 1,557 and 1,558 flip-flops on ``clk`` and 68 on ``rp_clk``, over
the limit of 1,300, which the floorplan check reports and this check does not judge.
