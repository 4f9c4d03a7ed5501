Four-state check from reset
===========================

``make xprop`` runs ``scripts/run_xprop.sh``, which simulates the RTL of the design
description's file list, with the macro models of ``tb/models``, in the simulator's four-state
mode. Every register and memory word starts unknown. The testbench
(``tests/xprop/riesa_dni_xprop_tb.sv``) holds ``rst_n`` for 4 ``clk`` cycles and ``rp_rst_n``
for 3 ``rp_clk`` cycles, the minimum lengths. The buses stay idle through initialization and
200 cycles after it. Then ring-in, tributary-in (25 cycles ahead) and add carry random bytes and
marks in the column schedule. A STATUS read raised during reset waits for its acknowledge, and
six CFG_SHADOW writes (modes 1, 2 and 3, drops from slots 767, 0 and 900), a page swap and reads
of STATUS, CFG_ACTIVE, SEL_STATE and ALIGN_STATE follow.

Control outputs are sampled at every falling edge of their clock from cycle 262 after the
release of ``rst_n``, that is after the two synchronizer stages, the 256 cycles of
initialization and four more. ``ro_data`` and ``to_data`` are checked from the second column
start seen at each output once traffic runs, where the squelch ends, and ``rp_rdata`` while
``rp_ack`` is high. The run fails when a checked output is X or Z, when the port stalls, or when
fewer than 512 through bytes reach ring-out unchanged or fewer than 512 valid cycles leave
tributary-out.

To see it fail, a copy of ``rtl/input_tracker.sv`` under ``build/`` lost the reset of
``sched_locked`` and was passed to the script in place of the original. The idle ring-in leaves
the schedule flag unknown after initialization, and the run stopped with exit code 1::

    XPROP FAIL cycle 263: ring-out control ro_valid x ro_col 0 ro_spe 000000 ro_j1 000000
    XPROP first acknowledge 243 cycles after traffic start, STATUS 000000Xd
    XPROP ring-out control: 176 failing samples from cycle 263
    XPROP ro_data: 40 failing samples from cycle 1428
    XPROP rp_rdata: 60 failing samples from cycle 664
    XPROP to_data: 40 failing samples from cycle 1432
    XPROP tributary-out control: 341 failing samples from cycle 330
    FATAL: tests/xprop/riesa_dni_xprop_tb.sv:274: XPROP FAIL: 657 unknown samples

The unknown flag also tripped the alignment lanes' assertion that a write never meets a read.

=============================== ====== =============== ==================================
RTL                             Result Unknown samples Last unknown control output
=============================== ====== =============== ==================================
commit 3f2f397                  pass   0               cycle 15 after ``rst_n`` release
``sched_locked`` without reset  fail   657             cycle 3512 after ``rst_n`` release
=============================== ====== =============== ==================================

On the design the first acknowledge came 243 cycles after traffic started, after the second
ring-in column start, and 2,388 through bytes were matched. A run takes about a second.

Only one seed was run. Outputs are sampled once a cycle, so an unknown value between two
falling edges is not seen, and the register port is exercised with one access at a time.
