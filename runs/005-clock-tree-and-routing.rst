005: Clock trees and routing of both levels
===========================================

The flow now continues from placement through the clock tree, global route, detailed route
with repair on routed wires, fill and GDS, and writes the routed bank's LEF and Liberty at
SS, TT and FF, each in a session of its own, for the top. Figures at commit 8ad97f6,
repeated to the picosecond by a second build from scratch.

==========================  ====================  ====================
Figure                      btb_bank              btb_top
==========================  ====================  ====================
Setup WNS at SS (ps)        +32.5                 -42.9 (TNS -389)
Setup WNS at FF (ps)        +160.4                +223.6
Hold WNS at SS / FF (ps)    +29.5 / +9.4          +26.4 / +9.3
Global route overflow       0                     0
Router violations           0                     0
Clock insertion at SS (ps)  191 to 254            509 to 619 (clk), 79 to 93 (apb_clk)
Clock skew at SS (ps)       63                    110 (clk)
Utilization                 57.67%                not a target
Flow time, this level       about 2 min           about 2.5 min
==========================  ====================  ====================

The bank's utilization is judged on the routed layout now, since the tree and the hold
buffers (SRAM inputs, scan paths, bank inputs) added about 7% of cell area after placement;
the row growth factor went from 1.062 to 1.159 to land at 58%.

At the top, the first detailed route stopped on 510 pins of the two mirrored banks: a bank
turned MY put its pins half a track off the top's M5 tracks (DRT-0073). Moving each mirrored
bank west by half the M5 pitch put them on track.

The top misses by 42.9 ps on two groups of paths:

* ``u_apb.counter[31]``: the event counters' 32-bit increment, fed from the fetch registers at
  the hub across about 400 um to the APB block in the west region (-42.9 ps).
* ``u_bank3/req_*``: the request bus from the hub to the farthest bank, 600 to 670 um of
  repeated wire behind the generation and op muxes (-36.7 ps worst), and the scheduler's
  staleness flag (-31.2 ps).

Setup before the repair on routed wires was -89.3 ps. The picture of the routed top
(doc/pictures/btb_top_route.png) shows the cause: the placer drew most of the top's logic to
the west end, beside the indirect SRAMs, the APB block and the west-edge pins, so the hub is
not at the die's centre line as the floorplan intends, and the request bus crosses nearly the
whole strip to ``u_bank3``. The fixes in view are a placement region that holds the hub at the
centre of the strip, registering each counter's event before its increment, and driving each
bank's request from registers of its own; the last two change the RTL. All are left to the
next pass. The
item stands in signoff/pending (``btb_top-setup``).

Not run yet: the full sign-off at either level, flat timing across the hierarchy, and the
IR-drop split.
