Memory of the whole sign-off command
====================================

``make signoff`` checks the machine's memory and swap before it starts (``scripts/signoff.sh``).
These runs measured what the sign-off command (version 1.6d) needs on a machine of 47 GB
without swap, found what filled it, tried one mend of the RTL that was taken back, and then
declared the RTL's rings as packed arrays (commit fa36b7b), with which the whole sign-off ran on
that machine. Memory was sampled every 5 s from ``/proc`` (the command's own process and each
tool that it ran); "used" is the machine's total less its available memory.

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
of commit 277e002 (the RTL before commit fa36b7b) (``yosys`` with ``read_slang``, as the check's script gives them, with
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
for every port at every stage. Synthesis, which optimizes, made them plain shift registers: its
netlist held 68,544 cells.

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
differed over the random runs. Commit 0a6dd15 took the change back to the RTL of commit
277e002.

Run ``packed_rings``: the rings as packed arrays (commit 50e043a), six cores, without swap
----------------------------------------------------------------------------------------------

On an eight-stage test module, a packed array (``logic [7:0][3:0] b``) written stage by stage
is no memory to the check's reader, and both readers name its bits ``b[n]`` alike. Commit
fa36b7b declares the rings so (``slot_state_t [STAGES-1:0] stage``, ``align_state_t
[STAGES-1:0] align_stage``, ``logic [127:0][5:0] ring_use``), with their loops unchanged:

- The check's passes (as above) took 6.7 s and 0.35 GB, and found four memories, none of them
  a ring (three in ``drop_tsi``, one in ``ring_out_assembly``). The reader holds each ring as
  one vector (``u_ri_tracker.g_lane[0].stage``, 2,816 bits); synthesis names the ring's
  flip-flops ``u_ri_tracker.g_lane[0].stage[1000]`` and so on, the bit numbers of the same
  packed array.
- Synthesis gives 68,745 cells by its summary line, the 18 macros among them (68,727 standard
  cells, which the sign-off command's ``size`` check counts), 49,325 of them registers, and the netlist changes beyond its names, so the layout was
  built again. Its ECO stage now keeps 5 % of the slew limit in hand on the port and scan enable
  nets (commit df5c2be), after the sign-off command found 80.9 ps against 80 on a scan input.

``make signoff`` in a clean clone of commit 50e043a, with an empty HOME, on the same machine
of 47 GB without swap (the script's check then asked for 32 GB):

- The machine used at most 25.5 GB (at 596 s, when six timing runs of about 3 GB each ran
  beside the command's process of 7.3 GB). The command's own process peaked at 17.9 GB (at
  747 s), and its largest tool run at 10.0 GB. Nothing was stopped by the kernel, and no swap
  was used.
- Verdict SIGNOFF PASS after 5,022 s (28 checks passed, six had nothing to judge); ``rtl``
  passed in 761 s, where it took 9,655 s to fail in run ``rings_whole``. The whole ``make
  signoff`` took 104 minutes and exited with 2 on the own check below.
- Of the own checks, ``clock_report`` failed on the clock slew at SS (51.7 ps against 50, at two
  third-level tree buffers 104 and 105 um from their driver), with the insertion (369.8 ps) and
  the cell count as placed open. Commit 314bdc5 keeps those buffers within 90 um of their
  driver.

Run ``h3_reach``: the whole sign-off of commit ef666b4, six cores, without swap
-------------------------------------------------------------------------------

Commit ef666b4 holds the layout flow of commit b5130ff and its pending rows. ``make signoff`` in
a clean clone of it, with an empty HOME, on the same machine of 47 GB without swap (the script's
check asked for 32 GB), built the same final DEF as the working checkout (sha256
679bc962...):

- The machine used at most 28.7 GB (at 646 s), of which the run's processes held 28.1 GB. The
  largest single process, a Python process of the sign-off command, peaked at 17.5 GB (at
  586 s). Nothing was stopped by the kernel, and no swap was used. After 1,300 s the run's
  processes held under 16 GB.
- Verdict SIGNOFF PASS (28 checks passed, six had nothing to judge; the last, ``mutants``, at
  4,885 s). ``rtl`` passed in 902 s.
- Own checks: 9 passed, 0 failed, 2 open (the clock insertion at SS, 369.6 ps, and the cell
  count as placed, 112,492). The clock slew at SS was 49.1 ps on ``clk`` and 47.0 ps on
  ``rp_clk``. The whole ``make signoff`` took 97 minutes and exited with 0.

An excerpt of the run's output (the sign-off command's last lines, then the own checks)::

    PASS  slack        48 of 48 items passed, 446 s
    PASS  rtl          6 of 6 items passed, 902 s
    PASS  ir           2 of 2 items passed, 2931 s
    PASS  drc          3 of 3 items passed, 4779 s
            note: 82366 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4885 s
            note: survivor 29 (all): rtl/input_tracker.sv:418: u_ri_tracker.g_lane[3].stage[1386] inverted
    SIGNOFF PASS riesa_dni: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL clock_report.insertion: SS func clk: insertion 369.6 ps over 350.0
    PASS clock_report.slew at SS
    FAIL 112492 cells as placed, over the ceiling of 96000
    9 passed, 0 failed, 2 open

The memory check of the sign-off script
---------------------------------------

The script asks for about 26 GB and 1 GB for each core (32 GB on six cores, 27 GB on one).
The command's own process grew to 17.9 GB and its largest tool run to 10.0 GB in run
``packed_rings``, and six cores used 25.5 GB at most in that run and 28.7 GB in run
``h3_reach``, 3.3 GB under the figure that the script asks for. It was seen to refuse 24 GB
without swap on one core and 30 GB on six, and to pass 47 GB without swap on one and on six
cores, each from a made-up ``/proc/meminfo`` (``SIGNOFF_MEMINFO``). The figure of 1 GB a core
is an estimate from runs on six cores; other core counts were not measured.
