Layout pictures
===============

These pictures are generated: flow/picture.tcl draws a level's DEF with OpenROAD, as
``make route`` does for build/LEVEL/route/LEVEL.png. The committed copies are drawn 800
pixels wide from the release 1.1 layouts named in the README, with

::

    DESIGN_NAME=btb_top DEF_FILE=build/btb_top_ind_off/eco/btb_top.def IMAGE_WIDTH=800 \
    IMAGE_FILE=doc/pictures/btb_top_route.png ADDITIONAL_LEFS=build/btb_bank/abstract/btb_bank.lef \
    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

``btb_top_eco.png`` alike from build/btb_top_eco_ind_off/eco/btb_top.def, the I/O ECO revision
with IND_OFF, whose update pins and their chains show over bank 2, and ``btb_bank_route.png``
from build/btb_bank/route/btb_bank.def without the bank's LEF. The IND_OFF change is a few
short wires in the west region, which do not show at this size.

``btb_top_1g25_route.png`` and ``btb_bank_1g25_route.png`` show the 1.25 GHz grade's routed
levels of release 1.2, drawn alike from build/btb_top_1g25/route/btb_top_1g25.def (with
build/btb_bank_1g25/abstract/btb_bank.lef) and build/btb_bank_1g25/route/btb_bank_1g25.def,
with ``GRADE=1g25`` set. ``btb_top_ind_off_west.png`` is drawn by ``make picture-ind-off-west``
(ECO document, IND_OFF in metal).
