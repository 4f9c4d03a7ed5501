Memory of the whole sign-off command
====================================

``make signoff`` checks the machine's memory and swap before it starts (``scripts/signoff.sh``),
and on a machine of 47 GB without swap it stops at once. These runs measured what the sign-off
command (version 1.6d) needs on such a machine, found what fills it, and tried one mend of the
RTL, which was taken back. Memory was sampled every 5 s from ``/proc`` (the command's own
process and each tool that it ran); "used" is the machine's total less its available memory.

Run ``memory_j6``: the layout of commit 1ca6b04 at six cores, without swap
---------------------------------------------------------------------------

``signoff run signoff/riesa_dni.toml -j 6 --out build/mem_whole`` on the final layout that
``make final`` built from synthesis (DEF sha256 da50f680..., the one of the whole sign-off run
of commit 23de431). The machine had 47 GB of memory and no swap.

- After 456 s the machine had no memory left (48.3 GB used). The kernel stopped two Yosys runs
  that prove mutants (``mutants/proofs``) at 14.2 GB and 15.6 GB.
- The command's own process grew to 42.9 GB by 2,200 s. Its RTL check's reader had written a
  gate-level netlist of the RTL of 5.6 GB (``rtl/read_slang-written/rtl.json``), which the
  process reads.
- The run was stopped by hand at 2,200 s, with the mutants check already without its proofs.
  Up to then lock, size, structure, placement, design, equiv, grid, crossings, lvs, bench,
  parasitics, electrical, slack, corners and coverage had passed. No report was written.

The cause: rings written one stage at a time
---------------------------------------------

The RTL check reads the RTL flattened, maps inferred memories to flip-flops and multiplexers,
and maps every operator to gates without optimizing. The same passes, run by module on the RTL
of commit 277e002 (``yosys`` with ``read_slang``, as the check's script gives them, with
``stat`` after ``memory_map; techmap``), gave about 12.0 million cells in 4 min 42 s and
10.1 GB:

================================= ==================== ===========================
Module                            Cells after mapping  Inferred memories (coarse)
================================= ==================== ===========================
``input_tracker`` (tributary-in)  6,590,761            12
``input_tracker`` (ring-in)       4,600,255            6
``service_selector``              627,372              3
``drop_tsi``                      57,798               3
every other module                under 16,000 each    1 (``ring_out_assembly``)
================================= ==================== ===========================

Each lane's circulating register (``stage``), each primary lane's alignment fields
(``align_stage``) and the selection ring (``ring_use``, ``ring_apply``, ``ring_ais``) are unpacked
arrays of 128 stages written in a loop, one stage at a time. The reader takes each of them for a
memory with 127 write ports, and mapping such a memory builds a write decoder and a multiplexer
for every port at every stage. Synthesis, which optimizes, makes them plain shift registers: its
netlist holds 68,544 cells.

Run ``rings_whole``: the rings written whole (commit a4655e5), six cores, without swap
----------------------------------------------------------------------------------------

Commit a4655e5 wrote each ring from a next-state array in one assignment, so that no reader
takes it for a memory. The same passes then gave about 0.26 million cells in 11 s and 0.35 GB.
Synthesis wrote the same netlist byte for byte, so the layout stayed the one above.
``signoff run signoff/riesa_dni.toml -j 6 --out build/mem_whole2`` on the same machine, without swap:

- The machine used at most 29.3 GB (at 586 s); the command's own process peaked at 18.1 GB,
  and its tools at 13.0 GB together at that moment. Nothing was stopped by the kernel.
- Verdict SIGNOFF FAIL after 9,655 s: 28 checks passed (setup +56.1 ps at SS, hold +7.8 ps at
  FF, DRC 0 on the kit's deck, record within 2% on 19 of 19 figures), and ``rtl`` failed::

    FAIL  rtl          5 of 6 items passed, 9655 s
            fail registers: 924 of 7085 registers' next states differ from the RTL: u_delay_align.event_wdata[0], ...
            note: 43785 registers of the RTL have no partner: u_selector.head_use[4], ...
            note: 42240 registers of the final netlist have no partner: u_ri_tracker.g_lane[0].stage[0][10], ...

The check pairs registers by name. Synthesis names the bits of an unpacked array
``stage[k][b]`` whether it took the array for a memory or not; the check's reader, for an
unpacked array that is no memory, flattens it into one vector, ``stage[n]``, with element 0 in
the top bits. The rings' flip-flops therefore had no partners, and the registers that they feed
differed over the random runs. Commit 0a6dd15 took the change back, and the RTL is that of
commit 277e002 again.

On an eight-stage test module, a packed array (``logic [7:0][3:0] b``) written stage by stage
is no memory to the check's reader, and both readers name its bits ``b[n]`` alike. The rings
were then declared as packed arrays in a probe of the design's RTL, which was not committed:

- The check's passes (as above) took 6.7 s and 0.35 GB, and found four memories, none of them
  a ring (three in ``drop_tsi``, one in ``ring_out_assembly``).
- Its reader, flattened, holds each ring as one vector (``u_ri_tracker.g_lane[0].stage``, 2,816
  bits); synthesis names the ring's flip-flops ``u_ri_tracker.g_lane[0].stage[1000]`` and so
  on, the bit numbers of the same packed array.
- Synthesis's summary line gave 68,745 cells (49,325 registers), where the committed RTL gives
  68,562, and an estimate of 2 ps to spare at the clock, against 5 ps: the netlist changes
  beyond its names.

So the packed rings would keep the reading small and should let the check pair the flip-flops,
but they need a new layout, its timing closed again, and a whole sign-off run, none of which
was made.

The memory check of the sign-off script
---------------------------------------

With the RTL of commit 277e002, the command's own process (43 GB) and one mutant proof (16 GB)
need about 59 GB whatever the core count; the run of commit 293f237 used up to 68 GB at six
cores (46 GB of memory and 22 GB of swap, ``whole_signoff.rst``). The script now asks for about
60 GB and 2 GB for each core (72 GB on six cores, 62 GB on one), where it asked for 40 GB and
4 GB a core, which let one core start on 47 GB. It was seen to refuse 47 GB without swap on one
core and 47 GB with 24 GB of swap on six cores, and to pass 47 GB with 32 GB of swap on six,
each from a made-up ``/proc/meminfo`` (``SIGNOFF_MEMINFO``).
