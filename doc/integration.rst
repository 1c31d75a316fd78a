Integration notes
=================

Lowland-BTB is delivered as one hardened block, ``btb_top``, with its four ``btb_bank``
partitions and 18 ``fakeram_256x128`` SRAMs inside. Each of the twelve cores of the chip has one
instance. This page lists what the core's integrator needs beyond the interface description
(Lowland-BTB interface).

Views
-----

``make route`` builds, for the base revision, the GDS of each level (``build/LEVEL/gds/``),
the routed DEF and the SPEF of its extraction (``build/LEVEL/route/``), and the bank's LEF
abstract and Liberty views at the slow, typical and fast corners (``build/btb_bank/abstract/``),
each corner written in a session of its own. ``make netlist-btb_top`` writes the top's
routed netlist (``build/btb_top/netlist/``). The SDC of each mode is in ``constraints/``. The
top's own LEF abstract and Liberty views, and the views of the ECO revision, are not built
yet. The bank's views are inside the top's GDS and need not be used by the core.

Clocks and resets
-----------------

``clk`` runs at 847 ps and ``apb_clk`` at 10 ns, asynchronous to each other. Both enter on the
west edge. ``rst_n`` and ``apb_rst_n`` are asynchronous at the pins, active low, and each may be
asserted alone. The core reset needs ``clk`` running for at least three edges to take effect
and five to release ``fetch_ready`` (see the interface description, Reset). In test mode both
synchronized resets are held inactive.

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
``pins/`` (``btb_top_base.pins`` for the base), which the floorplan places the pins from, and
in the LEF of that revision.

Test
----

Scan is full, with 36 chains: chains 0 to 2 of the top on ``clk``, chain 3 on ``apb_clk``, and
chain ``4 + 8q + i`` through chain ``i`` of bank ``q``. Shift runs at 100 MHz with ``scan_en`` and
``test_mode`` at 1. ``scan_out`` carries no information in functional mode.

Power
-----

Supplies enter on M9 straps at the top. The IR-drop limit of 2% per rail is shared as 1.0%
inside each bank and 1.0% at the top, with 3.5 mW per SRAM at full read rate.
