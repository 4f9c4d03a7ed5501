Register port
~~~~~~~~~~~~~

The register port is split between two units. ``register_port`` runs on ``rp_clk`` and
holds the port's input registers and the acknowledge. ``register_bridge`` runs on ``clk``
and executes the request against the global registers and the three tables. Only two
signals cross between the clocks through synchronizers: the registered request
(``req_q``, into ``clk``) and ``done`` (into ``rp_clk``). The command fields and the
result are held stable by the handshake while they are sampled. Each side also sees the
other side's reset through a ``reset_sync`` in its own clock.

Port side
^^^^^^^^^

``rp_req``, ``rp_we``, ``rp_addr`` and ``rp_wdata`` are registered on every ``rp_clk``
edge. ``done`` passes through ``sync_2ff``, and ``rp_ack`` is that synchronized level one
edge later. The result is loaded into ``rp_rdata`` at the edge at which ``rp_ack`` rises,
so it is valid for the whole time that ``rp_ack`` is high. All these registers are cleared
by the synchronized ``rp_rst_n``. ``rp_ack`` is low from the first ``rp_clk`` edge at which
``rp_rst_n`` is seen low.

``rst_n`` passes a ``reset_sync`` on ``rp_clk`` (``u_core_reset_sync``), whose output is the
asynchronous clear of ``rp_ack``. ``rp_ack`` therefore falls as soon as ``rst_n`` is
asserted and stays low until two ``rp_clk`` edges after ``rst_n`` is released. This is the
only flip-flop of the port with an asynchronous clear besides the synchronizers, and like
them it stays off the scan chains. ``done_sync`` is not cleared by the core reset. The
bridge drops ``done`` at the first ``clk`` edge of the reset, and ``rst_n`` lasts at least 4
``clk`` cycles, so ``done_sync`` has sampled the low ``done`` at both edges that release the
clear. ``rp_rdata`` may then reload while ``rp_ack`` is low, which the interface allows.

Core side
^^^^^^^^^

The bridge takes the request through ``sync_2ff``. The raw ``rp_rst_n`` passes through a
``reset_sync`` on ``clk`` and one more register, because the synchronizer output falls
asynchronously. A request is served in these steps:

=========== ======== ======================================================================
Step        Cycles   Action
=========== ======== ======================================================================
idle        any      waits for the synchronized request while ``init_done`` is high and
                     the port is out of reset, then captures ``we``, ``addr`` and
                     ``wdata[20:0]``
guard       4        then executes only if the request is still high and the port is still
                     out of reset, otherwise returns to idle
execute     1 or     decodes the address, writes a global register or issues a table
            more     request, and a CONTROL write waits here while ``copy_busy`` is high
table       any      holds the table request until its acknowledge
done        any      holds ``done`` and the result until the synchronized request falls
=========== ======== ======================================================================

The guard covers a port reset that starts while the fields are being captured. The port's
registers clear at the first ``rp_clk`` edge after ``rp_rst_n`` falls, and the bridge sees
the reset one or two cycles after it falls, well inside the guard. A port reset after the
guard lets the access complete, and ``done`` is then not raised. A request that is still
high when the port leaves reset is a new request.

A core reset returns the bridge to idle and drops ``done``. A request that is still high
is then executed from the start once ``init_done`` rises again, because the reset has
undone whatever the bridge had executed of it.

With a global register, ``done`` rises 8 to 9 ``clk`` cycles after ``req_q``, within one
``rp_clk`` period, and ``rp_ack`` rises at the third ``rp_clk`` edge after the edge that
samples ``rp_req``. Table accesses add the table's own time, and a CFG access also waits
for a page swap and copy in progress. For a global register and a request that is held
through initialization, ``done`` rises at the seventh ``clk`` edge after the edge that sets
``init_done``.

Decode
^^^^^^

The table slot is ``addr[9:0]`` in every table region, and addresses whose bits 9:8 are
both set are unmapped. A write to CFG_ACTIVE, SEL_STATE or ALIGN_STATE is ignored without a
table request, and every write returns 0. A CONTROL write compares bit 0 with
``active_page`` and sends ``page_req`` with ``page_sel`` only for a new value. It waits
while a swap or copy is in progress, so that the page compared is the page in use. TICK and
B3_THRESHOLD read back as written, while a stored 0 is driven to the selector and trackers
as 1. PERSIST is driven as written. Bits 31:21 of ``rp_wdata`` are never used, because no
register or slot field is wider than 21 bits.

Readiness
^^^^^^^^^

``init_control`` counts the 256 initialization cycles. ``init_active`` resets high, so it
is also high while the core is in reset, and falls after 256 cycles with core reset
released, when ``init_done`` is set. The bridge takes requests from then on. ``out_squelch``
resets high and falls at the edge after the S1 cycle of the second ``ri_s1_col`` that follows
initialization. A unit that samples it with slot group 0 in S2 or later sees the whole of that
column unsquelched. It acts on the outputs only, so a ring-in that never locks leaves the
outputs squelched but not the register port.
