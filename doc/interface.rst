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
write). The master then lowers ``rp_req``, and the block lowers ``rp_ack``. The next
request may be raised once ``rp_ack`` is low. Only one access is in flight at a time.

A request is acknowledged only when both domains are out of reset and the core has
finished initialization and the two columns after it. A request made before that waits and
is then executed. When ``rp_rst_n`` is asserted, ``rp_ack`` drops at once; a request whose
execution had not started in the core is abandoned, and one that had started completes in
the core without an acknowledge. When ``rst_n`` is asserted, a request that the core has not
acknowledged is executed after the core's initialization, if ``rp_req`` is still high.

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

CONTROL bit 0 is the active page. Writing it with a new value requests a page swap, which
takes effect at the next ring-in column start; writing the current value does nothing.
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
                                            it sees the pages after the swap
Request during rst_n, rp_rst_n or           Not acknowledged until both are released and
initialization                              the core is ready; see Handshake
rp_rst_n asserted during an access          rp_ack drops; the core abandons the access if it
                                            has not started it
=========================================== ==============================================
