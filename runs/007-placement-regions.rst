007: Placement regions for the top
==================================

The routed top had missed by 42.9 ps at SS (TNS -389 ps) on the request bus to ``u_bank3`` and
the APB event counters, because the placer drew the hub west toward the update and slot ports
(see the record "Clock trees and routing of both levels"). Five layouts of the top were built
to find a placement that holds. Blank cells were not recorded. All figures are the flow's own at SS with 5% OCV; the SRAM
paths in them are estimates.

======================================================  ========  ==========  ==========  =======
Layout of the top                                       Tree      Global      Routed      Hold FF
                                                        WNS (ps)  route (ps)  WNS (ps)    (ps)
======================================================  ========  ==========  ==========  =======
Before (commit 8ad97f6)                                           -129.7      -42.9       +9.3
Region in the floorplan, cells in the channels          -86.2     overflow
Region in the floorplan, channel blockages, region      -341.3    -875.8      -463.4      +1.0
kept through legalization
Channel blockages, region removed after global          -37.7     -63.4       +39.7       +8.4
placement (commit d75617c)
Channel blockages, no region                                                  -124.0      +5.3
Region made at placement, removed after global                    overflow
placement
Hub region for a first placement, then incremental      +6.7      -94.9       -27.2       +8.3
Hub and port regions for a first placement, then        +3.9      -6.6        +43.6       +8.4
incremental (commit bd38ab9)
======================================================  ========  ==========  ==========  =======

Commit d75617c first put a hub region into the floorplan stage. It held nothing: the scan swap
makes every flop anew, so the group lost its registers before placement (1,423 members in the
floorplan, 0.8 um2 of them left at placement). Its first layout overflowed global routing in
the channel between banks 1 and 2: the placer had put 376 cells there (and 572 in the first
channel), whose 830 nets had to leave through 495 tracks. Placement blockages now keep the
channels free. Kept through legalization, the empty region still pushed every cell out of
itself, and legalization moved buffers up to 220 um (375 ps on one wire). Removed after global
placement, it gave +39.7 ps, but that came from chance: the same layout with no region at all
read -124.0 ps.

The region was then made in the placement stage, so that it holds the registers. Held during
global placement, it still keeps every cell outside its group out of the region, so the hub's
own logic piled up at the region's west edge and global routing overflowed there (42 wires on
24 tracks at x = 345 um). A region for a first, untimed placement only, followed by an
incremental timing-driven placement without it, placed the hub halfway along the strip (fetch
stage at x = 421 um, select at 426 um). The update queue's input registers then followed the
hub east, and the update bus missed by 27.2 ps from pins that lie in the west third of the
south edge. A second region from 8% to 33% of the width for the update and slot ports'
registers mended that.

=========================  ==========  ==========  =========
Figure at SS               Before      After       Change
=========================  ==========  ==========  =========
Setup WNS, routed (ps)     -42.9       +43.6       +86.5
Setup TNS (ps)             -389        0
Hold WNS at SS / FF (ps)   +26.4/+9.3  +25.2/+8.4
Clock skew (ps)            110         93
Cell area (um2)            3,239       3,039       -6%
Router violations          0           0
=========================  ==========  ==========  =========

The repair on routed wires now aims 40 ps past zero at the top (``setup_margin``), because
sign-off's extraction had read the strip's wires 21 ps slower than the flow's. With the regions,
the top's slack at global route is within 7 ps of zero, so the routed figure no longer rests on
that repair alone.

Figures are from commit bd38ab9, which also drops the bank's unread ``test_mode`` pin (the
bank: +34.1 ps setup, +9.6 ps hold at FF, 58.21% utilization, 0 router violations).
