Integration notes
=================

Lowland-BTB is delivered as one hardened block, ``btb_top``, with its four ``btb_bank``
partitions and 18 ``fakeram_256x128`` SRAMs inside. Each of the twelve cores of the chip has one
instance. This page lists what the core's integrator needs beyond the interface description
(Lowland-BTB interface).

Views
-----

``make handoff`` writes the views of the block into ``build/handoff/REVISION/``, one folder
for each shipping 1.18 GHz result, ``ind_off`` (the base with IND_OFF) and
``eco_ind_off`` (the I/O ECO revision with IND_OFF); see Revisions below. From release 1.2 on
these are the layouts whose IND_OFF change redoes 9 masks (ECOs, IND_OFF in metal). It runs ``make
route``, ``make eco`` and ``make eco-ind-off`` first and takes about 70 s a revision once they
are built. The bank's views come along, as the top was built with them, though the core needs
only the top's.

=========================  ===============================================================
File                       Contents
=========================  ===============================================================
``btb_top.gds``            the whole block, one top cell with the ``btb_bank`` cell inside
``btb_top.lef``            abstract for placement and routing
``btb_top_CORNER.lib``     timing model at ``slow`` (SS), ``typical`` (TT) or ``fast`` (FF)
``btb_top_CORNER.spef``    parasitics of the top's own nets at that corner
``btb_top.v``              routed netlist, with the banks as ``btb_bank`` instances
``btb_top_MODE.sdc``       plain constraints of the ``func`` or ``shift`` mode
``btb_bank*``              the same views of the bank
=========================  ===============================================================

Each Liberty view is written in a layout session of its own, from the routed top with the
banks' views and the parasitics of the same corner, so the fast view carries fast delays
only. The model is written from the functional constraints without the outside driving cell,
which would otherwise count into every arc. The clock is propagated through the block's own
tree, and the model gives its latency on ``clk`` and ``apb_clk`` (``max_clock_tree_path`` and
``min_clock_tree_path``).

The LEF obstructs every layer that the block uses over the whole die, except for a band along
each edge on the layers that have pins there (84 nm deep on M4 and M5, 70 nm on M6 and 69 nm
on M7). Within that band the pins and their own wires are open, and the straps, other nets'
wires, the banks and the SRAMs are obstructed shape by shape. The supply pins are the M9
straps, which lie under the M9 obstruction.

The mode files in ``constraints/`` count the port budgets from the mean clock arrival of the
routed tree, through a helper of the sign-off command. The plain SDC is written back from
them with the routed level and its parasitics loaded at SS and FF, so every budget stands as a
number against a fixed register clock pin (``-reference_pin``) and no file is sourced. Times
are in ps and loads in fF, as its ``set_units`` line states. Driving cells name no library, so
the file reads at any corner.

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same
values. The top's are the same bytes, and the bank's differ only in the numbering of inner
nodes. The netlist is the routed one with its fill cells, which have no timing model and read
as empty cells. Tap cells are left out.

Each revision is named in ``HANDOFF_REVISIONS`` in ``flow/handoff.mk`` with its routed
database, its GDS and its folder of mode files.

``make handoff`` ends with a check of each revision (``scripts/check_handoff.tcl``, run in
OpenSTA), and ``make check-handoff-bad`` shows the check failing on views with thirteen known
faults. Both shipping results passed in a CI run at commit 39f5e71, with these results at the
top:

=============  ==========================================================================
View           Result
=============  ==========================================================================
LEF            906.768 x 144.180 um, the die of the routed DEF, with all 476 pins. Every
               signal pin lies on an edge and clear of the obstructions.
Liberty        All three load in OpenSTA. Base with IND_OFF: the worst clock-to-output is
               1381, 995 and 828 ps at SS, TT and FF, the worst setup 359, 254 and 185 ps,
               and the worst hold 429 ps at SS and 306 ps at FF. I/O ECO revision with
               IND_OFF: clock-to-output 1382, 1062 and 966 ps, setup 359, 253 and 184 ps,
               hold 394 and 292 ps.
Plain SDC      Read back in a session of its own, each mode of each revision gives the same
               ``check_setup`` report and the same figures as its mode file.
GDS            One top cell. ``btb_bank`` is placed four times and equals the bank's own
               GDS cell by cell.
=============  ==========================================================================

Release 1.0's views were of the base and the I/O ECO revision without IND_OFF; ``make
handoff`` at its commit writes them.

The 1.25 GHz grade of release 1.2 has views of its own in ``build/handoff/1g25/`` (``make
handoff-1g25``, which ``make handoff`` also runs), with the same files and the same check. The
grade is the base pin revision with IND_OFF built in, laid out again at 800 ps: its LEF has the
same outline and pins as the base's, its Liberty views time ``clk`` at 800 ps, and its plain
SDC files carry the 800 ps clock and crossing bounds. Its banks are the grade's own, whose
views come along in the same folder. The I/O ECO revision is not built at the grade.

The compact derivative of release 1.3 has its views in ``build/handoff/compact/`` (``make
handoff-compact``, which ``make handoff`` also runs), with the same files and the same check.
It is the base with IND_OFF built in, for a core whose slot is compact: a die of 484.272 x
266.220 um with the banks in two rows of two, its pins in ``pins/btb_top_compact.pins``
(fetch request and prediction at 242 to 265 um of the north edge, update bus and slot port at
36 to 67 um of the south edge, APB, scan, clock and resets on the west edge), its mode files in
``constraints/btb_top_compact/`` and its sign-off configuration ``signoff/btb_top_compact.toml``.
Its clock, budgets and ports are the base's. Its banks are the 1.18 GHz bank, whose views come
along in the same folder. The check passed on route DEF 51ead911: LEF 484.272 x 266.22 um with
476 pins, all three Liberty views loading, both plain SDC files reading back with the same
figures.

The worst values are the largest table entries over all pins. The bank passed the same
checks (203.040 x 113.940 um, 256 pins). The top's ``check_setup`` report names the two reset
inputs, which have no input delay, and 39 unconstrained endpoints (36 unread APB inputs and
the first stages of the three reset synchronizers), as the mode files do. On the base layout
of commit ca6825c, before the top was rebuilt from its pin order, the plain func SDC was also
read once by OpenSTA alone, with the routed netlist, the FF libraries, the bank's fast view and
the FF SPEF. It loaded without an error and gave +8.45 ps of hold.

Revisions
---------

Two revisions of the block ship, and the ECO revision awaits the fetch-unit owner's approval
of the core's next floorplan. Both hold the same banks, and the ECO revision's netlist is
proved equivalent to the base's. In release 1.1 both carry the IND_OFF change (CTRL bit 1,
interface description, Registers), built in metal on each from its spares. What differs:

==============================  ==========================  ==========================
Item                            ``base``                    ``eco``
==============================  ==========================  ==========================
``fetch_*`` input budget        340 ps                      424 ps
``pred_*`` output budget        340 ps                      407 ps
``upd_*`` pins                  south edge, 60.8 to         south edge, 604.6 to
                                281.1 um                    639.7 um, on M7
Pin order                       ``pins/btb_top_base.pins``  ``pins/btb_top_eco.pins``
Mode files                      ``constraints/btb_top/``    ``constraints/btb_top_eco/``
Sign-off configuration          ``signoff/btb_top.toml``    ``signoff/btb_top_eco.toml``
With IND_OFF                    ``btb_top_ind_off.toml``    ``btb_top_eco_ind_off.toml``
==============================  ==========================  ==========================

The ECO revision is built by ``make eco`` on the base's routed top, and IND_OFF by ``make
eco-ind-off`` on each, as the ECO document describes. The update bus keeps its 380 ps budget in both.

Clocks and resets
-----------------

``clk`` runs at 847 ps (800 ps in the 1.25 GHz grade) and ``apb_clk`` at 10 ns, asynchronous to
each other. Both enter on the
west edge. ``rst_n`` and ``apb_rst_n`` are asynchronous at the pins, active low, and each may be
asserted alone. One ``clk`` edge that samples ``rst_n`` low is enough for a core reset, and each
bank then sees a reset of one edge. ``clk`` must then run for the edges that the interface
description gives (Reset), three from that edge for the reset to take effect and five from
the first edge that samples ``rst_n`` high for ``fetch_ready`` to rise. ``apb_rst_n`` is
synchronized into both clocks and has a minimum width in each, so at power-up it must not be
released, and the APB must not be accessed, before ``clk`` has run (interface description,
Reset). In test mode both synchronized resets are held inactive.

Port budgets
------------

=================================  ================================  ===================
Ports                              Base budget outside the block      ECO budget
=================================  ================================  ===================
``fetch_*`` inputs                 340 ps                             424 ps
``pred_*`` outputs                 340 ps                             407 ps
``upd_*``, ``slot_*``              380 ps                             380 ps
``apb_*``                          5 ns on ``apb_clk``                5 ns
=================================  ================================  ===================

Budgets count from the mean clock arrival at the block's port registers. Every port is
registered inside the block, and every output leaves from a register.

Pins
----

The fetch request and the predictions are on the north edge, the update bus and the slot
port on the south edge in the west third (the ECO moves the ``upd_*`` pins to the east third),
and APB, scan, clocks and resets on the west edge. The pin order of each revision is a file in
``pins/``: ``btb_top_base.pins``, which the floorplan places the pins from, and
``btb_top_eco.pins``, which the ECO stage moves the update pins to. Each line gives a pin's
edge, its offset along the edge in um, its layer and its name, and the LEF of each revision
has the same pins.

Test
----

Scan is full, with 36 chains: chains 0 to 2 of the top on ``clk``, chain 3 on ``apb_clk``, and
chain ``4 + 8q + i`` through chain ``i`` of bank ``q``. Shift runs at 100 MHz with ``scan_en`` and
``test_mode`` at 1. ``scan_out`` carries no information in functional mode.

Power
-----

Supplies enter on M9 straps at the top. The IR-drop limit of 2% per rail is shared as 1.0%
inside each bank and 1.0% at the top, with 3.5 mW per SRAM at full read rate.
