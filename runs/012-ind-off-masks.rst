012: IND_OFF on fewer masks
===========================

IND_OFF is built in metal only on both revisions (``make eco-ind-off``). In release 1.1 the
scratch session routed every touched net whole, so the 12 existing nets that gained or lost a
pin were routed again along with the 11 new ones. The read bit's net ``_07321_`` lost the
AND-OR's A1 input and gained the s0 inverter's input, and its 46 um on M6 and M7 came back on
M2 to M5. The change therefore redid 13 masks (M1 to M7, V1 to V6). We tried once to keep the
signed-off wire of those nets, route only the branch to each new pin and take off only the wire
to each lost pin. Flow figures are at SS with 5% OCV and 25 ps setup uncertainty.

What was tried
--------------

Every try ran the scratch session on the patched DEF with the touched nets' wires left in place,
every other net held as special wiring as before.

=====  ==============================================  =============================================
Try    Scratch session                                 Result
=====  ==============================================  =============================================
1      router's top layer M5                           11 of the 12 nets kept their wire, gained
                                                       their branches and lost the wire to lost
                                                       pins. ``_07321_`` was routed anew because it
                                                       had wire above the top layer (5 of its 34
                                                       shapes kept)
2      as 1, ``_07321_``'s M6 and M7 held as special   the router saw two pieces and joined them
       wiring of the same net                          again on M2 to M5 (9 of 34 kept), with one
                                                       minimum-area violation on M5 at the driver
3      top layer M7, new wire asked to keep to M2      ``_07321_`` kept its trunk, but its branch
       to M5                                           dropped a new via onto the M6 trunk, and
                                                       ``_02293_`` and ``_07987_`` took new wire on
                                                       M6 and M7
4      top layer M7, V5 blocked over the die           11,704 violations, each a held net's V5 cut
                                                       under the blockage
5      as 4, the blockage only over the touched        0 violations, no new wire above M5
       cells and 20 um around them, with a hole of
       60 nm around each V5 cut already there
=====  ==============================================  =============================================

Try 5 is now the flow. The edit session keeps the touched nets' wires. The scratch session
raises the router's top layer to the highest kept wire (M7 for ``_07321_``) and blocks V5 as in
try 5, around 2,887 cuts at the base and 2,555 at the I/O ECO revision. A hole is wider than
the 34 nm cut spacing to the blockage and too narrow for a second cut. The blockage is taken
off before the DEF is written. The splice accepts routed entries in the patched DEF and lists
the shapes that each net kept.

Results
-------

The flow's own reports, on DEFs built from commit d80c900 in a private build folder from the
same routed bases as release 1.1:

=====================  ==================================  ==================================
Revision               Release 1.1                         This change
=====================  ==================================  ==================================
Base with IND_OFF      DEF 278c87e5; M1 to M7, V1 to V6    DEF 54020f81; M1 to M5, V1 to V4
                       (13 masks)                          (9 masks)
I/O ECO with IND_OFF   DEF b76bc900; the same 13           DEF fbb4d8f5; the same 9
Frozen masks           V7, M8, V8, M9, V9                  V5, M6, V6, M7, V7, M8, V8, M9, V9
=====================  ==================================  ==================================

The base's splice report:

::

    _07321_                      46.080     78.894             34           26            34
    net15585                     33.771     64.602             39           36            53
    wire_length_after_um 646.486
    layers_changed M1 M2 M3 M4 M5 V1 V2 V3 V4
    layers_unchanged V0 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
    identical_nets 22897
    ECO route: kept wire up to M7, V5 blocked around 2887 cuts
    Router violations: 0

No cell was added, moved, removed or resized, every other net is byte for byte as before, and
the report stage found 0 design rule and 0 antenna violations around the touched nets on both
revisions. ``make check-eco-metal-bad`` still refuses its patch. The router's own wiring check
found no open, dead end or ring in either result. Sign-off's ``frozen`` and ``routing`` checks
ran on both results with the new masks listed, from a copy of each configuration that points at
the private folder:

::

    PASS  frozen       13 of 13 items passed, 170 s
    PASS  routing      6 of 6 items passed, 522 s

and the same on the I/O ECO revision (139 s and 333 s).

Slack
-----

==========================  ==============  ==============  ==============  ==============
Flow figure (ps)            Base 1.1        Base now        I/O ECO 1.1     I/O ECO now
==========================  ==============  ==============  ==============  ==============
Setup SS                    +17.7           +10.3           +32.3           +27.5
Hold SS                     +24.9           +24.9           +25.1           +25.1
Setup FF                    +213.9          +213.9          +150.8          +150.8
Hold FF                     +9.2            +9.2            +9.3            +9.3
Wire of the touched nets    617.7 um        646.5 um        616.5 um        646.1 um
==========================  ==============  ==============  ==============  ==============

``make check-slack-ind-off`` passes (``pass btb_top-setup: 10.3 ps`` and ``27.5 ps``). The worst
path is still ``u_apb.answer_data[1]``, through ``_07321_``. That net now keeps its 46 um trunk
on M6, and the branch to the s0 inverter, which may not tap the trunk where it passes over the
cluster, runs 34 um from the AND-OR's end: 78.9 um in all, against 52.6 um when the net was
routed whole. The extra load costs the read path 7.4 ps at the base and 4.8 ps at the I/O ECO
revision. Sign-off setup of release 1.1 was +16.8 and +30.5 ps on this path, and it was not run
again.

Sign-off
--------

Both results were rebuilt in the project's build from commit d80c900 to the same DEFs (base
54020f81, I/O ECO revision fbb4d8f5), and so were they in a clean-clone CI run at commit 8612892,
where flat timing of both passed. The base's whole run with ``--record``:

::

    PASS  frozen       13 of 13 items passed
    SIGNOFF PASS btb_top-ind-off: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +8.3 ps at SS (release 1.1: +16.8 ps) and hold +9.2 ps at FF. Flat timing across the
hierarchy reads func +10.3 ps at SS and hold +8.3 ps at FF at the base, and +27.5 ps and +8.3 ps
at the I/O ECO revision. The I/O ECO revision's whole run with ``--record`` gave ``SIGNOFF PASS
btb_top-eco-ind-off: 30 passed``, with setup +23.9 ps at SS (release 1.1: +30.5 ps) and hold
+9.3 ps at FF.

Not run or not checked
----------------------

* Neither result has been signed off with the release bars, and ``make signoff`` from a clean
  clone has not run on them.
