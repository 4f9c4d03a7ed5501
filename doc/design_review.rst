Design review
=============

The plan was reviewed before design work by reviews that had no part in it and were given
only the requirements and the plan. Each worked concrete cases through the plan and reported
faults that it could show, each with its failing case. A second review of the plan gave the
cases S1 to S6. The table keeps each finding, its severity, the fix and the test or run that
covers it. Bench runs are named by their ``+test`` argument (see the verification plan).

First review
------------

===== =============================================== ======== ================================================ ==================================
Id    Failing case                                    Severity Fix                                              Covered by
===== =============================================== ======== ================================================ ==================================
R1    Primary J1 stamps read at ring-in timing on the serious  HIST ports assigned by timing: HIST2 written at   RUN_R1
      port that the tributary-in tracker also uses:            tributary-in timing, read at ring-in timing
      256 reads a column on one port
R2    HIST word too narrow for stamp plus running and serious  HIST0/1 running BIP-8, HIST2 stamps and          RUN_R2; cell count at first
      held BIP-8 of both copies                                justification flags, HIST3 offsets; held BIP-8   synthesis (runs/)
                                                               in the circulating registers
R3    TSI words held bytes only, so dropped bytes had  serious  10-bit TSI entries (byte, SPE, J1), 25 a word,   RUN_R3
      no marks on tributary-out                                31 words a page
R4    Marks regenerated in the tributary-in frame put serious  The selected primary keeps its own frame and     RUN_R4
      the primary's overhead into ring-out payload             marks; the integration notes say so
R5    A justification on the primary regenerated the  serious  Justification flags per slot in HIST2; a changed RUN_R5
      wrong SPE length; a changed d skipped a byte             d is applied only at primary row columns 0 and 1
R6    d = 64 accepted with ring-in 100 cycles behind, serious  Range judged on the true offset D in cycles      RUN_R6
      reading an overwritten word
R7    A moved column start rotated every valid-gated  serious  Circulating registers advance on the schedule;   RUN_R7
      circulating register                                     rotation corrected in idle cycles, updates
                                                               frozen and outputs squelched meanwhile
R8    After reset with ring-in idle, circulating      serious  256-cycle initialization, squelch and rp_ack      RUN_R8; four-state simulation
      registers and tables kept power-up values                withheld until two columns after it
R9    Tributary-out offsets of 0 or 32 cycles read a  serious  Offset fixed at 8 cycles from the write latency  RUN_R9
      page before it was written or after it was               and read lead
      overwritten
R10   With 16 taps the nets below the taps used M2 to serious  Three-level H-tree to 64 taps, root to leaf      clock-trunk layer check (not yet
      M5                                                       driver inputs on M6 and M7                       run: no clock tree yet)
R11   Insertion budget did not follow from the cell   serious  SLVT trunk buffers, re-derived budget of about   clock insertion check (not yet
      tables                                                   295 ps                                           run)
R12   Balancing macros with the flip-flops needed     serious  Macro clock pins 50 ps ahead on their own        clock script and hold at FF (not
      thousands of hold buffers                                branches                                         yet run)
R13   Port registers must sit near the mean arrival   minor    Port registers within 25 ps of the mean          sign-off check clocks (not yet run)
R14   H-tree nodes fell inside ALN macros             minor    Macro columns and tap grid aligned               floorplan script, layout picture
===== =============================================== ======== ================================================ ==================================

Second review
-------------

===== =============================================== ======== ================================================ ==================================
Id    Failing case                                    Severity Fix                                              Covered by
===== =============================================== ======== ================================================ ==================================
S1    Secondary down from reset: no secondary J1, so  serious  Without an in-range offset the primary is read   RUN_S1
      d is never measured and a healthy primary is             at d = 2 and stays eligible; a later measurement
      never selected                                           moves d without loss
S2    A pointer step across the overhead moves J1 by  serious  d moves one column per frame, applied only where RUN_S2
      four columns; applying that loses payload                the skipped or repeated column is row column 0
                                                               or 1; HIST3 state holds the step direction
S3    HIST2 words shared by six slots need read-      serious  The tributary-in tracker circulates the ten bits RUN_S3
      modify-write on a port that ring-in uses                 of each slot and writes whole words each column;
                                                               j1_valid is cleared by age there
S4    Switching between two healthy copies in mid-SPE serious  Switches between healthy copies wait for the     RUN_S4
      repeats or drops bytes                                   slot's common J1 while aligned
S5    No agreed AIS-P form on the buses               serious  AIS-P is all-ones bytes with no marks on every   RUN_S5
                                                               bus, detected as such; integration notes
S6    A register-port reset after the core saw the    serious  The core captures the command, then executes it  RUN_S6
      request corrupts the command                             only if request and no reset still hold three
                                                               cycles later
===== =============================================== ======== ================================================ ==================================
