002: First placement of both levels
===================================

The flow took both levels from the netlist through floorplan, scan swap, power grid and
timing-driven global placement, without timing repair, at commit b8233b9.

========  ==========  ==========  ============  ===========================  ===========
Level     WNS (ps)    TNS (ns)    Hold (ps)     Die (um)                     Cells
========  ==========  ==========  ============  ===========================  ===========
btb_bank  -232.1      -129.3      -2.4          197.424 x 110.160            47,432
btb_top   -318.1      -19.0       6.0           884.304 x 140.400            19,697
========  ==========  ==========  ============  ===========================  ===========

The bank's worst path was the L0 cycle, ``req_pkt_q`` through the 112-entry compare, first
hit and select into ``early_target``, with the request register's own fan-out tree arriving at
277 ps. The top's was the request bus from the hub into ``u_bank3``, about 340 ps of logic
ahead of 400 um of wire. Behind both, every path from ``scan_en`` was timed as a functional
input on the 847 ps clock across a buffer tree about 1.3 ns deep: it could never meet, and
a trial repair stopped at about -32 ps (bank) and -79 ps (top) on it.

The floorplan check passed on both levels (bank utilization 57.82% by the specification's
definition, channels 8.2 um, aspect 6.30).
