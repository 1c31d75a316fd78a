Lowland-BTB design specification
================================

Lowland-BTB is the branch target buffer of one application processor core. For each
64-byte fetch packet it returns the first taken branch at or after the fetch offset, its
type and its 46-bit target, five cycles after the request from L0 and six cycles after it
from the main and indirect tables. Four identical banks, one per 16-byte quarter of the
packet, are hardened partitions (``btb_bank``, instances ``u_bank0`` to ``u_bank3``). The top
(``btb_top``) picks the first taken branch over the quarters, holds the indirect table, queues
branch resolutions and keeps a generation for each of the 32 context slots, so that a
recycled slot's old entries miss at once without a flush. A scrubber clears the old
entries in idle cycles.

What the ports and registers show is defined in the interface description (Lowland-BTB
interface). This page describes how the block does it.

Levels and units
----------------

=========  ==================  ===========================================================
Level      Module              Contents
=========  ==================  ===========================================================
btb_bank   btb_l0              ``L0_ENTRIES`` entries in flops, search, first hit in the
                               quarter, target select, fill, rewrite, clear by slot
btb_bank   btb_main_table      four ``btb_sram_256x128``, the 8-way compare
btb_bank   btb_bank_merge      first hit of the quarter from L0 and main, in the compare
                               cycle
btb_bank   btb_bank_maint      read-modify-write for updates and scrub, fill control and
                               its drop rules, shadow copy of the 32 generations
btb_bank   btb_bank            the partition
btb_top    btb_fetch_stage     fetch input registers and prediction output registers
btb_top    btb_epoch           generations, counts, recycle handshake, sweep state
btb_top    btb_update_queue    receiving register and 8-entry queue of resolutions
btb_top    btb_maint_sched     initial clear, slot use, job order, request bus to banks
btb_top    btb_indirect        two ``btb_sram_256x128``, 4-way compare, its own RMW
btb_top    btb_select          early and final first-hit select over the four quarters
btb_top    btb_apb             APB4 slave on ``apb_clk`` and its responder on ``clk``
btb_top    btb_top             the block, with the reset sequencer
both       btb_sram_256x128    wrapper of the kit's ``fakeram_256x128``
both       btb_clock_gate      wrapper of the kit's ICG cell
both       btb_sync            two-flop synchronizer
both       btb_reset_sync      reset synchronizer (two flops, test-mode hold)
=========  ==================  ===========================================================

There are 18 SRAMs, 16 in the banks and 2 at the top, all ``fakeram_256x128``. The kit's
Liberty view of it is typical only, so every figure that depends on SRAM timing is an
estimate, and timing derates the SRAM by 10%.

Pipeline
--------

Edges are numbered from the edge ``t`` that accepts a lookup (see the interface description,
Lookup). Slot ``t`` is the top's cycle after edge ``t``. Every bank input ends in a bank flop
and every bank output starts at one, so each long wire has a cycle of its own.

=====  =====================  ==========================================  ================
Cycle  Where                  Work                                        Registered at
=====  =====================  ==========================================  ================
0      pins                   request                                     fetch registers,
                                                                          edge ``t``
1      top (slot ``t``)       generation read, masks, hashes, free-slot   bank inputs,
                              choice, request bus to the banks and the    indirect SRAM
                              indirect SRAMs                              read, ``t+1``
2      bank, indirect         L0 search, first hit and select; main set   ``early_``
                              to the SRAM pins; indirect 4-way compare    (``t+2``); main
                                                                          SRAM read;
                                                                          indirect result
3      bank, top              SRAM read, 8-way compare and quarter merge  ``res_`` and fill
                              (bank); ``early_`` and indirect result to   (``t+3``); hub
                              the hub                                     early registers
4      top, bank              early select; ``res_`` to the hub; L0 fill  early prediction
                              write in the bank                           out, hub final
                                                                          registers
                                                                          (``t+4``)
5      top                    final select, indirect target               final prediction
                                                                          out (``t+5``)
=====  =====================  ==========================================  ================

The early prediction is at the pins in cycle 5 and the final one in cycle 6. The L0 match
and target select sit in one cycle inside the partition (cycle 2), and so do the main SRAM
read and its 8-way tag, slot and generation compare (cycle 3).

Maintenance operations use the same request path. A free slot at the top (no lookup in the
fetch registers) carries one operation to the banks; in the bank it reaches the SRAMs one
edge later than at the indirect table:

=========  =====================  =========================  =============================
Op         Bank SRAM, slot ``e``  Indirect SRAM              Other effects
=========  =====================  =========================  =============================
CLEAR      write 0 at ``e+2``      write 0 at ``e+1``         none
UREAD      read at ``e+2``         read at ``e+1``            L0 search in the cycle after
                                                              ``e+1``; merged row and victim
                                                              registered at ``e+3``
UWRITE     write at ``e+2``        write at ``e+1``           L0 rewrite at ``e+2``
SREAD      read at ``e+2``         read at ``e+1``            cleaned row registered at
                                                              ``e+3``
SWRITE     write at ``e+2``        write at ``e+1``           none
=========  =====================  =========================  =============================

Bank interface
--------------

The four banks share one request bus but for ``req_op`` and ``req_mask``, which the top drives
per bank (bank ``q`` gets bits ``4q+3`` to ``4q`` of ``16'hffff << O``). A
bank has no identity of its own.

====================  ====  =========================================================
Port                  Dir   Meaning (captured at ``t+1`` for slot ``t``)
====================  ====  =========================================================
clk, rst_n            in    clock; synchronous reset from the top, active low
scan_en               in    scan enable
scan_in[7:0]          in    chain inputs
scan_out[7:0]         out   chain outputs
req_lookup            in    a lookup in this slot
req_op[2:0]           in    0 none, 1 CLEAR, 2 UREAD, 3 UWRITE, 4 SREAD, 5 SWRITE
req_row[7:0]          in    SRAM row of the operation (for a lookup, ``P[7:0]``)
req_pkt[41:0]         in    packet of the lookup or update
req_slot[4:0]         in    slot of the lookup or update
req_gen[2:0]          in    generation of the lookup or update
req_mask[3:0]         in    positions at or after the fetch offset, for a lookup
req_tag[11:0]         in    ``T(P)`` of the lookup or update
req_pos[1:0]          in    position of the update's branch
req_type[1:0]         in    entry type the update writes; 0 for a removal
req_offset[41:0]      in    target offset the update writes (0 when far)
epoch_valid           in    a bump at edge ``A``, in slot ``A`` only and captured at
                            ``A+1`` (shadow and L0 clear by slot at ``A+2``)
epoch_slot[4:0]       in    its slot
epoch_gen[2:0]        in    the slot's new generation
early_hit             out   L0 result of the slot two edges earlier (from ``t+2``)
early_pos[1:0]        out
early_type[1:0]       out
early_target[45:0]    out
res_hit               out   quarter result (from ``t+3``)
res_pos[1:0]          out
res_type[1:0]         out
res_target[45:0]      out
====================  ====  =========================================================

The top drives ``req_op`` only to bank ``Q`` for UREAD and UWRITE, and to every bank for CLEAR,
SREAD and SWRITE. In the slots of the initial clear it drives ``req_lookup`` 0 and ``req_op``
CLEAR with the clear's row on ``req_row``, whether or not the slot carries a lookup.
``req_tag`` is computed once at the top so that the 34-bit fold is not repeated in four
partitions.

In the cycle after the edge at which a bank's reset first acts (``c+1`` when the bank first
samples its ``rst_n`` low at edge ``c``), only ``early_hit`` and ``res_hit`` are 0 and the other
outputs are free, and at all other times position, type and target are 0 whenever the hit
beside them is 0 (no lookup, or a lookup that misses) and the target is 0 on a hit of type 3.
In that cycle the data registers, which have no reset, hold the ``res_`` data of the lookup
captured at ``c-1`` and the ``early_`` data of the one captured at ``c``. The top takes a bank's
data only with its hit, so this does not show at the block's ports.

Bank
~~~~

L0. Each entry holds valid, slot, generation, packet, position, type and target (101 bits
at 46-bit targets). In cycle 2 each entry compares valid, slot, generation and packet with
the request and decodes its position against ``req_mask``, which gives a 4-bit hit vector
per position. The first position with a hit wins, and an AND-OR select over the entries
matching at that position gives type and target. The invariants (no two entries for one
branch, see the interface description, L0 fills) keep that select one-hot. For UREAD the
same compare, with the position in place of the mask and the generation ignored, gives the
match vector that UWRITE rewrites. Each entry's flops sit behind a clock gate that opens
for a fill, a rewrite or a clear of that entry.

Main table. SRAM ``j`` holds ways ``2j`` (bits 63 to 0) and ``2j+1`` (bits 127 to 64), and row
``s`` is set ``s``. In cycle 3 each way compares type, slot, generation and ``stored ^ req_tag``,
and decodes the position; the first masked position with a hit wins. The merge then picks
the first position of L0 and main hits (L0 wins a tie) and registers ``res_``. A result that
uses SRAM data is qualified by the registered flag of the read that made it, since the
kit's SRAM drives unknown data after a cycle without a read.

Maintenance. UREAD registers the eight ways read, the victim and the update's fields, and
UWRITE writes the SRAM that holds the victim (or the branch's way for a removal) with the
merged 128-bit row, plus the L0 rewrite. SREAD registers the cleaned rows of all four SRAMs
and SWRITE writes all four. The bank keeps a shadow of the 32 generations, updated from
``epoch_`` at ``A+2`` for a bump at ``A``, which judges staleness for victims, scrubbing and fills.
The L0 clear by slot happens at the same edge.

Fills. A lookup's fill is registered at ``t+3`` and written at ``t+4`` into the lowest invalid
entry, else entry ``lrr``. The drop rules of the interface description are computed in the
bank: an update window flag set by UREAD's cycle 2 and cleared by UWRITE's, a flag for
UWRITE in the slot after the lookup's, the shadow generation and the clear by slot, and a
comparison with the two fills before it.

Top
~~~

Fetch stage. Inputs are registered at the hub under their pins (edge ``t``) and predictions
leave from registers there, so the fetch unit's budgets see only a flop at each pin.

Epoch. ``gen``, ``old`` and ``new`` for 32 slots, the recycle handshake with its input
registers, and the sweep running flag and completion. A bump at edge ``A`` is also registered
onto ``epoch_``, which carries it in slot ``A`` to the banks (captured at ``A+1``), to the
update queue and to the indirect table's own copy of the generations (written at ``A+1``), so
that the banks and the indirect table judge staleness by the bumps up to the slot's edge.

Update queue. A receiving register at the hub takes the bus, and an 8-entry queue behind it
holds resolutions for issue. The count of waiting resolutions drives ``upd_ready``. Every
queue entry carries a recycled flag, set when the epoch broadcast (``epoch_valid`` and
``epoch_slot``, in slot ``A`` for a bump at edge ``A``) names the entry's slot. The receiving
register makes the same comparison in the one cycle it holds a resolution, so a bump at the
accepting edge counts too.

Scheduler. It counts the 256 clear slots after release, then gives free slots to jobs by
the rules of the interface description (Maintenance). It computes ``T(P)``, the mask, the far
and removal decisions and the bank entry to write, and drives the request bus and the
indirect table's operation. The oldest resolution waits in a staging register until it issues
or is dropped, and the register's stale bit is sticky. It is set from the entry's recycled
flag, by a bump of its slot at the take edge or later, or by a generation mismatch, and it
holds until the next take.

Indirect. Two SRAMs, ways ``2k`` and ``2k+1`` in SRAM ``k``. In cycle 2 it compares four ways and
picks the hit with the smallest word at or after the offset, registered at ``t+2``, and sent
to the hub in cycle 3. Its updates and scrubbing follow the same job slots as the banks,
one edge earlier.

Select. Early: the first quarter with an ``early_`` hit; a type-3 winner takes type and
target from the indirect result if its word matches, else the prediction misses. Final:
the same over ``res_``. ``CTRL.PRED_OFF`` forces misses.

APB. The APB side captures an access and raises a request level into ``clk`` through
``btb_sync``; the responder in the ``clk`` domain, reset by ``apb_rst_n`` synchronized to ``clk``,
performs it (or answers with an error while the core is in reset), holds read data and error
and raises an acknowledge level back. The APB side then completes with ``apb_pready`` and
drops its request, and waits for the acknowledge to fall before the next one. The held
fields are stable while a level crosses, so they need no synchronizer of their own.

Reset sequencer. ``rst_n`` passes ``btb_reset_sync`` (two flops, the core reset from edge
``k+1`` when edge ``k`` first samples it high). One register drives the banks' ``rst_n`` (released at
``k+2``), and each bank registers it again (released at ``k+3``). A separate register chain
releases the fetch port, the scheduler and the epoch logic at ``k+4``, after every bank is out
of reset, so the first clear operation and the first lookup both reach banks that run.
``fetch_ready`` rises at ``k+4``.

Clocks, resets and modes
------------------------

==========  =========  =================================================================
Clock       Period     Notes
==========  =========  =================================================================
clk         847 ps     1.18 GHz at SS, 0.63 V, 100 C; setup uncertainty 25 ps, hold 8 ps
apb_clk     10 ns      asynchronous to ``clk``
==========  =========  =================================================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` and
``test_mode`` are 1. Resets are asynchronous at the pins, synchronized at the top, and
synchronous everywhere else, because no scan flop of the kit has an asynchronous reset. In
test mode the synchronized resets are held inactive, so that scan controls every flop. The
banks' reset is held at the top, so a bank has no ``test_mode`` pin.

Clock gates (``btb_clock_gate``) serve L0 entries and wide pipeline registers, with their test
enable on ``scan_en``. Scan is full: 8 chains per bank and 4 at the top (chains 0 to 2 on
``clk``, chain 3 on ``apb_clk``), each at most 1,700 flops, and no chain mixes clocks. Chain
``4 + 8q + i`` of the top's ports is chain ``i`` of bank ``q``.

Sizes
-----

``L0_ENTRIES`` moves the bank's size most. 96 entries were planned and 48 to 112 are
accepted, and only the hit rate moves with it. The bank is built with 112, the top of the
range, and the cell counts that chose it are recorded in the run records (runs/).

The plan estimated about 67,000 cells per partition and 25,000 at the top, about 293,000 as
placed. The routed layouts of release 1.1 hold fewer, with taps, fill and macros counted apart,
as sign-off's ``placed_cells`` counts them. The spares count among them:

=========  ===========  ============  ==============  ==========
Level      Planned      Placed        Without spares  Taps
=========  ===========  ============  ==============  ==========
btb_bank   67,000       51,066        50,796          3,020
btb_top    25,000       22,195        21,737          3,774
Block      293,000      226,459       224,921         15,854
=========  ===========  ============  ==============  ==========

Release 1.0, without spares, placed 51,924 cells in the bank and 21,565 at the top.

The bank's cell area came out as planned (9,313 um2 against 9,400), but the estimate took an
average cell of 0.14 um2. A quarter of the bank's cells are scan flops of about 0.29 um2
(12,690 with the spares, of which 11,486 hold the L0's 112 entries), so the average cell is
0.18 um2 and the count is lower. At the top, synthesis gives 8,809 cells, 3,123 of them flops
(the update queue holds 1,083). Repair and the clock tree bring it to 21,737, mostly with
repeaters on the strip's long wires. Neither level is padded or cut to meet the estimate.

Floorplan
---------

The outline's long edge is at least six times its short edge: the instruction cache lies on
the north side and the decode and branch unit on the south. So the banks stand in a row.

* West to east: a top region about 70 um wide with the indirect SRAMs as a facing pair
  (pins toward a 20 um corridor for the compare), then banks 0 to 3 with 8 um channels
  (12 um at most). A top strip about 30 um tall runs above the banks along the north edge,
  with the request and result buses and their repeaters. Its middle is the hub, with the
  fetch and prediction registers under their pins, the select, the epoch table, the queue
  and the scheduler.
* In a bank the four SRAMs form two facing pairs at the west and east ends, flush with the
  south edge, each pair sharing a corridor for its compare. L0 takes the middle under the
  bank's pins, which are all on the north edge on M5, the clock pin in the middle.
* Pins of the top: fetch and prediction on the north edge; update bus and slot port on the
  south edge, west third; APB, scan, clocks and resets on the west edge. Each revision's pin
  order is a file in pins/, which the floorplan reads. The ECO revision moves the update bus
  to the east third (ECOs, I/O ECO revision).
* Layers: banks M1 to M6 with supply pins on M6; top signals M1 to M7 (only M7 over a
  bank), M8 and M9 for power with supply pins on M9. Static IR drop is shared as 1.0% in the
  bank and 1.0% at the top, with 3.5 mW per SRAM at full read rate.
* Bank utilization, which must be 58% for the dense L0 wiring, is standard-cell area (taps,
  tree and repair cells included, fill and decap left out) over the core area less the
  SRAMs and their 2 um halos.

The sizes are set in the flow's settings for each level, from the synthesized area.

The top's logic is small for its strip, so the placer is free to draw it toward whichever pins
pull hardest, and it drew the hub west toward the update and slot ports. The request bus then
ran about 680 um to bank 3. Two regions therefore hold registers during a first placement: the
hub's (fetch stage, generation table, staged maintenance operation and select) from 38% to 62%
of the width, and the update and slot ports' input registers from 8% to 33%, above their pins.
The regions then go and an incremental placement lets the logic settle around those registers,
because the placer keeps every cell outside a region's group out of the region. The channels
between banks carry wires only: they have placement blockages, since cells there must leave
through the channel's few tracks, and no rows, which would otherwise stand without taps.

Threshold voltages: synthesis and repair take LVT, RVT and SLVT cells as timing asks, and SLVT
may be at most a quarter of the cells. Repair at the top buffers the nets that run over the
banks in SLVT, for the sharp edges such wires want, also where their paths have time to spare.
Behind the repair on extracted wires, the top's route stage therefore moves each SLVT cell off
the clock network to its LVT twin wherever every path through it, and through its drivers,
keeps 80 ps of setup slack at SS in the flow's timing (sign-off reads the strip's port paths
up to 40 ps slower). The twins share the layout, so no wire changes.

Spare cells
-----------

Each level carries spare cells for late changes in metal only, in clusters of one fixed mix.
The spares are placed right after the first global placement, before the chains are stitched,
so the outline, the pin order and the macro places stay as they were without them.

===========  =====  ===================  =================================================
Role         Count  Cell                 Use
===========  =====  ===================  =================================================
flop         2      SDFHx1, RVT          a new register; on the ungated ``clk`` and stitched
NAND, NOR    2, 2   NAND2x1, NOR2x1      logic
AOI, OAI     4      AOI21x1, OAI21x1,    logic, and a mux with an inverter
                    AOI22x1, OAI22x1
mux          1      AO22x1               a 2:1 mux with a spare inverter on the select; the
                                         kit has no mux cell
inverter     2      INVx2                logic, select of the mux
buffer       3      BUFx2, BUFx4,        repeaters; the BUFx12f drives about 115 um of wire
                    BUFx12f              as the I/O ECO's repeaters do
tie          2      TIELOx1, TIEHIx1     constants; the TIELO holds every spare input low
===========  =====  ===================  =================================================

The 16 logic cells are LVT, and a full cluster takes 2.38 um2. The spare flops are scan flops
of the design's own type: they sit on the ungated core clock, with D tied low and SE on
``scan_en``, and the stitch takes them into the chains like any other flop. A flop marked
``dont_touch`` would stop the clock-tree builder, so the flops are left free. The logic
cells, ties and their tie nets are ``dont_touch``, with their outputs open.

Clusters stand where a change is likely to need logic, and close enough to every cell that a
change needs only short wires:

* In the bank, nine over the L0 in a grid of three by three, two in each SRAM corridor next
  to the SRAM pins, and one in the rows above each SRAM pair.
* At the top, eight in the west region (two in the indirect SRAMs' corridor, two in the
  column beside bank 0, one above the SRAMs by the indirect result and three among the APB
  registers), and eighteen along the strip: every 50 um in the west third, every 30 um over
  the hub from 345 to 555 um, and every 65 um east of it. The strip's south row from 604 to
  640 um is kept for the I/O ECO's port buffers, so the cluster at 615 um stands in the
  strip's north half. The strip holds no register east of the hub, and flops there would
  draw the clock tree 300 um further east, so the five clusters east of it hold no flops.

=========  ========  =====  =================  ================  ===================
Level      Clusters  Cells  Largest distance   Share of area     Share of cells
=========  ========  =====  =================  ================  ===================
btb_bank   15        270    at most 45 um      at most 0.5%      at most 0.6%
btb_top    26        458    at most 50 um      at most 2.5%      at most 2.5%
=========  ========  =====  =================  ================  ===================

The distance is Manhattan, from the centre of any standard cell that is not a spare to the
centre of the nearest cluster, and the shares count taps but not fill. The bank's spares take
36 um2, under half a point of its utilization. The figures measured on each routed layout are
in the run record "Release 1.1", and ``make check-spares`` measures them on the routed DEFs.
Repair may resize a spare flop, as it may any flop.

Timing budget per cycle
-----------------------

Slow corner, estimates (the SRAM figures rest on its typical-only view). A scan flop's
clock-to-output is taken as 80 ps, setup plus uncertainty as 55 ps.

=====================================  =========================================  =======
Path                                   Estimate (ps)                              Total
=====================================  =========================================  =======
fetch pin to edge ``t``                340 outside, 40 wire, 55                   435
cycle 1, hub to farthest bank input    80, generation mux 70, 300 um 170, 55      375
cycle 1, hub to indirect SRAM          80, hash 80, 440 um 240, setup 40, 25       465
cycle 2, L0 at 96 entries              80, fan-out 100, compare 110, position     675
                                       and priority 120, select 150, wire 60, 55
cycle 3, SRAM, compare and merge       240 (218 plus 10%), 40, 120, 110, 55, 55   620
cycle 3, bank or indirect to hub       80, up to 440 um 240, 55                   375
prediction register to pin             80, 40, 340 outside, 25                    485
=====================================  =========================================  =======

The bank's own constraints follow from these: its inputs arrive 400 ps after the edge and
its outputs must leave 450 ps before the next one. With the next floorplan revision the
fetch budgets rise to 424 ps in and 407 ps out, which the registers at the pins absorb
(519 and 552 ps).

The 1.25 GHz grade
------------------

Release 1.2 adds a faster speed grade: the same function closed at 800 ps at SS, 0.63 V,
100 C, beside the 1.18 GHz results, which stay as released. The bank is the frozen RTL and the
top is the RTL with the IND_OFF patch, which the grade synthesizes with the rest instead of
building it in metal. Only the base pin revision is built at the grade.

The grade keeps the 1.18 GHz outlines (bank 203.040 x 113.940 um, top 906.768 x 144.180 um),
the macro places, the bank's pins (``pins/btb_bank_base.pins``, taken from the 1.18 GHz routed
bank) and the top's pin order, so the top's floorplan comes out as before. The I/O budgets
outside the block stay at 340 and 380 ps, since they come from wire lengths in the core's
floorplan, and so do the bank's port budgets of 400 and 450 ps, which are the top's wires
across the strip. The clock-crossing and reset bounds are one core cycle, 800 ps. With 47 ps
less in every cycle, the budget above leaves 125 ps on the L0 cycle and 180 ps on the SRAM
cycle, and the port paths take the whole loss, so the bank's internal side of a request has
400 ps and that of a result 350 ps.

Constraints read the period from ``core_period_ps``, 847 by default, and the grade's mode
files (``constraints/btb_bank_1g25``, ``constraints/btb_top_1g25``) set it to 800 and read the
design's own. The grade's top adds one exception in functional mode: ``scan_in`` reaches only
the scan inputs of flops, which ``scan_en`` at 0 deselects, so no functional path starts there,
and its paths get a false path (in the flow they get the shift budget, as ``scan_en`` does).
The equivalence proof of the routed top, made with ``scan_en`` held at 0, shows that no output
or register depends on ``scan_in``.

The layout's settings that differ by grade stand in ``flow/grade_1g25.tcl``. The repair margins
do not: they cover the gap between the flow's timing and sign-off's (clock reference and
extraction), which is in picoseconds and does not shrink with the period.

The compact derivative
----------------------

Release 1.3 adds a derivative for a core whose slot is compact rather than long: the function
of release 1.2's base with IND_OFF, at 1.18 GHz, in an outline whose long edge is at most twice
its short edge. The top is the RTL with the IND_OFF patch, synthesized with the rest as at the
grade, and the four banks are the 1.18 GHz routed bank of release 1.1 (DEF 2b237d2b) with its
abstract and timing views as they are. Clocks, budgets, modes, ports and names are the base's.
The configuration and level are ``btb_top_compact``, its mode files
``constraints/btb_top_compact`` (the base's, with the grade's false path on ``scan_in`` in
functional mode and its reason), and its layout settings ``flow/btb_top_compact.tcl``.

The banks stand under the north strip in two rows of two, all in R0, bank 0 at the north-west,
bank 1 at the north-east and banks 2 and 3 below them. The channel between the columns and the
channel between the rows are both 8.208 um, the top's channel width. The outline follows:

===================  =========================================  ==========
Edge                 Made of                                    Length
===================  =========================================  ==========
West to east         west region 69.984, two banks 203.040,     484.272 um
                     one channel 8.208
South to north       two banks 113.940, one channel 8.208,      266.220 um
                     the strip 30, on the row grid
===================  =========================================  ==========

That is 128,922 um2 (the specification allows 130,740) at an aspect of 1.82. The west region
holds the indirect SRAMs as a facing pair on the south edge, the indirect compare, APB, the
reset synchronizers and the update and slot ports' registers above the SRAMs. The hub stands
in the strip over the channel between the columns, halfway between the two columns' pin
fields. Fetch request and prediction pins take 242 to 265 um of the north edge (its middle
third is 161 to 323 um), update bus and slot port 36 to 67 um of the south edge (its west third
ends at 161 um), and APB, scan, clock and resets the west edge above the SRAMs. The pin order is
``pins/btb_top_compact.pins``.

Every bank has its pins on its north edge. The north row faces the strip as in the base. The
south row faces the channel between the rows, so its buses and clock reach the strip on M7 over
the north banks, about 124 um, and the top routes nothing but M7 over a bank. The bank's output
cells are sized for the short wires under the strip, and over 124 um of M7 (about 17 fF) 48 of
a south bank's outputs passed the 320 ps slew limit at SS, up to 464 ps. The channel between
the rows therefore keeps its site rows over each south bank, and each south-bank output gets a
relay there (``BUFx8``, straight above its pin), which drives the M7 run. The relays are fixed,
every other site of those rows is blocked until the fill, so no other cell stands between the
banks. The south banks' inputs and clock pins are driven from the strip over the same M7 runs.
The spare clusters are the top's plan laid over the strip and the west region, so the relays
stand up to 145 um from the nearest cluster, against the plan's 50 um, which stays open.

The clock enters on the west edge at the strip, as in the base, and the tree balances the two
north bank clock pins, the two south ones behind their M7 runs, and the top's registers. The
power grid is the base's: M7 straps every 5.4 um over the whole die join every bank's M6 supply
pins, and M8 and M9 carry the current from the M9 pins.
