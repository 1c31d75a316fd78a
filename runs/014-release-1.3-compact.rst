014: Release 1.3, the compact derivative
=========================================

Release 1.3 adds a derivative of the top for a core whose slot is compact rather than long:
release 1.2's base with IND_OFF at 1.18 GHz, in an outline whose long edge is at most twice its
short edge, around four copies of the 1.18 GHz routed bank of release 1.1 (DEF 2b237d2b), which
is not rebuilt. The specification's section "The compact derivative" gives the plan. The level is
``btb_top_compact`` (``make route-compact``), with its settings in ``flow/btb_top_compact.tcl``.
Flow figures are at SS with 5% OCV and 25 ps setup uncertainty; sign-off's slack, power and IR
figures rest on the SRAM's typical-only view, so they are estimates.

The floorplan
-------------

The banks stand in two rows of two under the north strip, all R0, with 8.208 um channels both
ways: 484.272 x 266.220 um, 128,922 um2, aspect 1.82. The floorplan script now places any number
of bank rows and clears the channel between rows as it clears those between columns, and the
placement regions may take a height, so that the update and slot ports' registers stand in the
west region above the SRAMs. For every released level these scripts write the same bytes: the
bank's route DEF stayed 2b237d2b through every rebuild of this work, and after the last change to
the stage scripts (commit ab7da04) the base top, the grade's bank and the grade's top were routed
again to the same DEFs (93b8d44f, 7dd62aae and 1680a88f), so the ECO layouts built on the base
are unchanged too.

The trial
---------

The first trial (commit b274234) took the derivative through global route. The hub region and
the north pins first stood west of the columns' midpoint, and the placed design read -249 ps,
most of it on bank 3's paths and ``scan_in``. With the hub's region and pins over the channel
between the columns, ``u_epoch``'s broadcast registers in the hub, and ``scan_in`` out of
functional timing under the grade's written exception, global route read:

=============================  ==========
Global route                   Trial
=============================  ==========
Overflow, first and after      0 and 0
Setup before repair            -103.5 ps
Setup after repair (SS)        +19.5 ps
Hold at FF                     +10.4 ps
=============================  ==========

.. image:: ../doc/pictures/btb_top_compact_trial_congestion.png
   :width: 700

The congestion map (``make congestion-btb_top_compact``, route DEF a481ab9d of the trial at
global route) shows no bin over its tracks. The strip's bottom 10 um carries most of the demand,
41% of its horizontal tracks against 12 to 18% further up, with the peak at 93% (464 of 500
tracks) just above bank 0's pin field at x = 186 um, west of the hub. Over the north banks only
M7 is free, and it is used at about 10%, 50% in the bands that the south banks' buses take. The
column channel's north mouth peaks at 77% of its horizontal tracks and the row channel's west
mouth at 49%. So the strip, the banks and the channels route, and the overflow gave no reason
to change the floorplan.

.. image:: ../doc/pictures/btb_top_compact_trial_route.png
   :width: 700

The trial was then routed (route DEF 259b43f7): 0 router violations, flow setup +40.1 ps and
hold +10.1 ps at FF. Its measurements of the south row, from the route stage's extracted wires:

* Each south-bank net climbs 114 to 124 um of M7 over its north bank, and the nets from the
  bank's pins to their first buffers are 125 to 150 um long, 12.9 to 31.3 fF.
* The south banks' clock pins saw slews of 51 and 63 ps, well inside the limits, and their
  insertion came within 30 ps of the north row's (225 to 255 ps at SS).
* Port paths of both rows met: the worst input slack was +76 ps (bank 3) and the worst output
  slack +76 ps, against +113 ps and +124 ps for the north row.
* The south banks' outputs failed the slew limit: 48 of the 220 passed 320 ps at SS, up to
  464 ps (``u_bank2/early_target[4]``), and the route stage counted 96 slew misses in all.

The bank's output cells are sized for a bank under the strip. Its Liberty view gives the weakest
of them 320 ps at about 20 fF, and the net over a north bank takes 17 fF on a plain 125 um run,
so no buffer in the strip can fix them.

Attempts on the south row's slew
--------------------------------

=======================================================  ==========  =======  ========
Attempt                                                  Overflow    Setup    Slew
                                                                     (flow)   misses
=======================================================  ==========  =======  ========
Trial, first buffers where repair puts them              0           +40.1    96
Three times the M7 to M5 spacing on the south outputs    2           +44.3    161
Relays in the strip's first rows, four times the M7      0           -178.6   363
spacing (global route)
Relays in the channel rows, region only for the relays   0           -364.8   0
(global route)
Relays in the channel rows, rows blocked elsewhere       0           +48.9    0
=======================================================  ==========  =======  ========

The wider spacing cut a net's capacitance by about a fifth (0.136 to 0.107 fF/um), but the
spaced nets took more tracks, and repair moved their first buffers 40 to 100 um along the strip,
so the nets grew longer than the capacitance fell. Relays in the strip's first rows, straight
above each south-bank pin, landed in the middle of the north banks' own pin escapes, and the
global router took their spaced nets round the banks on M2 to M6, up to 410 um. Neither reached
the bank's limit.

The fix takes the load off the bank's output cells. The channel between the bank rows keeps its
site rows over each south bank, and each of the 220 south-bank outputs gets a relay there,
straight above its pin, placed by the new ``flow/relays.tcl`` before the first global placement
and fixed at its size. The relay then drives the M7 run over the north bank. A region that only
the relays might enter crashed the global placer as long as its cells were all fixed, and once
made after the placement it pushed repair's input buffers out of the channel as far as the west
region (-364.8 ps). A blockage over the channel during the global placement alone let the
detailed placement bring seven logic cells into the channel rows. Blockages over every free site
of the channel rows, kept until the fill, leave the relays alone there, and the route stage takes
the blockages off before its fill, since every site must be filled. With ``BUFx4`` relays two hub
registers still saw 461 and 334 ps at their inputs behind the longest M7 runs, and ``BUFx8``
relays, whose input load no longer matters, cleared them. The pin order was then taken from that
layout (``pins/btb_top_compact.pins``) and the floorplan places the pins from it.

=============================  ==============  ==============
Flow figure                    Trial           Final
                               (259b43f7)      (51ead911)
=============================  ==============  ==============
Global route overflow          0               0
Routed setup, SS               +40.1 ps        +40.6 ps
Hold at SS and FF              +26.7, +10.1    +28.5, +10.5
Slew and load misses           96 and 0        0 and 0
Router violations              0               0
Bank clock pins at SS          225 to 255 ps   236 to 263 ps
Clock skew at SS               76.4 ps         76.5 ps
=============================  ==============  ==============

Spare clusters in the channel rows over the relays were tried too, with windows kept free of the
blockages and the clusters fixed there, but the placement check found their cells under the
blockages, and unfixed they were legalized out to the strip, which also cost the placed design
over 200 ps. They were left out. The top's spare plan therefore leaves the relays up to 145.4 um
from the nearest cluster, against its 50 um, and ``btb_top_compact-spares`` stands in
signoff/pending with that figure.

Project checks
--------------

``make check-compact`` runs the routed floorplan, routing, slack, scan shift, spare, four-state
reset, flat timing and equivalence checks of the derivative. The floorplan check now measures
channels between partitions in both directions, the aspect against ``max_aspect``, the banks'
orientation, the pins against the specification's thirds and the die area against the level's
own limits. With the north row 36 um above the south row it fails on the channels and the
keep-outs and on nothing else (``make check-floorplan-compact-bad``).
On the final layout every check of ``make check-compact`` passed (verification plan, "Compact
derivative"): flat timing func +33.8 ps at SS and hold +8.3 ps at FF, shift +80.7 ps, all 36
chains shift, the reset leaves no control output unknown, and the routed netlist is equivalent
to the patched RTL. Spare coverage passes as a listed open item.

Sign-off
--------

``signoff run signoff/btb_top_compact.toml --record -j 6`` on route DEF 51ead911 (commit
ab7da04), on a machine busy with DRC draws, took 4,502 s to its last check:

::

    PASS  electrical   13 of 13 items passed, 1228 s
    PASS  slack        36 of 36 items passed, 1228 s
    PASS  ir           2 of 2 items passed, 2632 s
    PASS  mutants      2 of 2 items passed, 3639 s
    PASS  drc          3 of 3 items passed, 4502 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=179.23 period_ns=0.847 setup_slack_ns=0.042506 hold_slack_ns=0.01048
    SIGNOFF PASS btb_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +42.5 ps at SS and hold +28.1 ps at SS and +10.5 ps at FF; the static IR drop is 0.55%
and the workload's power 179.2 mW. The mutant draw caught 29 of 30, the survivor being
``~update_remove`` in bank 2, and the DRC deck ran on 265 of the die's windows with no violation.
An earlier ``--record`` run on the same layout with a design description that still named the
reset run without its random SRAM start was stopped, and so was one on the layout before the
pin order.

Testbench changes
-----------------

The testbench was free again for this release. Its changes, none of which drops or weakens a
check:

* The SRAM model takes ``+sram_random``, with which every way starts as a live entry of slot 0
  and generation 0 with random offset and target bits. Without it nothing changes, so the
  four-state reset benches still start from X.
* The testbench looks up every main-table set (256 lookups that must miss) and, with a trained
  indirect branch, every indirect set (256 more) after the initial clear when ``+sram_random``
  is given. The reset run takes it (``+test=reset +seed=3 +sram_random``) in every design
  description, so there are still 11 runs and 12 with IND_OFF.
* ``eco/ind_off/tb.patch`` was made again; only its hunks' line numbers moved.

With them the grade top's survivor of release 1.2, bit 2 of ``clear_row + 1``, fails the reset
run at edge 275. The verification plan gives the draws and the proofs of the other two.

DRC draws
---------

Release 1.2's two 9-mask IND_OFF layouts got draws 1 and 2 of the deck (``--only drc --seed N``,
each with its own output folder), each about 100 minutes on the busy machine, all with 0
violations. ``scripts/drc_windows.py`` counts the windows that the draws cover together with
the default draw of release 1.2's release run: 540 of 1,365 for the base with IND_OFF (DEF
54020f81) and 541 for the I/O ECO revision with IND_OFF (DEF fbb4d8f5). The derivative's draws
1 and 2 (about 90 minutes each) with the default draw of its ``--record`` run cover 541 of its
1,323 windows (40.9%), all with 0 violations.

Not run
-------

* The derivative's run with the release bars, in the checkout with the locked limits, ended
  ``SIGNOFF PASS btb_top_compact: 30 passed`` on the same layout.
* Release 1.3's clean-clone ``make signoff``, with the locked limits beside the clone, was not
  run. Its schedule of two runs at once is estimated at about 240 minutes.
* CI with the derivative's stream has not run from a clean clone yet.
