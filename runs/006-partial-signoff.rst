006: First sign-off of the routed layouts, layout and timing groups
===================================================================

The sign-off command was run on the routed layouts of both levels, built from the files of
commit 8ad97f6, with the checks placement, grid, macros, routing, DRC, LVS, slack, clocks and
electrical. The function and logic groups, power, IR drop and antennas were not run here.

Bank, every check run passes::

    PASS  placement    4 of 4 items passed, 25 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  lvs          7 of 7 items passed, 120 s
    PASS  macros       7 of 7 items passed, 223 s
    PASS  electrical   13 of 13 items passed, 379 s
    PASS  slack        36 of 36 items passed, 380 s
    PASS  routing      6 of 6 items passed, 529 s
    PASS  clocks       10 of 10 items passed, 715 s
    PASS  drc          3 of 3 items passed, 916 s

with setup +33.5 ps and hold +9.4 ps at its worst corner. Top, all but slack pass::

    FAIL  slack        35 of 36 items passed, 322 s
            fail setup/func/SS: -0.063709 ns (at least 0), u_fetch_stage.lookup_slot[1]$_DFF_P_/QN
            to u_bank3/req_gen[2]; 41 of 7101 endpoints miss, by 0.882 ns in all
    PASS  drc          3 of 3 items passed, 2391 s

Sign-off's extraction reads the top 21 ps worse than the flow's own (-63.7 against -42.9 ps),
on the same paths: the fetch registers through the generation and op muxes to
``u_bank3/req_*``, and the APB event counter. Hold is +9.2 ps. The top's DRC run takes 40 minutes,
most of a sign-off run at that level.

These runs used a configuration equal to the project's but for its paths; the whole run of
both levels from one checkout (``make signoff``) is still to come. The top's miss stands in
signoff/pending.
