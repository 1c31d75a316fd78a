Layout pictures
===============

These pictures are generated: flow/picture.tcl draws a level's DEF with OpenROAD, as
``make route`` does for build/LEVEL/route/LEVEL.png. The committed copies of the tops are drawn
from the layouts of commit 33bb04a, which carry the update queue's recycle fix (base with IND_OFF
DEF 827c1cf3, I/O ECO revision with IND_OFF ec5a9e77, the grade's top e9b4e0fd), the compact
derivative's from that of commit 17641d4 (DEF ad90e52d), and the banks' from their unchanged
layouts. The base is drawn 800 pixels wide with

::

    DESIGN_NAME=btb_top DEF_FILE=build/btb_top_ind_off/eco/btb_top.def IMAGE_WIDTH=800 \
    IMAGE_FILE=doc/pictures/btb_top_route.png ADDITIONAL_LEFS=build/btb_bank/abstract/btb_bank.lef \
    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

``btb_top_eco.png`` alike from build/btb_top_eco_ind_off/eco/btb_top.def, the I/O ECO revision
with IND_OFF, whose update pins and their chains show over bank 2, and ``btb_bank_route.png``
from build/btb_bank/route/btb_bank.def without the bank's LEF. The IND_OFF change is a few
short wires in the west region, which do not show at this size.

``btb_top_1g25_route.png`` and ``btb_bank_1g25_route.png`` show the 1.25 GHz grade's routed
levels, drawn alike from build/btb_top_1g25/route/btb_top_1g25.def (with
build/btb_bank_1g25/abstract/btb_bank.lef) and build/btb_bank_1g25/route/btb_bank_1g25.def,
with ``GRADE=1g25`` set. ``btb_top_ind_off_west.png`` is drawn by ``make picture-ind-off-west``
(ECO document, IND_OFF in metal).

``btb_top_compact_route.png`` shows the compact derivative's routed top (route DEF ad90e52d),
with its relays in the channel between the bank rows, and ``btb_top_compact_trial_route.png``
its first trial of commit b274234 (route DEF 259b43f7), which has none. Both are drawn 1200
pixels wide by flow/picture.tcl, as above.

Congestion maps
---------------

``btb_top_compact_congestion.png`` and ``btb_top_compact_trial_congestion.png`` are congestion
maps of the same two layouts at global route (global route DEFs 3e1433d3 and a481ab9d). Each
shows the horizontal layers (M2, M4, M6) above and the vertical layers (M3, M5, M7) below, in
bins of 4 by 4 gcells (2.28 um). A bin is coloured by its demand over its capacity, from white
at 0% through yellow and red to dark red at 100%. Magenta is over capacity and grey is a bin
without a free track.

The demand on a gcell edge is the number of nets whose global routing guides cross it on that
layer. Its capacity is the router's tracks across the edge less those that the router counts as
taken by obstructions and power straps, which is the router's free tracks plus the demand. The
bank's abstract obstructs M1 to M6, so over a bank only M7 counts and the horizontal map is grey
there. flow/congestion.tcl writes the guides and the router's gcell grid from the global route's
database, and flow/congestion_map.py draws the map and writes its figures by layer and by region
(strip, west region, each bank, the channels and their mouths) into congestion_map.txt.
``make congestion-LEVEL`` does both for any level, into build/LEVEL/groute/.

``make pictures-compact`` draws both pictures of the compact derivative from the layout in
build/ as it stands, without building it. The trial's were drawn alike from a checkout of
commit b274234 in which ``make route-compact`` had run, with
``COMPACT_PICTURE_BUILD=CHECKOUT/build COMPACT_PICTURE_NAME=btb_top_compact_trial``.
