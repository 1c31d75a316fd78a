003: Placement with timing repair
=================================

Two changes went into the placement stage at commit f14d798.

* The layout SDC gives ``scan_en`` and ``test_mode`` the shift budget (4 ns from the tester's
  edge, 500 ps more across the strip to a bank, bounded at 10 ns), since both change only on
  the tester's 10 ns clock. Sign-off still holds them by case analysis in the functional mode
  and times them at 10 ns in the shift mode. They keep their hold check and buffer tree.
* ``repair_timing -setup`` runs after ``repair_design``, with the synthesis dont-use list, and
  the scan flops may be resized.

========  ===============  ===============  ===========  ================  ==========
Level     WNS before (ps)  WNS after (ps)   TNS after    Hold after (ps)   SLVT
========  ===============  ===============  ===========  ================  ==========
btb_bank  -232.1           66.0             0            -1.0              16.0%
btb_top   -318.1           66.8             0            4.3               13.3%
========  ===============  ===============  ===========  ================  ==========

The L0 cycle now has +67 ps (424 ps of logic, 174 ps of buffers, 82 ps of wire), the
bank's SRAM cycle +66 ps and the hub-to-``u_bank3`` request path +66.8 ps (196 ps logic,
271 ps buffers, 212 ps wire). A second placement seed gave +62.1 and +46.8 ps. Two runs of
this commit gave the same figures to the picosecond.

Bank utilization rose to 59.00% against 58 +- 1.5, so the clock tree and hold buffers still to
come will need a smaller row growth factor. A trial global route, not part of this run, put
the top at -88 ps on the long request nets to ``u_bank3``; repair after global route brought it
to +7.6 ps.

Not checked in this run: routing, the clock tree, hold after the tree, the scan chains (not
stitched yet), sign-off timing with extracted parasitics.
