Sign-off of the final layout
============================

The final layout (``build/final``, from the scripts at commit a8e1546 and the RTL at 4502462)
was given to the sign-off command. A whole run (``signoff run signoff/riesa_dni.toml -j 3``) was
started twice and stopped twice by the machine's memory limit: the command's main process grew
to 32 GB and then to 40 GB of the machine's 48 GB and was killed. The final layout holds 1.19
million filler cells, and the DEF is 232 MB. Before the stop, these checks had passed: lock,
design, size, structure, equiv, placement, crossings, coverage, grid, bench and lvs (the first
run, on the final layout before the ECO stage), and design, size, structure and equiv (the
second, on the final layout).

The remaining groups were then run on their own, each in its own out folder:

============================================ ====================================================
Run                                          Result
============================================ ====================================================
``--only slack,electrical,clocks``           pass: setup +112.8 ps at SS, hold +3.9 ps (shift,
                                             FF), no slew over 80 ps, clock checks 16 of 16
``--only placement,macros,grid,power,ir``    placement, macros, grid and power pass; ir fails
============================================ ====================================================

Report lines of the drop::

    FAIL  ir           0 of 2 items passed, 1383 s
            fail drop/VDD: 39.074 % (at most 2), 274 mV at u_ri_tracker.u_hist.u_macro (281.686, 200.544)
            fail drop/VSS: 26.071 % (at most 2), 182 mV at rebuffer15310 (221.67, 130.68)
            note: static, with ideal supplies: VDD at the 45 points of power.sources; VSS at the 36 points of power.sources

The drop is far over its limit. The grid joins the M1 and M2 rails to the M9 straps through
single-cut via stacks and the macro supply pins through 0.12 um M8 straps, so the current of
the west band's flip-flops and of the HIST macros crosses a few high-resistance paths. The grid
needs wider M8 and M9 straps and more cuts per stack; this was not tried in this run.

Not judged: gatesim, rtl, routing, drc, mutants on the final netlist, and the whole run's record.
