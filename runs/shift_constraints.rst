Scan shift constraints
======================

The sign-off command's ``constrained`` check, run on the release layout (the final layout of
commit 1784fe7) with the constraints of that commit, noted two gaps in mode ``shift``::

    note: timed by set_max_delay alone, with no port budget: rp_rst_n, rst_n, scan_out[0], scan_out[10], scan_out[11] and 21 more
    note: 23 register inputs are timed in no mode, by exceptions or case analysis: u_ti_tracker.g_lane[2].stage[67][12]$_DFF_P_/SI, u_ti_tracker.g_lane[3].g_align.align_stage[67][0]$_DFF_P_/SI, u_ti_tracker.g_lane[3].stage[104][11]$_DFF_P_/SI and 20 more

The 23 pins are the first SI pin of chains 0 to 13, 17, 19, 22, 24, 25 and 27 to 30. The 26
ports are the two resets and ``scan_out`` of chains 0 to 13, 18, 19, 21, 22 and 24 to 29.

Cause
-----

Mode ``func`` holds every ``scan_in`` at 0, so the first stage of a chain has no path there, and
the scan outputs are bounded by one ``clk`` period only. Both are intended, and mode ``shift``
was meant to time them.

Mode ``shift`` held ``scan_en`` at 1 by case analysis, and that value also reaches the SE pin
of the 3,187 clock gates (``ICGx4_ASAP7_75t_SL``). The gate's Liberty has three arcs from CLK
to GCLK. The one for the condition ``(ENA) + (!ENA * SE)`` is ``combinational_fall`` only, and
the timer disables the unconditional arc, which alone carries the rising edge, as soon as a
conditional arc between the same pins evaluates to 1. With SE at 1 every gate therefore passed
only the falling edge of ``clk``, and the rising-edge flip-flops behind the gates were clocked
in no check. In an OpenSTA session on the release layout at SS with the shift constraints,
``report_arrival`` showed it at a gate output, at a flip-flop behind it and at one on a plain
leaf buffer (pin names added), and ``check_setup`` counted the endpoints left::

    u_ti_tracker.g_lane[2].u_ring_gate.u_icg_copy10/GCLK           (clk v) r ---:--- f 5309.24:5381.69
    u_ti_tracker.g_lane[2].stage[67][12]$_DFF_P_/CLK               (clk v) r ---:--- f 5310.25:5383.16
    u_delay_align.event_word[43]$_DFF_P_/CLK                       (clk ^) r 297.07:363.66 f ---:---
    Warning: There are 85392 unconstrained endpoints.

Of the 49,235 SI pins, 43,548 were untimed in mode ``shift``, and with them the D pins of the
same flip-flops. The 23 first stages behind a gate were then timed in no mode. The 24 scan
outputs whose last stage stands behind a gate were bounded only by mode ``func``'s
``set_max_delay``. The nine chains whose first stage has a plain leaf buffer were timed, which
is why the gap went unnoticed. ``scripts/clock_report.tcl`` already lifted the case value for
its own measurement of the shift mode. The layout's hold repair in mode ``shift`` was blind to
the same paths, but mode ``func`` times every SI pin but the first of each chain on the same
clock tree, so the chains kept their hold margin.

The two resets have no input delay by design. They are asserted asynchronously and released
through ``reset_sync``, and each is bounded by one ``clk`` period without clock latency and has
no hold check. The specification now says so (section "Clocks and modes").

Fix
---

``constraints/riesa_dni_shift.sdc`` no longer sets a case value on ``scan_en``. The gates then
keep their unconditional arc and pass both edges. The D pins are timed at 10 ns beside the SI
pins, which the D paths of the ungated flip-flops were already, and ``scan_en`` is timed
against ``clk`` with the 4,000 ps input budget that it had. Into the 67 flip-flops of chain 31
it crosses to ``rp_clk`` and falls under the crossing bound of one period with no hold check.
The specification's section "Scan chains" gives the reason.

A second budget on ``scan_en`` against ``rp_clk`` (``-add_delay``) was tried and dropped. It
gave chain 31's SE pins a hold check (+268.6 ps at FF in an OpenSTA session), but it also put
every path from ``scan_en`` to the SE pins on ``clk`` under the crossing bound from ``rp_clk``,
so the exceptions covered 105,180 endpoints instead of 470 (runs
``build/so_constrained_rp_budget`` and ``build/so_slack_rp_budget``, both passed).

Results
-------

Every run is on the release layout. "Before" uses the constraints of commit 1784fe7, "after"
those of this change. The runs are ``signoff run signoff/riesa_dni.toml`` with ``--only
constrained`` (before with the command's default cores, after with ``-j 4``), ``--only slack
-j 4`` and, after the change, ``--only sdc,exceptions,clocks,electrical -j 4``. After the
change the ``constrained`` check notes only the resets::

    note: timed by set_max_delay alone, with no port budget: rp_rst_n, rst_n
    figures: timed_endpoints=2.6353e+05

=============================================== ============================ ============================
Figure                                          Before                       After
=============================================== ============================ ============================
register inputs timed in no mode                23                           0
ports timed by set_max_delay alone              26                           2 (the resets)
SI pins timed in mode shift                     4,758 of 49,235              49,235 of 49,235
setup endpoints in mode shift, each corner      17,365                       157,854
timed endpoints (check ``constrained``)         123,013                      263,530
setup, shift, SS / TT / FF (ps)                 +5,525.1 / +5,683.8 /        +3,300.6 / +4,244.2 /
                                                +5,734.9                     +4,679.7
hold, shift, SS / TT / FF (ps)                  +27.1 / +16.4 / +4.2         +27.1 / +16.4 / +4.2
worst SI hold, shift, SS / FF (ps)              +33.7 / +10.0                +28.5 / +7.8
worst hold from scan_en, shift, SS / FF (ps)    not timed                    +66.0 / +21.3
clk reference arrival, shift, SS (ps)           318.1                        325.4
setup and hold, func                            +122.1 ps SS, +4.2 ps FF     unchanged
=============================================== ============================ ============================

The worst setup in mode ``shift`` is now ``scan_en`` to the SE pin of
``u_ri_tracker.g_lane[1].u_ring_gate.u_icg_copy129``. The worst hold is still ``rp_wdata[8]``
to ``u_register_port.wdata_q[8]``, and the worst SI hold runs from
``u_delay_align.u_lane5.s2_byte[4]`` to ``u_ti_tracker.g_lane[5].stage[2][6]``. The shift
budgets count from the mean clock arrival, which now includes the gated flip-flops and equals
that of mode ``func``. The checks ``sdc``, ``exceptions``, ``clocks`` and ``electrical``
passed, with 9 exceptions covering 470 endpoints. ``scripts/clock_report.tcl`` at SS gave the
same insertion, skew, offsets and slew in both modes as before, to the last digit.

Not run
-------

The layout flow was not run again. Its hold repair in mode ``shift`` will see every chain
from the next build on. The hand-off views (``make views``), the hand-off page and the
README's release figures still carry the old mode ``shift``. No whole sign-off was run, so
``runs/signoff.csv`` still holds the release run's ``timed_endpoints`` (123,013),
``exceptions`` (10) and ``excepted_endpoints`` (336). The next ``make signoff`` records the new
figures, and a release run before it would fail the ``record`` check on them. The clock report
was run at SS only.
