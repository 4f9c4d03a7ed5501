Equivalence proof of the final layout
=====================================

The final layout of ``final_2`` (``build/final``, after the ECO stage and fill) is proved equal
to the RTL by ``make equivalence LAST_STAGE=final``. The target writes the netlist of the
layout's database without taps, fill and decap, takes the scan outputs off a copy and compares
it with a reference written from the RTL. Both clocks are listed, the glitch rule is off and
``scan_en`` is held at 0, as in the proof of the placed netlist that CI runs. Only a pass ends
the target with exit code 0. The checker's own lines for the runs below are kept in
``tools/logs/equiv_final.log``. All runs used two threads (``THREADS=2``).

Cause
-----

On commit ae38407 the proof of the final layout ended without an answer after 505 s, with
5,879 registers of the RTL left without a partner in the netlist. The database after the clock
tree gave the same count after 491 s, while the placed database passed in 34 s, so the fault
came in with the clock tree.

About 1,600 of these registers (synthesis lists 1,603) were removed by synthesis because nothing
reads them. They have no partner in the passing proof of the placed netlist either, and no
output depends on them. The checker names only the first 256 registers. Besides 163 removed
ones, these are 93 flip-flops of the ring-in tracker's circulating registers in lanes 0 and 1,
all in the last three stages (``stage[127]`` to ``stage[125]``), where new state enters, or in
the entry registers of lane 0. Of the 93, 92 are clocked by a copy of their lane's clock gate.

The clock tree gives each cluster of up to 16 flip-flops behind a clock gate its own copy of
that gate. The final layout holds 2,959 copies of 51 of the 77 gates, which raised the registers
and latches of the netlist from 48,449 to 51,408. Each copy holds a latch with a power-up state
of its own. The proof covers every power-up state of the netlist, so a lane's circulating
register may take the first clock edge in some clusters and not in others. The RTL has one gate
per lane and cannot reach that state, and the checker found no relation for the registers above.
A copy of the netlist in which a scratch script moved every flip-flop onto its original gate
passed in 33 s, which confirmed the cause.

Fix
---

The router session that writes the netlist for the proof (``tools/netlist.tcl``) now folds
every copy into its original. For each instance named ``GATE_copyN`` it traces the CLK, ENA
and SE pins of the copy and of ``GATE`` back through buffers, and stops with an error unless
each pair ends on the same net. The flip-flops of the copy are then moved to the original's
output and the copy is removed. Only the netlist written for the proof is changed. The layout
database and the netlist of the finishing stage keep the copies. The job of the check is the
one that the placed netlist uses, so every register still takes part and no reset or other
assumption was added.

The fold takes one thing without proof, namely that the latches of the copies power up alike.
All of them take the same enable in the first low phase of ``clk``, long before the reset ends,
so the fold removes only a state that the design never uses.

Two other ways were weighed. The checker's own setting for copies of a clock gate applies only
where registers are paired one to one, and the unknown values of the reference (such as the out-
of-range reads that synthesis reports in ``delay_align`` and ``service_selector``) need free
registers here. A run with that setting ended as before after 546 s. A reset named in the job
would prove the netlist only from reset on, a narrower claim than the proof of the placed
netlist, and was not run.

Results
-------

=========================================== ========= ======= ===================== =============
Netlist                                     Result    Check   Registers and latches Registers
                                                                                    without a
                                                                                    partner
=========================================== ========= ======= ===================== =============
placed, commit ae38407 (as in CI)           equal     34 s    48,449                not listed
after the clock tree, commit ae38407        no answer 491 s   51,408                5,879
final, commit ae38407                       no answer 505 s   51,408                5,879
final, copies folded, commit 0b7e089        equal     44 s    48,449                not listed
=========================================== ========= ======= ===================== =============

Check is the checker's own run time. Writing the netlist and the reference adds a few seconds,
and the make target took 48 s. The reference holds 50,051 registers and latches. In the pass all
4,378 compare points were compared, 3,990 of them at macro pins and 157 at outputs. The same
scripts also proved the placed, clock tree, routed and ECO databases equal, in 46 s to 48 s
each, with no copy folded in the placed one and 2,959 in the others.

Failing inputs
--------------

Three copies of the final database, each with one fault, were written under ``build/`` by a
scratch router script and run through the same target with ``EQUIV_SOURCE`` set to them, on
commit ca942be. Each run ended make with an error.

============================================================ ======================================= ========
Fault                                                        Outcome                                 Time
============================================================ ======================================= ========
ENA of copy 5 of the gate of ``u_ri_tracker`` lane 0 moved   netlist step stops (exit 1)             2 s
to the enable of the gate of ``u_ti_tracker`` lane 0
XOR2 ``_073172_`` in the logic of the initialization         no answer (exit 2), 176 points differ   8.5 min
counter (``u_init``) changed to XNOR2
inverter ``_077731_`` before the D pin of                    not equal (exit 1), ``ro_data[5]``      9.2 min
``u_ring_out.ro_data[5]`` changed to a buffer                differs in cycle 10
============================================================ ======================================= ========

The first run stopped in the netlist step with::

    clock gate copy u_ri_tracker.g_lane\[0\].u_ring_gate.u_icg_copy5: ENA does not come from the net of u_ri_tracker.g_lane\[0\].u_ring_gate.u_icg
    equivalence: failed, see build/equivalence

The second shows that a real fault can end without an answer rather than with a
counterexample. The target fails on both.

Not checked
-----------

* Scan mode, glitches on clocks and resets, and the crossings between ``clk`` and ``rp_clk``
  stay outside the proof, as for the placed netlist.
* The stage stamps of the build used here do not match the checkout from the power grid stage
  on, so a plain ``make equivalence LAST_STAGE=final`` would have rebuilt the layout from the
  power grid. The runs took the final layout as built, with ``-o final``.
* The netlist that the finishing stage writes (``build/final/riesa_dni.v``) keeps the copies
  and was not given to the check. The target reads the database instead.
* CI still proves the placed netlist, and ``make signoff`` does not run this target.

Redesigned clock tree
---------------------

On the final layout of commit d6817fa, built with the redesigned tree of ``flow/cts.tcl``, the
netlist step stopped at the first copy whose ENA it could not trace::

    clock gate copy u_ti_tracker.g_lane\[2\].u_ring_gate.u_icg_copy40: ENA does not come from the net of u_ti_tracker.g_lane\[2\].u_ring_gate.u_icg

The layout holds 3,110 copies of 74 gates. CLK and SE of every copy trace through buffers as
before, but 1,712 ENA pins do not. For 1,427 of them the timing repair of the clock tree stage
(instances ``rebuffer*``) put inverter pairs into the enable tree, as in copy 40 above, whose ENA
passes four buffers and then ``rebuffer38000`` and ``rebuffer38001`` (both ``INVx*``). The
other 285, spread over all six lanes of ``u_ti_tracker``, hang on ``_074852_``
(``AND2x4_ASAP7_75t_R``), while the originals hang on ``remap37460`` (``AND2x2_ASAP7_75t_R``).
Both AND gates take the same two nets (from ``u_init.init_active`` and
``u_ti_tracker.shift_en``) through buffers. The counts are the same in the clock tree, routed
and ECO databases.

The trace in ``tools/netlist.tcl`` now follows buffers and inverters by their Liberty function
and compares the parity of the inversions. Where the traces end on different nets, it accepts
the drivers only when their outputs have the same Liberty function of input pins alone and each
of those inputs traces to the same signal. Registers, latches and macros are never accepted.
Every failing copy is listed before the step stops.

=============================================================== ================================ ========
Run (``THREADS=2``, final layout of commit d6817fa)             Outcome                          Check
=============================================================== ================================ ========
netlist step of commit 0a24f7c                                  stops at copy 40 (exit 1)        none
fold of commit 4947161                                          3,110 copies folded, equal       35.5 s
same, second run                                                equal                            32.9 s
ENA of copy 40 moved before ``rebuffer38000`` (inverted enable) netlist step stops, 1 copy       none
B of ``_074852_`` moved to its A net                            netlist step stops, 285 copies   none
=============================================================== ================================ ========

The passing runs compared all 4,378 compare points, with 50,917 registers and latches in the
reference and 49,325 in the netlist, and the make target took about 40 s. The two faulty
databases were scratch copies under ``build/``, run with ``EQUIV_SOURCE`` set to them, and each
ended make with an error after about 2 s. The checker's lines for these runs were not added to
``tools/logs/equiv_final.log``. The points under "Not checked" above still apply, and the
signoff command was not run.
