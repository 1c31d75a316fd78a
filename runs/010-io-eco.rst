010: I/O ECO revision
=====================

The ECO revision moves the 121 update pins to the east third of the south edge and takes the
revision's budgets (fetch request in at 424 ps, prediction out at 407 ps), as a stage on the
base's routed top (``make eco``, ``flow/eco.tcl``). The plan and the stage are described in the
ECO document (ECOs, I/O ECO revision). Flow figures are at SS with 5% OCV and 25 ps setup uncertainty;
paths through the SRAM rest on its typical-only view, so they are estimates.

First trials on the signed-off base
-----------------------------------

The first trials ran on the base routed at commit 4534271, before the top was rebuilt from its
pin order. Each took out the base's 580 buffers behind the update pins and built chains of
BUFx12f repeaters from the pins to the receive registers.

=====  ================================================  ==========  =========  ==========
Trial  Change                                            Global      Routed,    Sign-off
                                                         route       sized      slack
=====  ================================================  ==========  =========  ==========
1      a repeater every 200 um, LVT                      -5.0        -          -
2      every 125 um, LVT                                 -4.9        -          -
3      every 125 um, SLVT, last span halved              +28.2       +24.8      -2.3
4      as 3, sizing aims at 80 ps                        +28.2       +24.8      -
5      as 4, chain wires at twice the width on M4-M7     -210.0      +46.8      +12.4
=====  ================================================  ==========  =========  ==========

Figures are the worst setup slack in ps at SS: the flow's after global routing (the base's
extracted wires elsewhere), after the detailed route and a round of sizing, and sign-off's
``slack`` check where it was run. In trial 1 the last spans ran 165 um on M2, M4 and M6 and left
edges of 330 ps at the registers, which cost 40 ps more setup time. Unsized, trial 3 routed at
+8.5 ps, on a base path into bank 3 that the new wires had pushed aside. Sized, it met in the
flow, but sign-off read -2.3 ps on ``scan_in[33]`` into bank 3 (+40.0 ps in the base's
sign-off). The sizing of trial 4 stopped on an update path that sizing could not mend and did
nothing for the others. With wires of twice the width the global route's estimate was far off
(-210 ps, from the detours it assumed), but the routed wires were quicker and sizing reached
the strip's paths. Trial 5 added 375 cells and moved one, 1.84% of the top's 20,471 placed cells.

On the rebuilt base
-------------------

The base top was then rebuilt from its pin order (run record "Closure at the frozen outline").
On it the same stage left one update path at -2.5 ps in the flow: ``upd_slot[3]``, whose
registers stand farthest west, ran four spans of 92 to 107 ps each, and the sizing round again
stopped on it. Commit f7db8ae puts a repeater every 115 um and lets the repair buffer where
sizing cannot reach.

=================================  ================  ================
Top, flow at SS (FF for hold)      Base (a517ef93)   ECO (b30e0f62)
=================================  ================  ================
Worst ``upd_*`` input path         +59.7 ps          +31.0 ps
``upd_ready`` output               +86.2 ps          +102.1 ps
``fetch_*`` inputs                 +154.5 ps (340)   +72.2 ps (424)
``pred_*`` outputs                 +109.7 ps (340)   +47.7 ps (407)
Worst setup, whole top             +59.7 ps          +31.0 ps
Worst hold, whole top              +8.4 ps           +8.5 ps
Router violations                  0                 0
=================================  ================  ================

The routed DEF hashes are given in brackets. Sign-off's ``slack`` check on this ECO read
+20.3 ps of setup at SS (``u_fetch_stage.lookup_valid`` into bank 3) and +8.5 ps of hold.

Pins
----

=================  ===========================================  ==================================
Revision           Update pins (121)                            Receive registers
=================  ===========================================  ==================================
Base               60.8 to 69.4 um (west of bank 0) and 273.1   in the strip above them, mostly
                   to 281.1 um (channel between banks 0 and     290 to 320 um
                   1), on M5 and M7
ECO                604.6 to 639.7 um over bank 2, on M7, every  the same registers, on their base
                   third track between the strap pairs          leaf clock buffers
=================  ===========================================  ==================================

The first whole run
-------------------

The first whole sign-off of the revision (commit f7db8ae's stage) failed four checks:

::

    FAIL  structure    fail loop: 1 combinational loops not listed ...: (_09581_, eco_upd_ready_0, ...)
                       fail drivers: 1 nets with drivers that can fight ...: upd_ready
    FAIL  equiv        fail outputs: 1 of 148 outputs differ from the synthesised netlist: upd_ready
    FAIL  frozen       fail logic: 4 changes: upd_ready (added), u_update_queue.receive_valid ...
    FAIL  rtl          fail outputs: 1 of 148 outputs differ from the RTL: upd_ready

The stage had left ``upd_ready``'s driver and its two other loads on the net that bears the
port's name, while the last repeater drove the port itself. The database held two nets, but the
DEF read by name joins them, so sign-off saw two drivers and a loop. The project's own
equivalence check had passed, since the netlist writer kept the nets apart; that gap is a
weakness of the check on written netlists. Commit 3ea9288 moves the driver and its loads to a
net of their own and makes the stage fail on any touched net with other than one driver, or
named as a port that it does not carry.

Sign-off of the revision
------------------------

The whole run with ``--record`` at commit 3ea9288 (ECO DEF b30e0f62):

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       3 of 3 items passed      (logic, clock_tree, outline: 0 changes)
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS btb_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=========================  ==============  ==============
Top, sign-off              Base            ECO
=========================  ==============  ==============
Setup at SS / FF           +45.6 / +211.5  +18.5 / +121.6
Hold at SS / FF            +24.7 / +8.4    +24.7 / +8.5
IR drop, worst rail        0.59%           0.59%
Power                      179.8 mW        180.0 mW
Placed cells               21,565          21,466
Cell area                  2,958.5 um2     3,017.8 um2
=========================  ==============  ==============

Sign-off's ``frozen`` figures against the base's routed DEF are 408 cells added, 507 removed,
9 resized, 0 moved and 2,104 nets rerouted. The worst setup path at SS runs from
``u_fetch_stage.lookup_valid`` into bank 3 along the strip; the update paths themselves have
more. The flow reads +31.0 ps of setup at SS and +8.5 ps of hold at FF.

The release run of ``make signoff`` from a clean clone of commit 9c3e23b rebuilt the revision to
the same DEF and gave ``SIGNOFF PASS btb_top-eco: 30 passed`` under the release bars, with
``check-eco-share``, ``check-floorplan-eco``, ``check-slack-eco`` and ``equiv-eco`` passing
(run record "Closure at the frozen outline").

Not run on the revision: flat timing across the hierarchy and the scan shift simulation. The
ECO changes no scan connection (equivalence with no input held covers the shift paths), and the
revision's sign-off times the top with the banks' views.


Changed cells
-------------

``make check-eco-share`` counts cells against the base's routed DEF, with taps, fill, decap
and macros apart:

==========  =============  =======  =====  =======  =======  ======
Level       Placed, base   Added    Moved  Resized  Removed  Share
==========  =============  =======  =====  =======  =======  ======
btb_bank    51,924         0        0      0        0        0.00%
btb_top     21,565         408      0      9        507      1.89%
==========  =============  =======  =====  =======  =======  ======

The 408 added cells are the 121 port buffers and 287 repeaters of the plan. The repair resized
9 cells and added no buffer. The macros and banks stand at their base places. The bad case,
one cell in 40 moved by a site, reads 4.33% and fails.

Equivalence
-----------

``make equiv-eco`` proves the ECO's routed netlist equal to the base's, register by register
and with no input held: ``EQUIVALENT (mode strict)``, 3,135 registers and 184 outputs, the
four banks and two SRAMs compared at their pins. ``make equiv-eco-bad``, with one AND gate of
the candidate made an OR, is refused.
