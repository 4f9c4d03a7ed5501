Integration notes
=================

These notes are for the chip that places ten ``riesa_dni`` slices, one per 40G ring
interface. The ports and registers are in the interface document, and the behaviour in the
specification.

Bus timing
----------

Ring-in sets the timing of both outputs. Ring-out follows ring-in by 5 cycles and
tributary-out by 168 cycles, so a ring's delay budget gets 5 cycles (4.8 ns) from each slice
that it passes through. The add bus must be built in ring-in's timing: ``ad_col`` in the same
cycle as ``ri_col``. Tributary-in has a phase of its own, and the delay alignment accepts a
primary that leads the secondary by 64 to 10,200 cycles (62 ns to 9.8 us).

AIS-P form
----------

Every bus carries AIS-P as all-ones bytes with ``P_spe`` and ``P_j1`` low. The framers that
drive ring-in, tributary-in and add must send AIS-P in this form, because the trackers
detect AIS-P from it and not from H1 and H2, which the bus does not mark. A slot with no SPE
mark and other bytes is taken as loss of pointer.

Selected slots
--------------

A slot in select mode that carries the primary keeps the primary's own frame: its SPE and J1
marks are those of the primary, delayed. Its transport overhead columns therefore do not
fall on ring-out's row columns 0 to 2, and the downstream framer must take the SPE marks
from the bus rather than from ring-out's row column.

Tributary-out slots that drop nothing carry ``8'h00`` with no marks.

Clock and reset
---------------

``clk`` enters at the northeast corner, beside the chip's timing block. The block's
insertion delay is at most 350 ps. ``rp_clk`` enters on the north edge. The two resets are
asynchronous and are synchronized inside the block; their minimum lengths are in the
specification. The register port must not be used before STATUS.init_done is set; a request
made earlier is held until the core is ready.

Power
-----

Supply straps are on M8 (horizontal) and M9 (vertical). The block's grid assumes that the
chip feeds each rail from bumps on M9 at a 50 um pitch over the block, VDD and VSS interleaved,
each bump with a pad of 16 um by 16 um that lands on the block's M9 straps of its supply
beneath it. The static IR drop was judged with these feed points. The static IR drop
limit of 2% per rail is the block's share; the chip's own drop comes on top.

Scan
----

``scan_en`` selects shift for all 32 chains (``scan_in[i]`` to ``scan_out[i]``), shifted at
100 MHz with both clocks running at 10 ns. The scan flip-flops have only an inverting output,
so a chain inverts the data an odd or even number of times; the chain file written by the
flow gives the inversion of each chain. The reset and clock-crossing synchronizers are not
scanned.
