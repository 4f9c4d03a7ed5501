Design review
=============

The plan was reviewed before design work by reviews that had no part in it and were given
only the requirements and the plan. Each worked concrete cases through the plan and reported
faults that it could show, each with its failing case. A second review of the plan gave the
cases S1 to S6. The table keeps each finding, its severity, the fix and the test or run that
covers it. Bench runs are named by their ``+test`` argument (see the verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Primary J1 stamps read at ring-in timing on the port that the tributary-in tracker also uses: 256 reads a column on one port
     - serious
     - HIST ports assigned by timing: HIST2 written at tributary-in timing, read at ring-in timing
     - bench run ``align_lead``
   * - R2
     - HIST word too narrow for stamp plus running and held BIP-8 of both copies
     - serious
     - HIST0/1 running BIP-8, HIST2 stamps and justification flags, HIST3 offsets; held BIP-8 in the circulating registers
     - bench run ``align_lead``; cell count at first synthesis (runs/)
   * - R3
     - TSI words held bytes only, so dropped bytes had no marks on tributary-out
     - serious
     - 10-bit TSI entries (byte, SPE, J1), 25 a word, 31 words a page
     - bench runs ``tsi`` and ``workload``
   * - R4
     - Marks regenerated in the tributary-in frame put the primary's overhead into ring-out payload
     - serious
     - The selected primary keeps its own frame and marks; the integration notes say so
     - bench run ``align``
   * - R5
     - A justification on the primary regenerated the wrong SPE length; a changed d skipped a byte
     - serious
     - Justification flags per slot in HIST2; a changed d is applied only at primary row columns 0 and 1
     - bench run ``selector``
   * - R6
     - d = 64 accepted with ring-in 100 cycles behind, reading an overwritten word
     - serious
     - Range judged on the true offset D in cycles
     - bench run ``align``
   * - R7
     - A moved column start rotated every valid-gated circulating register
     - serious
     - Circulating registers advance on the schedule; rotation corrected in idle cycles, updates frozen and outputs squelched meanwhile
     - bench run ``input_errors``
   * - R8
     - After reset with ring-in idle, circulating registers and tables kept power-up values
     - serious
     - 256-cycle initialization, squelch and rp_ack withheld until two columns after it
     - bench runs ``latency``, ``resets`` and ``reset_min``; four-state check ``make xprop``
   * - R9
     - Tributary-out offsets of 0 or 32 cycles read a page before it was written or after it was overwritten
     - serious
     - Offset fixed at 8 cycles from the write latency and read lead
     - bench run ``tsi``
   * - R10
     - With 16 taps the nets below the taps used M2 to M5
     - serious
     - Three-level H-tree to 64 taps, root to leaf driver inputs on M6 and M7
     - clock-trunk layer check ``make clock-layers`` on run ``final_2``: 0 of 477 tree nets below M6 outside pin access, passed in the whole ``make signoff``; seen to fail on a bad input (runs, clock checks on bad inputs). On the release layout 0 of 738 tree nets lie below M6. The spacing half of the check found 88 via landings under 0.064 um there, and none once the supply pads got routing keep-outs (runs, supply pad keep-outs: 0 of 35,251 tree shapes)
   * - R11
     - Insertion budget did not follow from the cell tables
     - serious
     - SLVT trunk buffers, re-derived budget of about 295 ps
     - clock insertion check ``make clock-report``: 405.2 ps at SS in run ``final_2``, 373.6 ps on the layout of the redesign (C1), and 376.9 ps on the release layout with the supply pad keep-outs (whole sign-off run on commit 293f237), over the 350 ps limit, so open in ``signoff/pending``
   * - R12
     - Balancing macros with the flip-flops needed thousands of hold buffers
     - serious
     - Macro clock pins 50 ps ahead on their own branches
     - ``make clock-report``: macro pins 28.0 ps ahead of the flip-flops' mean at SS (run ``cts_tree``); hold at FF +5.6 ps in mode func and +1.5 ps in mode shift in run ``signoff_whole``, +4.4 ps in both modes on the layout of the redesign, whose macro pins lead by 26.2 ps, and +4.2 ps on the release layout of commit 293f237, whose macro pins lead by 26.5 ps (C7); about 9,600 hold buffers in the tree and routing stages, most of them on scan paths between flip-flops (runs ``route_*``)
   * - R13
     - Port registers must sit near the mean arrival
     - minor
     - Port registers within 25 ps of the mean
     - sign-off check ``clocks`` in run ``signoff_whole``: 16 of 16 items passed, port register skew 37.9 ps at SS against 48.2 ps; on the layout of the redesign 14.3 ps and on the release layout of commit 293f237 16.3 ps, and ``make clock-report`` holds the port registers to 25 ps of the mean (17.0 ps on that layout, 14.9 ps in run ``port_trim``, C9)
   * - R14
     - H-tree nodes fell inside ALN macros
     - minor
     - Macro columns and tap grid aligned
     - floorplan script, layout picture

R8 is also checked from a random start. The runs ``reset_random`` and ``reset_min`` start every
flip-flop and memory of the design from random values, apply the resets at their minimum length
alone and together, and check the reset value of every register and of a sample of each table,
the outputs through initialization, and traffic through the tables that initialization sweeps
(verification plan, Random start). From a random start both runs failed on the RTL of commit
5ac422c, because initialization left b3_bad set in the trackers, which the specification
forbids (Input trackers, B3 degrade). The trackers now set b3_bad only on a slot update
(commit d6817fa), and both runs pass.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Secondary down from reset: no secondary J1, so d is never measured and a healthy primary is never selected
     - serious
     - Without an in-range offset the primary is read at d = 2 and stays eligible; a later measurement moves d without loss
     - bench runs ``selector`` and ``workload``
   * - S2
     - A pointer step across the overhead moves J1 by four columns; applying that loses payload
     - serious
     - d moves one column per frame, applied only where the skipped or repeated column is row column 0 or 1; HIST3 state holds the step direction
     - bench run ``selector`` (J1 from row column 89 to 3 at d = 20 and 45)
   * - S3
     - HIST2 words shared by six slots need read- modify-write on a port that ring-in uses
     - serious
     - The tributary-in tracker circulates the ten bits of each slot and writes whole words each column; j1_valid is cleared by age there
     - bench run ``align_lead`` (all 768 J1s in one column)
   * - S4
     - Switching between two healthy copies in mid-SPE repeats or drops bytes
     - serious
     - Switches between healthy copies wait for the slot's common J1 while aligned
     - bench run ``selector`` (return at the common J1 of two frame phases)
   * - S5
     - No agreed AIS-P form on the buses
     - serious
     - AIS-P is all-ones bytes with no marks on every bus, detected as such; integration notes
     - bench run ``selector``
   * - S6
     - A register-port reset after the core saw the request corrupts the command
     - serious
     - The core captures the command, then executes it only if request and no reset still hold three cycles later
     - bench run ``reset_min`` (a port reset in each rp_clk cycle of a write, and one while a CFG write waits for the page copy, which must then complete)

Review of the specification
---------------------------

The specification changed the plan (the alignment states, the default offset, HIST2 words,
the AIS-P form, the common-J1 rule and the register bridge's re-check), so it was reviewed
again in the same way, without the RTL or the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Status and coverage
   * - V1
     - A J1 whose primary stamp is stale left the slot aligned; a later return to the primary lost 30 bytes
     - serious
     - Such a J1 makes the state not aligned (alignment state 2)
     - fixed in the specification and delay_align; bench run ``align`` covers a stamp not yet written, and case stamp_aged of run ``selector`` a stamp 143 columns old, which must leave d = 2 for the switch that follows
   * - V2
     - An out-of-range result moved a selected primary to d = 2, skipping 38 bytes
     - serious
     - d is kept while the primary is selected
     - fixed; bench run ``selector``, case selected_out_of_range (a selected primary at d = 20 keeps d through a measurement 64 columns late)
   * - V3
     - The state after a step was undefined, so d could step every column
     - serious
     - State stepped (5): one step per measurement
     - fixed; bench run ``selector`` (one step, state stepped)
   * - V4
     - A switch at a J1 that had just moved joined copies whose J1s differ (784-byte SPE)
     - serious
     - head_aligned also requires this J1's measurement to equal d
     - fixed; bench run ``selector``, case moved_j1 (no return at a secondary J1 moved from column 822 to 818, which measures d = 1 against d = 5)
   * - V5
     - A selected primary in AIS-P leaves ring-out with FF bytes and regenerated SPE marks, which a downstream tracker reads as healthy
     - serious
     - Each sweep sets a primary AIS-P flag when the primary's window has no SPE mark, and ring-out sends AIS-P for a selected primary while it is set (specification, Primary AIS-P flag)
     - fixed; bench run ``selector``, case both_ais (the secondary failed, then AIS-P on the selected primary, checked in the passes that the sweeps give)
   * - V6
     - rp_ack can rise once in the first two rp_clk cycles of a core reset, with read data that the reset cleared
     - serious
     - rst_n clears rp_ack asynchronously through a reset synchronizer on rp_clk, rp_ack rises only after initialization, and a request still high then is executed from the start (interface, Resets)
     - fixed in the specification and the RTL; bench run ``reset_min`` (a core reset in each rp_clk cycle of a PERSIST read, a PERSIST write and a CFG_SHADOW read) and the rp_ack checks of every run; fails on the RTL before the fix
   * - V7
     - Without ring-in the register port never acknowledges, so STATUS can't be read
     - serious
     - Every access is served once initialization ends, within a latest acknowledge for its kind; a swap takes effect at once while ring-in is not locked and also at a moved column start; a CFG or HIST3 access takes the eighth cycle that it waits (interface, Handshake and Page swap)
     - fixed in the specification and the RTL; bench run ``reset_random`` (reset values, a CFG write and read, a swap and the CFG read behind it, with the buses idle from reset, with ring-in lost after lock and with its column start stuck high), each access timed; fails on the RTL before the fix, except the accesses with ring-in lost, which pass on both. The run found slot groups 0 to 2 of the first ring-in column in mode 3 when ring-in locks after initialization; the specification now states it (Ring-out), and the run requires those 18 bytes
   * - V8
     - One B3 bit error at the default threshold causes a switch in mid-SPE
     - serious
     - B3 degrade is a rate, declared at the second errored check in a 2048-column window and cleared at the end of a window without one (specification, B3 degrade)
     - fixed; bench run ``selector``, cases b3_single (one errored check, no switch), b3_twice (two errored checks, a switch after the hold-off) and rates (below the rate, declare, clear at a window end and wait-to-restore, one errored check in a window), and run ``align_lead`` with every threshold case checked twice
   * - V9
     - Which tributary-in pass feeds a sweep was not stated
     - serious
     - The first tributary-in pass of the group after its previous evaluation is taken (see the selector's unit design)
     - fixed in the unit design of the selector
   * - V10
     - The selection ring is not corrected after a moved ring-in column start
     - serious
     - Every mode 1 slot carries AIS-P from a moved ring-in start until ten in-step columns have passed, one full sweep after the ring is in step again (specification, Ring-out)
     - fixed; bench run ``input_errors``, case settle (three moved ring-in starts, every select byte exact)
   * - V11
     - A ring-in column start one cycle early shifts the first configuration words and can lose TSI word 30 of that column. The bench found two more cases around moves: in the tributary-out column before an early ring-in move the dropped bytes leave 5 cycles early, which the specification does not state; and when the tributary-in registers come back in step inside row column 2, seven slot groups get a regenerated SPE mark there
     - minor
     - The first configuration words are given as mode 3 after a moved start. Tributary-out follows the ring-in column that reads the page, which keeps the words that a cut column did not complete, and word 30 is written in the read cycles of groups without a drop. The in-step cycle after a move is stated, and passes before it keep their just2 and just3 flags
     - fixed; bench run ``input_errors``, case page (tributary-out exact across every move, drops from slots 740 to 767, a start one cycle early), and the long tributary-in move, which comes back in step inside row column 2 and checks the kept flags, although the mark of the finding did not show there on the RTL before the fix
   * - V12
     - Selector details (indication or declared defect, tick phase, PERSIST = 0) were open
     - minor
     - Settled in the selector's unit design
     - fixed in the unit design

Review of the clock tree and power grid redesign
------------------------------------------------

The clock tree and the power grid were designed again together (specification, sections
"Clock tree" and "Power grid"), and that design was reviewed in the same way before it was
built. The runs are in the run record "Clock tree and grid redesign".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The budget's latest path takes 361.3 ps at SS at 0.13 fF/um, and double spacing removes only the 4 to 9% of tree capacitance that couples to M6 and M7 neighbours, so 350 ps is not reached within ten cells
     - serious
     - None within ten cells, since every nine-cell variant breaks the slew limit; the measured insertion is listed as open with its cause
     - clock report on every build (``grid_tree_5`` 374.1 ps, layout of the redesign 373.6 ps, release layout of commit 293f237 376.9 ps at SS): open
   * - C2
     - The ``rp_clk`` root at its port reaches leaves up to 90 um away; in ``final_2`` the farthest leaf saw 51.3 ps
     - serious
     - A BUFx12f at the centroid of the leaves, after ``grid_tree_2`` measured 51.5 ps with the root alone (``grid_tree_1`` had 47.4 ps)
     - clock report, ``rp_clk`` slew at SS (``grid_tree_5`` 37.7 ps, release layout of commit 293f237 40.3 ps)
   * - C3
     - The ``rp_clk`` port net had no clock rule, because the rule went only to nets that the tree stage created
     - minor
     - The tree stage gives the rule to every tree net found from the ports, port nets included, and the layer check finds its nets the same way
     - clock layer check; the rule on ``rp_clk`` in the DEF of ``grid_tree_1``
   * - C4
     - Where a row ends under an M9 strap that covers the rail only in part, the grid generator drew no stack (1,571 rails in ``final_2``, up to 5.8 um from the row end to a stack), and the router's checker cannot see a missing stack
     - serious
     - The grid script draws the row-end stacks itself and stops when a rail end at a halo has none within 0.5 um
     - grid stage log (7,716 rail ends, each with a stack) and sign-off ``ir``
   * - C5
     - The drop estimates at the tree's sites scaled with current and had no measured basis
     - minor
     - The estimates are replaced by the sign-off ``ir`` readings of the builds
     - sign-off ``ir`` on every build
   * - C6
     - Two of the nine tree sites fall inside TSI halos, where the tree stage moves its buffers 8 to 9 um away from the planned stacks
     - minor
     - One script finds the sites for the grid and the tree with the same search off the halos
     - placed buffers of ``grid_tree_1`` at x = 320.3 to 321.7 with the stacks around them
   * - C7
     - Macro branches taken from the h3 nets lead the flip-flops by 24 to 28 ps, not 50, so the macros' input hold is closed with buffers
     - serious
     - Not kept: from the h2 nets the macros led by 50.7 ps, but a BUFx24 halfway to a 25 fF macro pin left 86 ps of slew, and an h2 net cannot carry a further 50 to 160 um to a buffer by the pin. The buffers stand by the pins on the h3 nets
     - clock report, macro offset (``grid_tree_5`` -24.4 ps, release layout of commit 293f237 -26.5 ps, run ``port_trim`` -27.0 ps, run ``h3_reach`` -23.7 ps at SS); hold at FF in sign-off (+4.2 ps on the release layout, +7.8 ps in runs ``port_trim`` and ``h3_reach``)
   * - C8
     - A tree run over CFG and HIST3 meets the macros' 0.054 um supply pads and cannot keep one M6 track
     - minor
     - None: the east-north h2 net of ``grid_tree_1`` jogged to M7 three times, and its 104 um route is 1.5 um longer than its Manhattan length
     - extracted tree nets of ``grid_tree_1``
   * - C9
     - Port registers must sit within 25 ps of the flip-flops' mean (R13), and no step of the tree holds that
     - minor
     - The clock report measures the offset and fails over 25 ps under its own key; ungated port registers are clustered apart, with a buffer ahead of each of their leaf buffers, and a port leaf that the placed estimate puts more than 12 ps ahead of the mean gets one more buffer (commit 23de431)
     - clock report, port register offset (``grid_tree_1`` -33.5 ps, ``grid_tree_5`` -19.2 ps, release layout of commit 293f237 17.0 ps, layout of the mended RTL in run ``mends_whole`` -27.3 ps, -14.9 ps with the extra buffers in run ``port_trim``, and 14.6 ps in run ``h3_reach``, at SS)

Review of the nine-cell trunk
-----------------------------

The nine-cell trunk (specification, section "Budget", and the run record "Nine-cell trunk") was
reviewed after its first build, apart from its design, against the requirements. The review read
the budget, the tree script, the routed build and the grid, timed 26 further variants in a copy of
the placed model, and read paths, arrivals and hold of the build with OpenSTA. It did not run the
sign-off command or a drop analysis of the build.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The east half is clocked 26 ps before the west (half means 316.6 and 342.9 ps), which puts the east ring-out registers 32.6 ps ahead of the mean
     - serious
     - The east feed was delayed by a buffer (``trunk_9c``, then 14.9 ps late) and then by a wire loop of 15 and 20 um (``trunk_9d`` and ``trunk_9e``); the offset stayed at -25.6 and -26.3 ps
     - clock report, port register offset: open in every build, and the structure is not kept
   * - N2
     - Hold at FF fails on the west input port registers (``u_ti_tracker.s1_data[15]``, -0.04 ps in func and -8.5 ps in shift), which have +29.2 and +25.3 ps in the release
     - serious
     - None, since the structure is not kept
     - sign-off ``slack`` on ``trunk_9a``
   * - N3
     - The hops that break the slew are the ones whose M6 runs jog (up to 60 VIA67), while the two cleanest hops meet 50 ps, so the first build did not decide whether straight hops hold the slew
     - serious
     - Builds with one M6 track in the middle of each row's band (``trunk_9c`` to ``trunk_9e``), in which the hops changed row two to eight times; their hop ends still read 51 to 54 ps, and some h2 nets rose to 54.6 ps
     - clock report on each build (worst slew 52.6, 52.7 and 54.6 ps)
   * - N4
     - The per-um resistance of the hops was the sum of every resistor of each net; driver to load it is 13.7 to 18.9 ohm per um (mean 15.5)
     - minor
     - The run record gives both; the model's routed variant stays at 16.4 ohm per um as a measured worst case
     - SPEF of ``trunk_9a``
   * - N5
     - The placed model matches the build in total but its stages differ by -2.4 to +2.2 ps, and its h2 slew is typical, not the worst net's
     - minor
     - None; the model is used to compare variants and each build is judged by the clock report
     - ``scripts/clock_budget.py`` against the path of ``trunk_9a``
   * - N6
     - Seven tree buffers stand 3.5 to 4.3 um from the sites that carry the grid's extra stacks
     - minor
     - None, since the structure is not kept; ``trunk_9a`` read 1.57% and 1.79% of drop
     - sign-off ``ir`` on ``trunk_9a``
   * - N7
     - Hold at the macros with the macro offset of -32.7 ps
     - minor
     - None needed: +11.4 ps at FF into a macro pin (release +12.0 ps)
     - OpenSTA hold report of ``trunk_9a``
   * - N8
     - A clock spacing wider than 0.064 um fits the 0.238 um band only up to 0.103 um, and at 0.096 um only 200 of 798 rows have an M6 track in the window
     - minor
     - None; wider spacing would gain only the coupling above a lone wire (340.7 ps and 49.8 ps in the model at 0.100 fF per um)
     - track arithmetic; model variants
   * - N9
     - No variant reaches 340 ps with every slew at 47 ps or less at the routed wire values; a hop with two loads stays within 47 ps only up to 92 to 96 um
     - serious
     - None within nine cells; a fourth hop makes ten cells (360.9 ps in the model)
     - 26 model variants and a sweep of 96
   * - N10
     - The 356 ps of the first build belongs to its jogged routing; straight hops would give about 351.7 ps
     - minor
     - The straighter builds read 364.9, 351.7 and 349.7 ps, the last with slew and port offset broken
     - clock report on ``trunk_9c`` to ``trunk_9e``
   * - N11
     - Three comments of the tree script did not hold for the build (two loads within the slew limit, no buffer only to fan out, the east half clocked with the west)
     - minor
     - The script went back to the release tree
     - commits a63cb0f and d778b83
