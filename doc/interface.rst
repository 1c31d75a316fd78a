Lowland-BTB interface
=====================

Lowland-BTB predicts, for every 64-byte fetch packet, the first taken branch at or after the
fetch offset and its target. This page defines everything that can be seen at the block's
ports and registers, cycle by cycle, so that a testbench can predict every output exactly.
The structure behind it is described in the design specification (Lowland-BTB design
specification).

Conventions
-----------

All addresses are word addresses (a word is 4 bytes). For a fetch address ``A[45:0]``:

========================  ==============================================================
Name                      Definition
========================  ==============================================================
packet ``P``              ``A[45:4]``, 42 bits; a packet holds words 0 to 15
offset ``O``              ``A[3:0]``, the word in the packet where fetch starts
quarter ``Q``             ``A[3:2]``; bank ``Q`` holds words ``4Q`` to ``4Q+3``
position ``p``            ``A[1:0]``, the word inside its quarter
========================  ==============================================================

Edges are rising edges of ``clk``. A handshake completes at the edge that samples both of
its signals high. "Edge ``e``" numbers edges, and "the cycle after edge ``e``" is the clock
period that edge ``e`` starts. A registered output that changes at edge ``e`` is sampled by the
outside at edge ``e+1``.

Ports
-----

=========================  =====  =========  =============================================
Port                       Dir    Clock      Description
=========================  =====  =========  =============================================
clk                        in     -          core clock, 847 ps
rst_n                      in     async      core reset, active low
apb_clk                    in     -          APB clock, 10 ns, asynchronous to clk
apb_rst_n                  in     async      APB reset, active low
scan_en                    in     -          scan shift enable; 0 in functional mode
test_mode                  in     -          test mode; 0 in functional mode
scan_in[35:0]              in     -          scan chain inputs
scan_out[35:0]             out    -          scan chain outputs; carry no information in
                                             functional mode
fetch_valid                in     clk        lookup request
fetch_ready                out    clk        block accepts a lookup
fetch_addr[45:0]           in     clk        fetch word address
fetch_slot[4:0]            in     clk        context slot of the fetch
fetch_hist[15:0]           in     clk        folded path history
pred_early_valid           out    clk        early prediction of one lookup
pred_early_hit             out    clk        a taken branch was found
pred_early_offset[3:0]     out    clk        its word in the packet
pred_early_type[1:0]       out    clk        its type
pred_early_target[45:0]    out    clk        its target word address
pred_final_valid           out    clk        final prediction of one lookup
pred_final_hit             out    clk        as for early
pred_final_offset[3:0]     out    clk
pred_final_type[1:0]       out    clk
pred_final_target[45:0]    out    clk
pred_final_gen[2:0]        out    clk        generation the lookup used
upd_valid                  in     clk        branch resolution
upd_ready                  out    clk        block accepts a resolution
upd_addr[45:0]             in     clk        branch word address
upd_slot[4:0]              in     clk        context slot
upd_gen[2:0]               in     clk        ``pred_final_gen`` of the lookup that predicted it
upd_hist[15:0]             in     clk        path history of that lookup
upd_target[45:0]           in     clk        resolved target
upd_type[1:0]              in     clk        resolved type
upd_taken                  in     clk        branch was taken
slot_req                   in     clk        slot recycle request from the MMU
slot_id[4:0]               in     clk        slot to recycle
slot_ack                   out    clk        recycle done
apb_psel                   in     apb_clk    APB4 slave, 32-bit data, 12-bit byte address
apb_penable                in     apb_clk
apb_pwrite                 in     apb_clk
apb_paddr[11:0]            in     apb_clk
apb_pwdata[31:0]           in     apb_clk
apb_pstrb[3:0]             in     apb_clk
apb_pprot[2:0]             in     apb_clk    ignored
apb_prdata[31:0]           out    apb_clk
apb_pready                 out    apb_clk
apb_pslverr                out    apb_clk
=========================  =====  =========  =============================================

Every output is driven from a register. Branch types are 0 (none), 1 (conditional),
2 (unconditional direct) and 3 (indirect). On a prediction with ``hit`` at 0, offset, type
and target are 0. In a cycle with ``pred_early_valid`` low every ``pred_early_`` output is 0,
and in a cycle with ``pred_final_valid`` low every ``pred_final_`` output is 0 (``pred_final_gen``
too). ``apb_prdata`` and ``apb_pslverr`` are 0 in every cycle in which ``apb_pready`` is low,
and ``apb_prdata`` is 0 on a write.

Lookup
------

A lookup is accepted at an edge that samples ``fetch_valid`` and ``fetch_ready`` high. There
are no bubbles: once ``fetch_ready`` is high it stays high until the next core reset, so a
lookup can be accepted at every edge. A lookup accepted at edge ``t`` produces:

* ``pred_early_valid`` high in the cycle after edge ``t+4`` (5 cycles from pin to pin);
* ``pred_final_valid`` high in the cycle after edge ``t+5`` (6 cycles).

Both are single-cycle pulses, one per lookup, in the order of acceptance. Lookups in
flight when the core reset is asserted are lost.

The generation ``g`` of a lookup is ``gen[fetch_slot]`` after all bumps at edges up to and
including ``t`` (see Epochs). ``pred_final_gen`` returns it.

A branch is *visible* to a lookup at word ``w`` (``w`` from ``O`` to 15) if an entry holds it
for the lookup's packet, slot and generation ``g`` in one of the tables below. The final
prediction is the visible branch with the smallest ``w``. The early prediction is the
same, but sees only L0. When the chosen branch is of the indirect kind (stored type 3, see
Entries), its type and target come from the indirect table; if that has no entry for the
packet, slot, generation and ``w``, the prediction is a miss (``hit`` 0), and later branches in
the packet are not reported.

When ``CTRL.PRED_OFF`` is 1, both predictions report ``hit`` 0. The tables work as usual.
A CTRL write takes effect at the ``clk`` edge at which the responder performs it, called ``W``
here, which falls between the setup phase of the APB write and ``apb_pready``. The two
predictions read PRED_OFF at different edges. The early prediction of a lookup accepted at
edge ``t`` uses the value that PRED_OFF holds after edge ``t+3`` (it is registered at edge
``t+4``), and the final prediction the value after edge ``t+4`` (registered at ``t+5``). So
lookups accepted at edge ``W-3`` or later see the new value in both predictions, those
accepted at ``W-5`` or earlier see the old value in both, and the lookup accepted at ``W-4``
sees the old value in its early prediction and the new one in its final prediction. For
example, when PRED_OFF is set at ``W``, that lookup can report an early hit and a final miss.

``CTRL.IND_OFF`` exists in the IND_OFF ECO of release 1.1. The base RTL of release 1.0 has no
such bit and reads CTRL bit 1 as 0. While a lookup sees IND_OFF at 1, it behaves as if the
indirect table had no entry for it. When its chosen branch is of the indirect kind (stored
type 3), the prediction is a miss and later branches in the packet are not reported, in the
early and in the final prediction alike. This includes far direct branches, which are stored
with type 3 and take their type and target from the indirect table. Other branches are
predicted as usual, and the tables, updates (indirect table writes included), scrubbing and
the counters keep working. PRED_OFF still forces every hit to 0.

A lookup reads IND_OFF once, when the indirect table registers its hit at edge ``t+2``, so it
uses the value that IND_OFF holds after edge ``t+1``. Both predictions are built from that one
sample and never disagree about IND_OFF. Lookups accepted at edge ``W-1`` or later see the new
value, and lookups accepted at ``W-2`` or earlier the old one.

Entries and hashes
~~~~~~~~~~~~~~~~~~

There are three tables: in each bank an L0 of ``L0_ENTRIES`` entries and a main table of
256 sets by 8 ways, and at the top an indirect table of 256 sets by 4 ways. ``L0_ENTRIES`` is
a parameter of the bank (see the design specification for its value).

Hashes, for a packet ``P`` and history ``H = fetch_hist`` (or ``upd_hist``):

==========================  =========================================================
Name                        Definition
==========================  =========================================================
main set ``S(P)``           ``P[7:0]``
main tag ``T(P)``           ``P[19:8] ^ P[31:20] ^ {2'b00, P[41:32]}``
indirect set ``J(P,H)``     ``P[7:0] ^ H[7:0] ^ H[15:8]``
indirect tag ``G(P,H)``     ``P[15:8] ^ P[23:16] ^ H[15:8]``
==========================  =========================================================

Main-table entry, 64 bits: ``[63:52]`` stored tag, ``[51:47]`` slot, ``[46:44]`` generation,
``[43:42]`` type, ``[41:0]`` target offset. The stored tag of a branch at position ``p`` is
``T(P) ^ {10'b0, p}``. Way ``v`` of set ``s`` hits at position ``p`` for a lookup when its type is
not 0, its slot and generation equal the lookup's, and ``stored ^ T(P)`` equals ``{10'b0, p}``.
The target of a hit with type 1 or 2 is ``{P[41:38], offset}``.

L0 entry: valid, slot, generation, packet, position, type and a 46-bit target (0 for type
3). It hits at position ``p`` when valid and its slot, generation, packet and position equal
the lookup's.

Indirect entry, 64 bits: ``[63:62]`` type (0 empty), ``[61:54]`` stored tag, ``[53:49]`` slot,
``[48:46]`` generation, ``[45:0]`` target. For a branch at word ``w`` the stored tag is
``G(P,H) ^ {4'b0, w}``. A way hits at word ``w`` when its type is not 0, its slot and
generation equal the lookup's, and ``stored ^ G(P,H)`` equals ``{4'b0, w}``. The indirect
table's result for a lookup is the hitting way with the smallest ``w`` at or after ``O`` (the
lowest way on a tie); it serves the chosen branch only if its ``w`` equals the branch's word.

Within a quarter a branch can be visible in L0 and in the main table at once. Both then
hold the same data, unless L0 took the entry from a main-table entry written for an aliasing
packet (same set and same ``T``). A lookup fills L0 under its own packet, and a later update
of the aliasing packet rewrites the main-table entry but not that L0 entry, which keeps the
old data. Where the L0 and the main table hit at the same position, L0 supplies the data.

Updates
-------

A resolution is accepted at an edge that samples ``upd_valid`` and ``upd_ready`` high. It is
then *waiting*. A resolution need not be held until it is accepted. ``upd_valid`` and the
update bus may change before the handshake, because the block takes only a resolution sampled
with both signals high. ``upd_ready`` is high in a cycle exactly when fewer than 8 resolutions
are waiting just after the edge that starts it. A waiting resolution leaves the queue at the
end of the slot in which it issues or is dropped (see Maintenance). Resolutions issue in the
order accepted.

With ``P``, ``p``, ``Q`` taken from ``upd_addr``:

* *removal*: ``upd_taken`` is 0 or ``upd_type`` is 0.
* *far*: ``upd_type`` is 3, or ``upd_target[45:42]`` differs from ``upd_addr[45:42]``.

An update that is not dropped does three things at once, in bank ``Q`` and in the indirect
table.

Main table, set ``S(P)`` of bank ``Q``. The branch's way is the lowest way whose type is not 0,
whose stored tag is ``T(P) ^ p`` and whose slot is ``upd_slot``, whatever its generation.

* removal: the branch's way, if any, is set to all zeros;
* otherwise the new entry (stored tag, ``upd_slot``, ``upd_gen``, type 3 if far else
  ``upd_type``, offset 0 if far else ``upd_target[41:0]``) is written to the branch's way; if
  there is none, to the lowest way that is empty or stale; if there is none, to way
  ``rr[Q]``, which then advances by one (modulo 8). ``rr`` is 0 after reset.

Indirect table, set ``J(P, upd_hist)``. The branch's way is the lowest way whose type is not
0, whose stored tag is ``G ^ {4'b0, upd_addr[3:0]}`` and whose slot is ``upd_slot``.

* far and not a removal: the entry (``upd_type``, stored tag, ``upd_slot``, ``upd_gen``,
  ``upd_target``) is written to the branch's way, else the lowest empty or stale way, else
  way ``irr``, which then advances by one (modulo 4). ``irr`` is 2 bits, 0 after reset, and
  moves only when the new entry goes to way ``irr``;
* otherwise the branch's way, if any, is set to all zeros.

L0 of bank ``Q``. Every valid entry with the update's packet, position and slot (any
generation) at the update's read is rewritten at its write, unless it is no longer valid:
with a removal it becomes invalid; otherwise it takes ``upd_gen``, type 3 if far else
``upd_type``, and target 0 if far else ``upd_target``. An update never allocates an L0 entry.

An entry is *stale* when its generation is not the current generation of its slot, counting
bumps at edges up to and including the slot of the update's read.

An update is *dropped* when, in the slot where it would issue, ``upd_gen`` is not
``gen[upd_slot]`` (counting bumps up to and including that slot's edge), or when its slot
has been bumped at any edge from the edge that accepted it up to and including that slot's
edge. A dropped update changes no table. So a resolution of a recycled context never enters
the tables, whether it was accepted before or after the recycle, provided the branch unit
did not hold it across eight recycles before the handshake.

L0 fills
~~~~~~~~

A lookup whose quarter ``Q`` has a main-table hit at position ``pm`` (the first main hit in that
quarter at or after the offset) and no L0 hit at ``pm`` fills L0 of bank ``Q`` with that branch,
at edge ``t+4`` for a lookup accepted at edge ``t``. The fill goes to the lowest invalid L0
entry, else to entry ``lrr``, which then advances by one (modulo ``L0_ENTRIES``, 0 after
reset). It takes effect for lookups accepted at edge ``t+3`` and later (a lookup accepted at
edge ``t'`` searches L0 as it stands after edge ``t'+1``). When a fill falls on the edge of a
clear by slot (see Epochs), its entry is chosen from L0 as it stood before that edge, and the
fill stays valid.

The fill is dropped when any of these holds:

1. bank ``Q`` has an update between its read and its write: the update read in slot ``r``
   and its write in slot ``w`` (see Maintenance), and ``r+2 <= t+4 <= w+2``; if the write
   has not been issued yet, only ``r+2 <= t+4`` counts;
2. bank ``Q`` had an update write in slot ``t+1``;
3. the lookup's slot was bumped at edge ``t+1`` or ``t+2``;
4. a fill at edge ``t+2`` or ``t+3`` into bank ``Q`` (one that was not dropped) holds the same
   packet, position, slot and generation.

Rules 1 and 2 keep an L0 entry from holding data older than the last update of its own
packet, and rule 4 keeps L0 from holding one branch twice.

Maintenance
-----------

The tables are single-ported SRAMs, so updates and scrubbing use *free slots*. Every edge
``e`` at or after ``F0`` (the first edge at which ``fetch_ready`` is high) starts slot ``e``. The
slot is taken by the lookup accepted at edge ``e``, if there is one, and is free otherwise.

Initial clear. Slots ``F0`` to ``F0+255`` clear row ``e-F0`` of every table, whether or not they
carry a lookup. Lookups accepted at these edges miss in the main and indirect tables.
Updates and scrubbing wait until slot ``F0+256``.

From slot ``F0+256`` on, each free slot is given to maintenance by these rules. Maintenance
works in *jobs*: an update (read, then write) or a scrub row (read, then write). One job
ends before the next begins.

1. If a job has read in slot ``r`` and the slot is at least ``r+3``, the slot carries the
   job's write, and the job ends.
2. If a job has read and the slot is earlier than ``r+3``, the slot is unused.
3. With no job, the next job is chosen from a waiting update and a running sweep. With both,
   the kind not chosen last time is taken (after reset "last time" counts as a scrub, so an
   update goes first). A waiting resolution is eligible from the slot after its accepting
   edge.
4. A chosen update that meets the drop rule (see Updates) is dropped in this slot; the
   slot does nothing else and counts as an update for rule 3.

Slots that carry lookups carry no maintenance; a job that has read waits for its write.

Epochs and scrubbing
--------------------

Each of the 32 slots has a generation ``gen[s]`` (3 bits) and two counts: ``old[s]``, bumps
before the running sweep started, and ``new[s]``, bumps since. All are 0 after reset.

Recycle handshake. The MMU raises ``slot_req`` with ``slot_id`` and holds both until it
samples ``slot_ack`` high. It may present the next request in the cycle after. The block
raises ``slot_ack`` for one cycle at edge ``A`` (the *bump*) when a request was sampled at
edge ``A-1``, ``old[s] + new[s] < 7`` after edge ``A-1``, and neither ``A-1`` nor ``A-2`` was
a bump. So a recycle takes at least three cycles. At edge ``A``, ``gen[s]`` increments (modulo
8) and ``new[s]`` increments. Lookups accepted at edge ``A`` and later use the new generation.
L0 entries of slot ``s`` become invalid at edge ``A+2``, even one that an update rewrites at
that edge. Recycles are acknowledged from edge ``F0``.

Sweeps. A sweep starts at any edge where no sweep is running and some ``old`` or ``new`` is
not 0 (checked after the previous edge): ``old[s]`` takes ``old[s] + new[s]`` and ``new[s]``
takes 0 for every slot. A sweep scrubs rows 0 to 255 in order, each row in all four banks'
main tables and the indirect table. A scrub row clears every entry that is stale (by the
rule in Updates, for the slot of the scrub's read). The sweep completes at the edge that ends
the slot carrying the write of row 255; then every ``old[s]`` takes 0. A bump at the edge of a
start or a completion counts after it, into ``new``.

So at most seven bumps of a slot stand uncovered by a completed sweep, and a generation
never returns while an entry of it may remain. A recycle that would exceed seven waits,
with ``slot_ack`` low, until the sweep completes.

Reset
-----

Both resets are asynchronous at the pins and synchronized inside.

Core reset (``rst_n`` low). All lookups in flight are lost, the update queue is emptied, every L0
entry becomes invalid, and generations, counts, replacement pointers and counters return to 0. ``fetch_ready``, ``upd_ready``, ``slot_ack``,
``pred_early_valid`` and ``pred_final_valid`` are 0 from edge ``j+2``, where ``j`` is the first
edge that samples ``rst_n`` low, until release. If ``k`` is the first edge that samples ``rst_n`` high, ``fetch_ready`` and
``upd_ready`` rise at edge ``k+4``, so ``F0 = k+5`` and the first lookup or resolution can be
accepted there. The APB keeps working; accesses get an error while the core is in reset.

APB reset (``apb_rst_n`` low). ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from
edge ``j+2`` of ``apb_clk``, where ``j`` is the first ``apb_clk`` edge that samples
``apb_rst_n`` low, until release. An access in progress when ``apb_rst_n`` falls may complete
at ``j`` or ``j+1`` with any data, which the master, being in reset, ignores. The core keeps
running and predicting. An access interrupted by the APB reset may or may not take effect.
Registers in the core domain keep their values.

``apb_rst_n`` is synchronized into ``apb_clk`` for the APB side and into ``clk`` for the
responder, so it must be held low across at least two rising edges of ``apb_clk`` and three
of ``clk``. A shorter pulse can reset the responder alone, and a read in flight then
completes with data 0 and no error. At power-up too, ``apb_rst_n`` must not be released, and
the APB must not be accessed, before ``clk`` has run for three edges.

In test mode both synchronized resets are held inactive.

Registers
---------

APB4 slave with 32-bit data. ``apb_paddr[1:0]`` is ignored, ``apb_pprot`` is ignored. Each
access is carried into the ``clk`` domain and answered there, so it takes several cycles of
both clocks; ``apb_pready`` is low until the answer arrives. ``apb_pslverr`` is 1 exactly for
an access to an unmapped offset, a write to a read-only register and any access while the core
is in reset. Such an access has no effect, and a read with an error returns 0. A write to CTRL
or SLOT_SEL with ``apb_pstrb[0]`` at 0 completes without error and changes nothing.

======  ===========  ======  =========================================================
Offset  Name         Access  Fields
======  ===========  ======  =========================================================
0x000   ID           RO      ``0x4254_4231``
0x004   CTRL         RW      bit 0 PRED_OFF, bit 1 IND_OFF (release 1.1 ECO only,
                             reads 0 in the base RTL); other bits read 0. Bits 1 and
                             0 are written together, only where ``apb_pstrb[0]`` is 1
0x008   STATUS       RO      bit 0 CLEAR_DONE (slot ``F0+256`` reached), bit 1 SWEEP_RUN, bits [11:8] resolutions
                             waiting, bits [23:16] the row the running sweep scrubs
                             next (a row counts as done at the edge that ends the
                             slot carrying its write; 0 when no sweep runs)
0x00C   LOOKUPS      RW0     lookups accepted
0x010   FINAL_HITS   RW0     final predictions with ``hit`` 1
0x014   UPDATES      RW0     updates issued (not dropped)
0x018   DROPPED      RW0     updates dropped
0x01C   RECYCLES     RW0     recycles acknowledged
0x020   SLOT_SEL     RW      bits [4:0] slot for SLOT_INFO; written where
                             ``apb_pstrb[0]`` is 1
0x024   SLOT_INFO    RO      bits [2:0] ``gen``, [6:4] ``old``, [10:8] ``new`` of the
                             selected slot
======  ===========  ======  =========================================================

RW0 counters are 32 bits and wrap. Any write to one sets it to 0, whatever the data and
strobes. Status and counters are sampled when the access reaches the ``clk`` domain. All
registers are 0 after a core reset (ID aside).

Where requests meet
-------------------

================================================  ========================================
Case                                              Outcome
================================================  ========================================
Lookup and update on one set                      The lookup sees the tables as they
                                                  stand at its slot; an update write in a
                                                  later slot is seen by lookups accepted
                                                  at edges after that slot.
Lookup and update on one branch in flight         The fill rules drop the fill, so L0
                                                  never keeps data of the update's packet
                                                  older than the update.
Two lookups of one packet in a row                Both may miss L0; only the first fill
                                                  is kept (fill rule 4).
Fill against update (read before, write after)    Fill dropped (fill rule 1).
Recycle against lookup                            Lookups accepted at the bump edge or
                                                  later use the new generation; earlier
                                                  ones may still hit old entries.
Recycle against queued update                     The update is dropped at issue, however
                                                  many recycles come while it waits.
Recycle against an update between read and        The update is written with its old
write                                             generation; that entry is stale at once
                                                  and a later sweep clears it.
Scrub against update                              Never interleaved; jobs alternate when
                                                  both wait.
Eighth recycle before a sweep completes           Waits with ``slot_ack`` low.
Update and lookups on every cycle                 Maintenance starves; the queue fills and
                                                  ``upd_ready`` falls. This is allowed.
CTRL write against lookups in flight              With the write at edge ``W``, IND_OFF
                                                  is new for lookups accepted at ``W-1``
                                                  or later in both predictions. PRED_OFF
                                                  is new for lookups accepted at ``W-3``
                                                  or later, and for ``W-4`` in the final
                                                  prediction only. ``W`` lies between the
                                                  setup phase and ``apb_pready``, so a
                                                  lookup that samples inside that window
                                                  may see either value.
APB access during core reset                      Error, no effect.
APB access across a core reset                    Performed if it reached the core before
                                                  the reset took effect, otherwise an
                                                  error; never performed and reported as
                                                  failed.
Core reset during updates or recycles             Waiting resolutions are lost, and a
                                                  request on ``slot_req`` is acknowledged
                                                  after release.
================================================  ========================================

Integration
-----------

The fetch unit must take one prediction of each kind per lookup in the cycles given above;
there is no back-pressure on predictions. The branch unit must return ``pred_final_gen`` as
``upd_gen`` and must not hold a resolution across eight recycles of its slot before the block
accepts it, because a generation that has come back round cannot be told from the one it was
predicted with.
