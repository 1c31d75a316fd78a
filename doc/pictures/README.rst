Layout pictures
===============

These pictures are generated: flow/picture.tcl draws a level's DEF with OpenROAD, as
``make route`` does for build/LEVEL/route/LEVEL.png. The committed copies are drawn 800
pixels wide from the routed layouts of the run they are named after in the README, with

::

    DESIGN_NAME=btb_top DEF_FILE=build/btb_top/route/btb_top.def IMAGE_WIDTH=800 \
    IMAGE_FILE=doc/pictures/btb_top_route.png ADDITIONAL_LEFS=build/btb_bank/abstract/btb_bank.lef \
    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

and ``btb_top_eco.png`` alike from build/btb_top_eco/eco/btb_top.def, the ECO revision, whose
update pins and their chains show over bank 2.
