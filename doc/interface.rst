Riesa-DNI interface
===================

This document gives what is seen at the ports and registers of ``riesa_dni``. The bus
format, the schedule and the behaviour of each slot are in the specification.

Ports
-----

============= ====== ========= ===================================================
Port          Width  Direction Meaning
============= ====== ========= ===================================================
clk           1      in        core clock, 964.5 ps
rst_n         1      in        core reset, active low, asynchronous assertion
rp_clk        1      in        register port clock, 10 ns, asynchronous to clk
rp_rst_n      1      in        register port reset, active low, asynchronous assertion
ri_data       48     in        ring-in bytes, lane L in bits 8L+7:8L
ri_valid      1      in        ring-in valid
ri_col        1      in        ring-in column start
ri_spe        6      in        ring-in SPE marks
ri_j1         6      in        ring-in J1 marks
ti_*          (same) in        tributary-in, as ring-in
ad_*          (same) in        add, as ring-in, column-aligned to ring-in
ro_*          (same) out       ring-out, as ring-in
to_*          (same) out       tributary-out, as ring-in
rp_req        1      in        register request (rp_clk)
rp_we         1      in        1 write, 0 read
rp_addr       12     in        register word address
rp_wdata      32     in        write data
rp_ack        1      out       register acknowledge (rp_clk)
rp_rdata      32     out       read data, valid while rp_ack is high
scan_en       1      in        scan shift enable; 0 in functional operation
scan_in       32     in        scan chain inputs
scan_out      32     out       scan chain outputs (low until the chains are stitched)
============= ====== ========= ===================================================

All bus inputs are sampled on the rising edge of ``clk`` and all bus outputs change after
it. The register port's inputs are sampled and its outputs change on the rising edge of
``rp_clk``.

B3 degrade
----------

A copy of a slot is degraded when its B3 checks fail at a rate. A check is errored when the
B3 byte differs from the BIP-8 of the previous SPE in at least B3_THRESHOLD bits. Only the
threshold is a register. The window and the two rates are fixed:

================== ================= ==================================================
Item               Value             Register
================== ================= ==================================================
errored check      B3_THRESHOLD bits B3_THRESHOLD, reset 1 (0 acts as 1)
window             2048 columns      none, about 2.5 frames (316 us)
declare            2 errored checks  none, at the second errored check of a window
clear              0 errored checks  none, at the end of a window without one
================== ================= ==================================================

Each input has its own windows, which follow its column count from reset. The exact rule is
in the specification under B3 degrade.

Handshake
---------

The master sets ``rp_we``, ``rp_addr`` and ``rp_wdata``, then raises ``rp_req`` in the same
or a later ``rp_clk`` cycle, and holds them all until ``rp_ack`` is high. The block raises
``rp_ack`` after the access has been executed, with ``rp_rdata`` valid for a read (0 for a
write). The master then lowers ``rp_req``, and the block lowers ``rp_ack`` within 4 ``rp_clk``
cycles of the ``rp_clk`` edge that samples ``rp_req`` low. The next request may be raised
once ``rp_ack`` is low. Only one access is in flight at a time.
``rp_rdata`` is defined only while ``rp_ack`` is high.

Once the core has finished its initialization, every access is executed and acknowledged,
whatever the buses carry. Ring-in, tributary-in and add may be idle from reset, lost after
they locked, or carry column starts at any cycles. The time to the acknowledge is counted
from the later of two edges: the ``rp_clk`` edge that samples ``rp_req`` high, and the
``clk`` edge at which initialization ends. ``rp_ack`` rises at the latest after the
``clk`` cycles below, followed by 4 ``rp_clk`` cycles for the crossing back.

=============================================================== ==========
Access                                                          clk cycles
=============================================================== ==========
CONTROL, STATUS and the other global registers, unmapped        16
addresses, writes to CFG_ACTIVE, SEL_STATE and ALIGN_STATE
read of SEL_STATE or ALIGN_STATE                                48
read or write of CFG_SHADOW, read of CFG_ACTIVE                 64
CFG access or CONTROL write while ``copy_busy`` is set          2,600
=============================================================== ==========

The last row covers an access that waits for a page swap and its copy. The swap ends within
2,500 ``clk`` cycles of the CONTROL write that requested it (see Page swap).

Resets
~~~~~~

Initialization ends at the 258th ``clk`` edge after ``rst_n`` is released, or at the 259th
when the first edge misses the release. ``rp_ack`` never rises before that edge.

``rp_ack`` is low whenever ``rst_n`` is low. It is cleared asynchronously when ``rst_n`` is
asserted, in whatever cycle of a transfer that happens, and it rises again only for an access
that the core has executed after the following initialization. Every register and table
entry that the port can write is reset or swept by the core reset, so an access that the core
had started, or even finished, before ``rst_n`` was asserted leaves no trace. The outcome
depends only on ``rp_req``:

* An access that has not been acknowledged when ``rst_n`` is asserted, and a request raised
  while ``rst_n`` is asserted or during initialization, is executed from the start after
  initialization, once, if ``rp_req`` is still high. It is acknowledged within the times
  above, counted from the end of initialization. A read returns the value after
  initialization (for example the reset value of PERSIST, or 0 from a CFG word).
* An access whose ``rp_ack`` was already high is complete. If the master still holds
  ``rp_req`` high at the end of initialization, the request is executed and acknowledged a
  second time.

When ``rp_rst_n`` is asserted, ``rp_ack`` is low from the first ``rp_clk`` edge that sees it
low. A request whose execution had not started in the core is abandoned, and one that had
started completes in the core without an acknowledge. A request that is still high when the
port leaves reset is a new request. With both resets asserted, the rules of each apply, and a
request is taken only once both are released and initialization has ended.

Register map
------------

Addresses are word addresses. Unmapped addresses read 0 and ignore writes. Register bits
above a register's width read 0, and write data bits above it (at most bits 31 to 21) are
ignored.

============= ====== ========================================================
Address       Access Register
============= ====== ========================================================
0x000-0x2FF   RW     CFG_SHADOW slot s = address, 21 bits (shadow page)
0x400-0x6FF   R      CFG_ACTIVE slot s = address - 0x400 (active page)
0x800-0xAFF   R      SEL_STATE slot s = address - 0x800
0xC00-0xEFF   R      ALIGN_STATE slot s = address - 0xC00
0xF00         RW     CONTROL
0xF01         R      STATUS
0xF02         R      RI_ERRORS, ring-in schedule errors (16 bits, saturating)
0xF03         R      TI_ERRORS, tributary-in schedule errors
0xF04         R      AD_ERRORS, add alignment errors
0xF08         RW     PERSIST, bits 2:0, reset 3
0xF09         RW     HOLDOFF, bits 3:0, reset 2
0xF0A         RW     WTR, bits 5:0, reset 5
0xF0B         RW     TICK, bits 7:0, reset 8 (0 acts as 1)
0xF0C         RW     B3_THRESHOLD, bits 3:0, reset 1 (0 acts as 1)
============= ====== ========================================================

Slot configuration (CFG_SHADOW, CFG_ACTIVE):

====== ========= ==================================================================
Bits   Field     Meaning
====== ========= ==================================================================
1:0    mode      0 through, 1 select, 2 add, 3 squelch (AIS-P)
2      drop_en   tributary-out slot s carries ring-in slot drop_src
12:3   drop_src  ring-in slot, 0 to 767; 768 and above send 8'h00 with no marks
14:13  sel_cmd   0 automatic, 1 force secondary, 2 force primary, 3 as 0
20:15  spare     stored and read back
====== ========= ==================================================================

A write to CFG_SHADOW changes that slot's 21 bits and leaves the other five slots of its
word unchanged.

SEL_STATE has the fields of the specification's selector state. ALIGN_STATE has d in bits
6:0 and the alignment state in bits 9:7.

CONTROL bit 0 is the active page. Writing it with a new value requests a page swap, and
writing the current value does nothing.

STATUS:

==== ================================================================
Bit  Meaning
==== ================================================================
0    init_done
1    copy_busy: a page swap or the copy after it is in progress
2    ring-in schedule locked
3    tributary-in schedule locked
4    add aligned
5    ring-in circulating registers in step
6    tributary-in circulating registers in step
7    active page
==== ================================================================

Page swap
~~~~~~~~~

While the ring-in schedule is locked, a swap takes effect at the next ring-in column start,
whether the start is in its place or moved, at most 170 ``clk`` cycles after the core executes
the CONTROL write. While the ring-in schedule is not locked (STATUS bit 2 low), no traffic
reads CFG, and the swap takes effect within 4 ``clk`` cycles. The new active page is then
copied into the new shadow page. ``copy_busy`` is set from the CONTROL write until the copy
ends, at most 2,500 ``clk`` cycles later. With a regular ring-in schedule the copy takes 8
columns (about 1,445 cycles in all), and with ring-in not locked about 520 cycles.

Requests that meet
------------------

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
Read of SEL_STATE while the sweep updates   Returns the word either before or after the
the same word                               update; the order is free
Read of ALIGN_STATE while a J1 updates the  Returns the value either before or after the
slot                                        update; the order is free
Write of CFG_SHADOW                         Traffic reads only the active page, so it sees
                                            no effect until a swap
Read or write of CFG while copy_busy is set Waits until the copy ends, then executes
CONTROL write that swaps, then a CFG access The access waits for the swap and the copy, so
                                            it sees the pages after the swap, also when
                                            ring-in has never locked
CONTROL write while copy_busy is set        Waits until the copy ends, then compares bit 0
                                            with the page in use
Swap requested within 5 cycles of the       The swap takes effect either at once or at the
first ring-in column start after reset      first column start; the order is free, and
                                            every column uses one page
CFG or ALIGN_STATE access while ring-in     The access takes the eighth cycle that it
column starts come less than 4 cycles       waits, in place of a traffic read (see below)
apart
Request during rst_n, rp_rst_n or           Executed once both resets are released and
initialization                              initialization has ended; see Resets
rst_n asserted during an access             rp_ack low at once; executed again from the
                                            start after initialization if rp_req is still
                                            high; see Resets
rp_rst_n asserted during an access          rp_ack drops; the core abandons the access if it
                                            has not started it
=========================================== ==============================================

A regular ring-in schedule leaves one cycle in five free for CFG and HIST3, and a single
moved column start delays that by at most three more cycles. Only column starts that keep
coming less than 4 cycles apart (``ri_col`` stuck high, for example) can hold a CFG or
ALIGN_STATE access longer. The access then takes the eighth cycle in a row that it has
waited, and the read that it displaces is lost for one ring-in slot group's pass:

* a displaced CFG read gives that group mode 3 with no drop, as a moved column start gives
  the first three groups of its column, and a sweep of the group in that pass evaluates its
  slots with the commands of their last sweep,
* a displaced HIST3 read gives that group's aligned primary an undefined byte with no SPE or
  J1 mark, and that pass makes no alignment measurement or step and does not count as aligned.
