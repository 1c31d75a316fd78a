ECOs
====

Two ECOs are built on the signed-off layouts. The I/O ECO revision moves the update pins for
the core's next floorplan and ships beside the base. The IND_OFF ECO of release 1.1 adds a
control bit in metal only, from the spare cells, to both revisions.

I/O ECO revision
----------------

The core's next floorplan moves the prediction queue farther from the block and the branch
unit east. Until the fetch-unit owner approves it, both revisions ship: the base, and an ECO
revision built on the base's signed-off database. The ECO changes only the block's I/O.

==============================  ==========================  ==========================
Item                            Base                        ECO revision
==============================  ==========================  ==========================
``fetch_*`` input delay         340 ps                      424 ps
``pred_*`` output delay         340 ps                      407 ps
``upd_*`` pins                  south edge, west third      south edge, east third
``slot_*``, APB, scan, clocks   as placed                   unchanged
Update bus and slot budgets     380 ps                      380 ps
==============================  ==========================  ==========================

The RTL, the clock tree (its cells, their places and their sinks), the macros, and the
bank's outline and pins are frozen. At most 2% of the placed cells of each level may be added
or moved, counted against the base.

Budgets
~~~~~~~

The fetch request registers sit under their pins and the predictions leave from registers
under theirs, so the larger budgets need no new cells. On the base layout of commit 4534271
the flow's timing with the revision's budgets gave +82.8 ps on the worst fetch input and
+47.1 ps on the worst prediction output at SS, and the revision reads +72.2 ps and +47.7 ps. The revision's mode files (``constraints/btb_top_eco/``) set the two
budget variables of the functional timing file and then read the base's files, which stay as
they are.

Update pins
~~~~~~~~~~~

The update bus has 121 pins: 120 inputs and ``upd_ready``. In the base they sit in the gap west
of bank 0 and in the channel between banks 0 and 1, and their receive registers stand above
them in the strip, from about 290 to 320 um (a few from 100 to 210 um). The registers keep their
leaf clock buffers, so they cannot follow the pins east.

The channel between banks 2 and 3 is 8.2 um wide, too narrow for 121 pins with the room that
routing needs. The bank leaves M7 to the top, so the pins stand on M7 above bank 2 instead. They
take every third M7 track between the top's M7 strap pairs, at least 0.2 um clear of a strap,
from the west end of the east third, in the base's order from west to east. That puts them
between 604.560 and 639.696 um, as close to the registers as the east third allows.
``scripts/write_eco_pin_order.tcl`` writes ``pins/btb_top_eco.pins`` from the base's pin order
(``make eco-pin-order``), and the ECO stage reads that file.

Path from the pins
~~~~~~~~~~~~~~~~~~

Each pin's wire runs north on M7 over bank 2 (about 114 um) into the strip, then west along the
strip on M4 and M6 to the registers, 300 to 520 um in all. We take out the base's buffers
between each pin and its registers (580 cells) and build a planned chain in their place:

* the port buffer, a BUFx12f in SLVT, in the strip's south row right above the pin;
* one more BUFx12f for every 115 um of path, on a straight line from the pin to the middle of
  the gates that the pin serves, with the last one at half a span from them, for a sharp edge
  at the register;
* for ``upd_ready``, a repeater at its register and a port buffer above the pin.

The chains' nets get a non-default rule of twice the width on M4 to M7, which halves their
resistance for a little more capacitance. The repeater spacing follows from the wire: about
0.25 fF and 20 ohm per um on M4 at the default width, so a 115 um span costs about 33 ps of wire
and 40 ps of cell.

The plan costs 408 new cells (121 port buffers and 287 repeaters) and no moved cell. The base
top has 21,565 placed cells (taps, fill and macros apart), so 2% is 431.

How it is built
~~~~~~~~~~~~~~~

``make eco`` runs ``flow/eco.tcl`` on the base's routed top, with the base's extracted wires:

1. Fill is removed and an incremental global route opens.
2. The ``upd_*`` pins move to their places in ``pins/btb_top_eco.pins``.
3. The base's buffer trees behind those pins go, and the chains above are built and
   legalized, every base cell held in place.
4. The wires of the touched nets are destroyed, global routing closes, and the detailed
   router routes them.
5. One round of repair on extracted wires aims at 80 ps of setup slack, since sign-off reads
   the long strip paths up to 40 ps slower than the flow. It sizes cells, swaps threshold
   voltages and may buffer, and leaves the clock tree alone. The changed cells are legalized
   and routed again.
6. Fill goes back, and the database, DEF, SPEF and summary are written. GDS, picture and netlist
   follow.

The bank is carried into the revision unchanged.

Checks
~~~~~~

* ``make check-eco-share`` counts cells added and moved against the base in each level
  (``scripts/eco_share.tcl``, taps, fill, decap and macros apart) and fails above 2%.
  ``make check-eco-share-bad`` moves one cell in 40 and must fail.
* ``make check-floorplan-eco`` holds the revision's pins to its pin-order file and its pin
  sides, with the macros and banks at their base places.
* ``make equiv-eco`` proves the revision's netlist equivalent to the base's routed netlist,
  register by register and with no input held. ``make equiv-eco-bad`` swaps one gate and must
  be refused.
* ``signoff/btb_top_eco.toml`` is the revision's sign-off configuration. It includes the same
  limits, takes the base's routed netlist as the synthesized netlist, so that equivalence is
  proved against the frozen design, and has a ``[frozen]`` table that keeps the logic, the
  clock tree and the outline of the base's routed layout.

Results
~~~~~~~

At commit 3ea9288 the revision added 408 cells and moved none in the top (1.89% of its 21,565
placed cells) and none in the bank, and its sign-off passed in full: setup +18.5 ps at SS, hold
+8.5 ps at FF, equivalence with the base's routed netlist and the frozen logic, clock tree and
outline (run record "I/O ECO revision").

IND_OFF in metal
----------------

The change request adds CTRL bit 1, IND_OFF. While it is 1, no prediction reports a branch
whose type and target come from the indirect table, far direct branches included: the lookup
reports a miss for that branch, as when the indirect table has no entry, and later branches in
the packet are not reported. The tables, updates, the scrubber and the counters work as usual.
A core reset clears the bit and an APB reset alone keeps it. The interface description
(Lookup, Registers) gives the exact edges.

The change is made after the base layers are fixed, so it is built from the spare cells with
only connections, ties and wires changed, on the base and on the I/O ECO revision alike. As the
requirements ask of an ECO, the frozen RTL and bench stay as they are: ``eco/ind_off/rtl.patch``
holds the RTL change alone and ``eco/ind_off/tb.patch`` the model and bench change, and make
applies both to a copy (``make ind-off-source``), simulates it (``make sim-ind-off``) and
synthesizes it (``make synth-btb_top_ind_off``).

Where the gate goes
~~~~~~~~~~~~~~~~~~~

Both predictions of a lookup must see one IND_OFF value, so the bit is sampled at one register
that both take. The indirect result is registered once in the indirect table
(``u_indirect.result_hit``, edge ``t+2``), and the hub copies it into the early register at
``t+3`` and into the final register at ``t+4``. A gate on ``result_hit``'s input therefore
serves both predictions and cannot let them disagree. ``result_hit`` sits in the west region
above the indirect SRAMs, near the spare flop that holds IND_OFF, so one gate and short nets do
it. In the layout the gate joins the reset term of the OA21 that feeds ``result_hit``, which is
off the hit's path, so the register's next state is ``|win & released & ~ind_off`` as in the
RTL patch. In the base's flow timing at SS that input has +188 ps of setup slack (the worst
path of the I/O ECO revision ends at an update-queue receive register, far from here).

The other place would be the hub's select, where the indirect result meets the banks'. It is
about 320 um east of ``result_hit`` and the IND_OFF flop, it would need repeaters at the I/O
ECO's 115 um spacing, and a gate there would be sampled twice (at ``t+3`` for the early
prediction and ``t+4`` for the final one), so it was not chosen. The RTL patch gates
``result_hit`` in the same place, so the metal-only netlist matches it register by register.

Spares used
~~~~~~~~~~~

``eco/ind_off/metal.tcl`` maps each gate of the RTL patch onto a named spare and gives the
reasoning and the existing nets it taps. It uses fourteen spares in five clusters: apb1 and
ind in the west region, s0 and s1 on either side of the answer register, and s3 beside the
register write decode and the read mux, which stand in the strip next to ``pred_off``. No base
cell changes.

===================  =====================  ======================================================
RTL                  Spares                 Function
===================  =====================  ======================================================
``u_apb.ind_off``    apb1 flop0             the register, already on the ungated clock and in a
                                            chain
CTRL write           s3 nor1, buf4          ``write_done & held_strobe & held_index == 1``, from
                                            the write strobe of every register and the index
                                            decode, driven 200 um west to apb1
next state           apb1 inv0, inv1,       ``write ? wdata[1] : ind_off & released``, one AOI22,
                     nand0, nor1, aoi22     with nor1 as the inverter of ``wdata[1]``
CTRL read bit 1      s3 buf2, s1 nor0,      the answer register's access term gains
                     s0 nand0, nand1, inv0  ``mask & held_index == 1 & ind_off``
``result_hit`` gate  ind nor0               ``released & ~ind_off`` on the reset input of the OA21
                                            that feeds ``result_hit``
===================  =====================  ======================================================

Two places needed care. The answer register's read bit also feeds its hold term, so the new
term joins only the access term, on the OAI21's A2 input, which has 37 ps more setup slack than
its critical input. And the write strobe and the index decode come from small gates about 200 um
east of the flop and 100 um east of s1, too weak for the new wire, so the write leaves s3
through a spare BUFx4 and the decode through a spare BUFx2. The flop is an SDFH with only QN, so
the register is read inverted, as every flop of the design is.

.. image:: pictures/btb_top_ind_off_west.png
   :width: 750

The picture shows the base's west region with IND_OFF as routed, and the strip over bank 0 as
far as the s3 cluster, with only the 26 touched nets drawn: red where a spare in use drives the
net and cyan for the other nets whose pins changed. The close-ups below it show the clusters
apb1, ind, s0, s1 and s3 with the fourteen spares in use filled (rulers in um), and ``make
picture-ind-off-west`` draws it from the routed DEF and the metal stage's list of touched nets.

How it is built
~~~~~~~~~~~~~~~

``make eco-ind-off`` runs the stage of ``flow/eco_metal.mk`` on each revision's routed top:

1. An edit session loads the routed database, sources ``eco/ind_off/metal.tcl`` and refuses
   the result if any cell was added, removed, moved or resized, fill and taps included. Spares
   and their tie nets are ``dont_touch``, so the mark is lifted for each change of connection
   and set again. The touched nets keep their signed-off wires.
2. A scratch session reads that DEF, makes every other net special with its wiring as special
   wiring, and routes the touched nets alone. The router moves neighbouring wires and clock
   trunks when it may, so nothing else is left for it to move. It keeps the wire that a touched
   net already has, adds only the branch to a new pin and takes off the wire to a lost one. Its
   top layer is the highest that a kept wire uses (M7, for read bit 1), and V5 is blocked around
   the touched cells, with a small hole at each existing V5 cut, so that new wire stays on M2
   to M5.
3. The touched nets' wiring is spliced into the patched DEF, and every other line stays byte
   for byte. The splice compares the result with the start and lists the layers that changed.
4. The DEF is read back for the database, the netlist, the GDS and the picture, with design
   rules and antennas checked around each touched net and timing on extracted wires.

``make check-eco-metal-bad`` gives the edit session a patch that moves one cell and resizes
another, which it must refuse.

Checks
~~~~~~

``signoff/btb_top_ind_off.toml`` and ``signoff/btb_top_eco_ind_off.toml`` sign off the two
results. Each has the same limits, the patched copy as its design, the patched RTL's
synthesized netlist as ``files.synth``, and a ``[frozen]`` table against the routed DEF before
the change that keeps the base layers, the pins, the outline and the clock tree, and the masks
V5 to V9 and M6 to M9. Only M1 to M5 and V1 to V4 change. Read bit 1 (``net17399``) loses one
pin and gains another and keeps its 62 um on M6 and M7. In release 1.1 each touched net was
routed whole, so such a trunk came back on M2 to M5 and the change redid 13 masks (M1 to M7,
V1 to V6). Keeping it, the change redoes 9 (run record "IND_OFF on fewer masks").

Results
~~~~~~~

Both results reached SIGNOFF PASS with 30 checks and ``--record`` at commit f925ebe (run record
"Release 1.1, spares and IND_OFF in metal"): 0 cells added, moved, removed or resized, 23 nets
rerouted, setup +16.8 ps at SS on the base (+18.5 ps without IND_OFF) and +30.5 ps on the I/O
ECO revision (+31.9 ps), hold +9.2 and +9.3 ps at FF.
