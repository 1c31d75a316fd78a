Verification
============

The testbench ``btb_tb`` drives ``btb_top`` through its ports alone and checks every output in
every cycle against a reference model written from the interface description (Lowland-BTB
interface). The model, the class ``btb_ref_model``, is stepped once per ``clk`` edge with the
inputs that edge sampled. It keeps the four L0s, the main and indirect tables, the generations
and counts, the update queue, the maintenance job and the lookups in flight, and from them
gives the value of every output for the next cycle. So each update, fill, clear and scrub
takes effect in the model at the edge the interface description gives, and every prediction
is compared exactly, hit or miss.

Testbench
---------

Inputs change on the falling edge of their clock, so that each rising edge samples settled
values. At every falling edge of ``clk`` the bench steps the model with the inputs of the edge
before, compares the outputs, and only then lets its agents drive the next cycle. The agents
keep to the handshakes: a lookup or resolution is held until it is accepted, and a recycle
request is held through the edge that samples ``slot_ack`` high. Tests push lookups, idle
cycles, resolutions and recycles into the agents' queues and wait on the model's edge count,
so a directed case can place a lookup at an exact distance from an update's read or a sweep's
completion. The APB master runs on ``apb_clk`` beside it. A test that drives the core after an
APB access first waits for the next ``clk`` step, because an ``apb_clk`` edge can fall on a
``clk`` edge.

Scan inputs are held at 0 and ``scan_out`` is never checked. Nothing is judged before the first
core reset has acted (edge ``j+2``) or the first APB reset has passed its synchronizer, so the
runs also hold from random and all-ones start states.

=====================  ===================================================================
Check                  What it compares
=====================  ===================================================================
Outputs                All 14 ``clk``-domain outputs against the model, every cycle, with
                       an unknown bit counted as a mismatch
Latency                ``pred_early_valid`` 4 edges and ``pred_final_valid`` 5 edges after
                       every accepted lookup, and at no other time, from the ports alone
Epochs                 Every hit names a branch that a resolution wrote in the lookup's own
                       epoch, where epochs count every recycle since reset, so a
                       generation that has come round again cannot hide a stale entry. A
                       resolution counts for the latest epoch of its generation at or
                       before the slot's current one, and one accepted at an edge that
                       bumps its slot counts for none
L0 copies              In the model, no fill makes a second copy of a branch and no
                       lookup finds two
Expectations           Directed lookups carry the prediction the test means, checked at
                       the ports apart from the model
APB                    ``apb_pready`` only in an access phase; ``apb_prdata`` and
                       ``apb_pslverr`` 0 without it and ``apb_prdata`` 0 on a write; all
                       three 0 in the APB reset; each answer matches the model at one
                       ``clk`` edge between the setup phase and ``apb_pready``
=====================  ===================================================================

An APB access is answered at a ``clk`` edge that the interface description leaves open, so a
read must match the model's register at one of the edges of its window, and a write takes
effect in the model when it completes. Writes that change predictions (``CTRL``) and counter
clears are made only while nothing is in flight, so their exact edge does not matter. Counters
are read exactly once traffic has stopped, and within their window while it runs. STATUS bits
[23:16] are looser than the interface: the bench accepts the count of scrub rows read as well as
the count of rows written, which the interface gives, so a read that falls between a row's read
and its write is not judged.

Runs
----

Each run is one entry of the bench's plus-arguments, and sign-off adds ``+period_ns=0.847``.
Every run starts the same way: a lookup of set 0 is held through the first reset, so it is
accepted at ``F0``, and another lookup of set 0 follows the initial clear. Both must miss. The
last column names the findings of the design review (Design review) that each run covers.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - What it does
     - Covers
   * - ``+test=workload +seed=1``
     - A program of 240 packets with about 480 branches of every type in three slots, fetched
       in 88% of cycles and trained by its own resolutions, with a recycle every 3,000 cycles;
       prints ``FIGURE lookup_rate``, which must be 1.0
     - throughput, power activity
   * - ``+test=random +seed=2``
     - Six packets (three in one set, two whose tags differ in bit 0), three slots and three
       histories; lookups in 60% of cycles, resolutions from the predictions with stale and
       odd generations, far targets and removals, recycles, bursts of one packet, runs of idle
       cycles, random APB reads and ``SLOT_SEL`` writes
     - fill against update, lookups of one packet, recycle against lookup and queued update
   * - ``+test=random_busy +seed=3``
     - The same with four slots, lookups in 85% of cycles, fewer resolutions and more recycles
     - as above, with longer waits in the queue
   * - ``+test=reset +seed=3 +sram_random``
     - The SRAMs start from random contents (below), and after the initial clear every main
       set and every indirect set is looked up once and must miss. Then a core reset in
       mid-traffic with an APB write just before it, a lookup, a resolution and
       a recycle held through it, four accesses that must fail during it and one across its
       release; ``fetch_ready`` must rise at ``k+4``, the held requests be taken at ``F0``, a
       STATUS read just after must succeed, and trained packets (set 0 among them) must miss
       during and after the clear. Then an APB reset alone in mid-traffic with an access cut
       short and one in its first cycle after, and a one-cycle core reset
     - R5, R8, R12
   * - ``+test=epoch +seed=4``
     - Eight recycles of one slot from idle with lookups and old resolutions around the bumps;
       the eighth waits, and is taken at the next sweep's start just after completion. The
       slot's generation wraps to 0 and its old branches must miss. A recycle lands in the
       second sweep's completion cycle, and seven more follow the next sweep. Last, a near and
       two far branches of every slot must survive a sweep at generation 0 and again at
       generation 7, so that each copy of the generations is seen with every bit at 0 and at 1.
       Then one recycle of each slot from idle starts a sweep, and the slot's ``SLOT_INFO``
       must read one old bump and no new one while that sweep runs, and no bumps after it
     - R4
   * - ``+test=queue +seed=5``
     - Lookups in every cycle while 14 resolutions wait, so exactly 8 are taken and
       ``upd_ready`` falls, then recovers; one branch updated six times and seven more of its
       set all hit, then two more replace ways 0 and 1; in every bank, removals of absent
       branches in a full set at each position of the replacement pointer; in every bank, the
       branch of each way of a full set removed, by type 0 or not taken, looked up, removed
       again and replaced by a branch that must take the freed way, then every way emptied
       through a sweep that keeps the rows and one that clears them, and filled again;
       several branches in one quarter from main and from L0, L0 hits at positions 0 and 2
       with the offset past position 0, and a main hit ahead of an L0 hit in one quarter
     - update queue full, R9, R10, removals
   * - ``+test=apb +seed=6``
     - Every register at every ``paddr[1:0]``, strobes of ``CTRL`` and ``SLOT_SEL``, writes to
       the read-only registers, eight unmapped offsets, exact counters, each counter cleared
       by a write of any data and strobes, ``SLOT_INFO`` of several slots, ``PRED_OFF`` with a
       fill made while it is set, accesses back to back
     - registers, R8
   * - ``+test=review +seed=7``
     - Resolutions of a recycled slot accepted the cycle before ``slot_ack`` and 1, 2 and 10
       cycles after, with the queue starved and written just before the bump; each fill drop
       rule in every bank (update window, write in slot ``t+1``, bump at ``t+1`` and ``t+2``,
       lookups of one packet 1, 2 and 3 cycles apart); in every bank, an update read of a
       branch that L0 holds at position 0 with lookups in the slots around it; indirect and
       far branches early and final, with and without their history and with an indirect
       entry of a later word; five far branches in one indirect set; every L0 filled four
       times over, one branch at a time, looking up the entry to be replaced next from its own
       slot and from another before the fill and again in the fill's own cycle, and at last
       every entry
     - R3, R6, R7
   * - ``+test=fill_race +seed=8``
     - A branch in main but not in L0 is updated, and lookups of it take every slot while the
       write waits; then an entry matched at the search is freed by a recycle and wanted by
       another branch's fill, and in a full L0 the replacement pointer rests on the matched
       entry
     - N1
   * - ``+test=scrub_loop +seed=9``
     - A loop with two idle cycles per taken branch and one resolution per iteration while a
       slot is recycled nine times, which needs two sweeps; then a resolution of generation
       ``g`` waits in the queue through seven bumps and another is held across the sweep, and
       both are dropped.

       Once the block is quiet and no sweep runs, the recycle-wrap cases follow. They hold
       resolutions across eight recycles of their slot in all, split between the branch unit
       and the block, with a sweep completed in between so that the seven-bump limit lets the
       eighth through. Slot 17 is held across one recycle and waits through seven more while
       lookups take every slot. In other slots seven are held and the eighth comes while the
       resolution waits in the queue behind another, at the edge that writes the one ahead, at
       the accepting edge (alone and queued), one edge later as it is staged, and at the edge
       of its issue slot. Each must be dropped: DROPPED counts it, UPDATES does not, and the
       slot's next lookup misses. A slot with eight recycles requested while its resolution
       waits gets seven, and the eighth waits with ``slot_ack`` low until the resolution has
       been dropped. Resolutions of slots not recycled, queued alongside, and slot 17 trained
       again at its current generation must be written and hit. STATUS and SLOT_INFO are read
       at each step.

       Last, eight resolutions of slot 28 wait behind lookups, one staged and seven in the
       queue, and a single bump brings the slot's generation round to theirs, so that only
       each queue entry's recycled flag drops them. Two such rounds move the queue's write
       pointer by 14, and every one of the 8 entries holds such a resolution at least once.
       ``+test=recycle_wrap`` runs these cases alone, after the usual start
     - N2, D1
   * - ``+test=far_branch +seed=10``
     - A conditional branch at word ``0x3FFFFFFFFF8`` with target ``0x40000000010`` must come
       back as type 1 with the full target, from main and then from L0, from offsets 0 and 8;
       a near branch after it; the last word of the address space; a far branch backwards; the
       far branch made near, far again and removed
     - N3, R7

R1 is covered by the latency check in every run, R11 by the four-state simulation of every
run, and R2 by the floorplan check rather than the testbench. Sign-off's bench check of commit
4fa8eb5 timed the top's runs at 18.4 s together in Verilator, on a machine shared with other
work (section "Mutants that survive").

A second copy of a branch, a fill that should have been dropped for a recycle, or an entry
that a rewrite should have missed changes no prediction by itself. It does change which entry
the next fill of a full L0 replaces, so the runs that make these races end by filling every
L0 past its size one branch at a time, and the entry that the model replaces next is looked up
just before each fill. Positions move by one at each turn round the L0, and packets, targets
and types are random, so that every entry holds every position and both values of each bit
before it is looked up.

The same entry is looked up once more two edges after the lookup whose fill replaces it. Its
search then falls in the cycle whose closing edge writes the fill, and it must still give the
old branch. An entry whose data flops took the fill half a cycle early would give the new
branch's type and target under the old key. In the review run every entry of every bank is
searched this way at least three times with the L0 full. An update's L0 rewrite cannot be met
like this, because the rewrite holds the request slot in that cycle, so no lookup is searched
there.

The initial clear writes every row of every table once, and an SRAM that starts from zeros hides
a row that it skips, because zeros read as empty ways. With ``+sram_random`` the SRAM model
instead starts every 64-bit way of every row as a live entry of slot 0 and generation 0, laid out
so that it is valid in both tables (Lowland-BTB interface, Entries): as a main-table entry it has
tag ``0x968`` and type 1, and as an indirect entry type 2 and tag ``0x5a``. Only the offsets and
targets are random. Every way has the same type because the bank ORs the data of the ways that
hit at one position, and types 1 and 2 together would read as type 3. The reset run then looks
up each of the 256 sets from slot 0 with a packet whose tag is ``0x968``, so a row that the clear
left in any bank gives a hit. The indirect table is read only for a winner of type 3, so the run
trains one indirect branch (word 6 of packet ``0x2a5_1000_003c``) and looks it up 256 times, each
time with a history that selects the next indirect set and matches the start entry's tag at
word 6. That adds 520 lookups to the run. A skipped row shows as a wrong hit both against the
model and against the lookups' own expectations, and the epoch check names no branch for it.

Two plus-arguments help when a run fails: ``+trace`` prints the model's bumps, sweeps, fills,
fill drops, and update reads and writes, with their edges, and ``+failure_limit=N`` lets a run
go on past the first 20 failures.

Choices where the interface leaves room
---------------------------------------

The testbench takes these readings, each from the intent of the interface description.

* The edges ``j`` and ``j+1`` of a core reset still run as usual, so lookups accepted there are
  lost at ``j+2`` with the rest.
* A sweep may start during the initial clear, since the start rule has no exception. Its rows
  are scrubbed from slot ``F0+256`` on.
* ``STATUS`` bits [11:8] count waiting resolutions as ``upd_ready`` does.
* For an APB access, the core is in reset from ``j+2`` while ``rst_n`` stays low, and running from
  ``F0``. At the edges ``j``, ``j+1`` and ``k`` to ``k+4`` either answer is accepted. A write
  reported without error must show in a later read, unless a core reset followed it, and a
  failed one must not.
* An access in the first cycle after an APB reset starts its setup phase at the edge that
  first samples ``apb_rst_n`` high. It must complete once the reset has passed the
  synchronizer.
* The queued update of N2 cannot wait in the queue across a whole sweep, because jobs
  alternate. The run keeps it in the queue through seven bumps by taking every slot with
  lookups, and holds a second resolution of the same generation in the branch unit across
  the sweep.
* ``L0_ENTRIES`` is a localparam of the testbench, since the testbench cannot read the RTL's
  parameter. It must match the bank's value, now 112 as chosen in the run record Trial
  synthesis and the L0 size.

IND_OFF ECO of release 1.1
--------------------------

The IND_OFF ECO of release 1.1 adds CTRL bit 1, which makes a lookup whose chosen branch is
of the indirect kind miss (Lowland-BTB interface, section Lookup). The release 1.0 RTL and
testbench stay frozen, and the ECO's RTL and testbench changes are patches that make applies
to a copy of them (``make ind-off-source``, then ``make sim-ind-off``). The model changes, the
check and the runs of this section therefore exist only on that patched copy, and the frozen
testbench has none of them.

In the model, IND_OFF sits in CTRL beside PRED_OFF. A CTRL write with ``apb_pstrb[0]`` at 1
writes both bits, a core reset clears IND_OFF and an APB reset keeps it. A lookup accepted at
edge ``t`` takes IND_OFF as it stands after edge ``t+1``, and the model works out its early and
final predictions under both values. While the sampled value is 1, a winner stored as type 3
(an indirect or a far direct branch) gives a miss and hides the branches after it, and every
other winner is predicted as usual.

Unlike PRED_OFF, IND_OFF is written with lookups in flight. The edge ``W`` at which the write
takes effect cannot be seen at the ports, so from the setup phase of a CTRL write to its
``apb_pready`` the model lets every lookup that samples IND_OFF see either value. Such a window
lasts 47 to 71 ``clk`` cycles in these runs. A lookup outside every window must show exactly
the value it sampled.

=====================  ===================================================================
Check                  What it compares
=====================  ===================================================================
IND_OFF agreement      The early and the final prediction of every lookup, each matched to
                       the IND_OFF values under which the model gives it. They must share a
                       value, and outside a CTRL write's window it must be the sampled one.
                       Inside the window the model then follows the value seen, so
                       ``FINAL_HITS`` and the outputs check agree with it
=====================  ===================================================================

The outputs, expectations and APB checks stay as they are, with CTRL read as PRED_OFF in bit 0
and IND_OFF in bit 1. The apb run writes CTRL with bit 1 at 0, so the eleven runs above pass
on the frozen RTL and on the patched one alike.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it does
   * - ``+test=ind_off +seed=11``, part 1
     - Four packets of slot 6 mix near direct, far direct and indirect branches, and 13
       lookups each pick one winner, or none, early from L0 and final from L0 and main. With
       a lookup in every cycle, IND_OFF is set and cleared seven times (writes at every
       ``paddr[1:0]``, one without ``apb_pstrb[0]`` that must change nothing, three back to
       back), and CTRL is read after most writes. Lookups that sample clear of a write carry
       their predictions as expectations at the ports, and inside a window most of them pick
       an indirect-kind winner. Then PRED_OFF with and without IND_OFF, an indirect target
       rewritten and a new packet trained while IND_OFF is 1, ``FINAL_HITS`` counted exactly
       over 96 lookups, and every branch hitting again once IND_OFF is cleared
   * - part 2
     - IND_OFF set and lookups in every cycle, then a core reset alone in their midst, with a
       lookup of an indirect branch held through it so that it is accepted at ``F0``. A CTRL
       read and a CTRL write during the reset must fail. CTRL must read 0 afterwards, and the
       same packets, trained again after the clear, all hit, indirect ones included
   * - part 3
     - IND_OFF set and lookups with expectations in every cycle, then an APB reset alone that
       cuts a ``SLOT_SEL`` write short. The first access after it must read CTRL as 2, and
       the indirect-kind winners keep missing through and after the reset. Last, IND_OFF is
       cleared while the lookups stream, and indirect branches hit again

Sign-off takes at most 12 runs of a bench, and the frozen bench has 11, so the three parts are
one run. Each part starts from a core reset of its own, held until the core has left ready, as
at power-up.

The run takes under a second in Verilator. On the frozen RTL the ind_off run
fails at its first expectations after IND_OFF is set, as it must. The agreement check was also
seen to fail on an RTL change that gates the final prediction a second time with IND_OFF at
edge ``t+4``. In the ind_off run the lookup accepted at edge 469 then shows an early hit and a
final miss inside a CTRL write.

Note that the exact edge ``W-1`` is not judged at the ports, because ``W`` itself is not seen
there. A sample taken one or two edges off would still pass, as long as both predictions use
it. A CTRL write that an APB reset cuts short may or may not take effect, so the testbench
fails the run rather than guess IND_OFF, and no run makes one.

The two metal-only netlists, of the base with IND_OFF (DEF 278c87e5) and of the I/O ECO revision
with IND_OFF (DEF b76bc900), are compared in the equivalence checker with the patched RTL's
synthesized netlist, which ``make equiv-btb_top_ind_off`` proves equal to the patched RTL
(``make equiv-ind-off-metal``; tools folder, section "Equivalence"). The ECO holds IND_OFF in the
spare flop ``spare_apb1_flop0``, which keeps its spare name, so the check is given that pair with
its polarity (the same value stored) and compares the registers one to one. The 41 other spare
flops are held to taking 0 and to showing nowhere. In functional mode (scan enable at 0, scan
outputs off) both netlists were proved equal at commit be2e2a6, in 3.4 s and 3.7 s of checking and
13 s for the target, where the check against the patched RTL had given no answer.

``make equiv-ind-off-metal-bad`` gives each netlist two wrong pairs: IND_OFF in the other spare
flop of the cluster, ``spare_apb1_flop1``, and in ``spare_apb1_flop0`` inverted. All four cases
were refused as not equal, in 2.3 s to 3.2 s each (19 s for the target), at the registers that read
IND_OFF (the CTRL read-back and the indirect hit) and at the spare flops' own inputs. Against the
patched RTL directly the registers cannot be paired one to one, and a pair only guides the search.
Given so by hand, the right pair let both netlists be proved too, in about 7 s each, but each of
three wrong pairs tried on the base ended without an answer after about a minute instead of being
refused.

Mutants that survive
--------------------

At each level the sign-off command draws 30 mutants over all modules and 20 more in control
logic. The bank's draw runs through ``u_bank0`` of the top's testbench. The survivors are kept
as patches in ``tests/cases/mutants``. ``make mutant-bench`` and ``make mutant-equiv`` apply
each one to a copy of the RTL, run bench runs on it beside the unchanged RTL, and compare it with
the unchanged RTL in the equivalence checker (tools folder, section "Mutants"). A patch changes
the module, so the copy carries the mutant in all four banks, where the draw put it in one.

Release 1.2 left three survivors: ``l0_first0_target_bit23`` in the bank's draw,
``maint_insert_way6`` in the top's, and in the 1.25 GHz grade top's draw, which is taken on the
patched copy, both ``maint_insert_way6`` and bit 2 of ``clear_row + 1`` inverted in
``u_maint_sched``. The draws below were run at commit 4fa8eb5 with ``signoff run CONFIG --only
bench,coverage,mutants -j 5``, the grade top's after ``make ind-off-source``. Each holds the same
mutants as the release run of its configuration.

===================  ===========  ==============  ============================  ===============
Configuration        All caught   Control caught  Survivors                     Bench, all runs
===================  ===========  ==============  ============================  ===============
``btb_bank``         29 of 30     19 of 20        ``l0_first0_target_bit23``    14.5 s
                                                  (all), ``recent_valid``
                                                  reset (control)
``btb_top``          29 of 30     20 of 20        ``maint_insert_way6``         18.4 s
``btb_top_1g25``     29 of 30     20 of 20        ``maint_insert_way6``         14.8 s
===================  ===========  ==============  ============================  ===============

Each draw also had one mutant set aside by sign-off's rule, a clock gate's test pin held at 0.
The bench column is sign-off's Verilator time for all runs of the design, against the 40 s
limit, and it passes every run with coverage at 100% of lines and branches in all three. The
bank's control survivor, the lost reset of ``recent_valid`` in the bank's maintenance unit, was
already in the release run's draw and is not treated here. The grade's bank, with the same RTL
and bench at 800 ps, was not drawn again.

=========================  ==================  ==================================================
Patch                      Drawn at            Result
=========================  ==================  ==================================================
l0_entry15_data_clock      bank, ``u_bank0``   caught by the review run
clear_row_bit2             grade top           caught by the reset run with ``+sram_random``
l0_first0_target_bit23     bank, ``u_bank0``   proved at the bank and at the top in two parts;
                                               the steps between them read off the RTL
maint_insert_way6          top, ``u_bank2``    proved at the bank in two parts; the steps
                                               between them read off the RTL
=========================  ==================  ==================================================

**Bit 2 of clear_row + 1 inverted.** The counter of the initial clear then runs 0, 5, 2, 7,
12 and so on, reaches 255 after 252 slots and never visits rows 1, 3, 4 and 6, so those rows of
every bank and of the indirect table keep what the SRAMs held at power-up. From zeros such a
row holds only empty ways, so at 800 ps every run passed. At 847 ps the reset run already failed
on it, but only on ``upd_ready`` after its core reset in mid-traffic, since the clear ends four
slots early. With ``+sram_random`` the reset run looks up every set
after the clear (section "Runs"), and on the mutant it fails at edge 275 with a final hit of type
1 at word 0 for set 1, where the model gives a miss, and then at sets 3, 4 and 6 and at the same
four indirect sets. ``make mutant-bench-clear_row_bit2`` runs it in the simulator at 800 ps
beside the same run without the random start, which still passes on the mutant. Both pass on
the RTL. In the grade top's draw the reset run catches it in Verilator.

**Entry 15's L0 data clock gate on the inverted clock.** In a zero-delay simulation the
entry's generation, type and target then take a write at the falling edge, half a cycle
before the RTL, while its key and valid bit keep to the rising edge. A lookup searched in the
cycle whose closing edge writes a fill into the entry sees the old branch's key with the new
branch's data. The review run makes that lookup for every entry (section "Runs"), and with the
patch it fails at the first fill of entry 15 of bank 0 in a full L0 (edge 9012, seed 7). The
unchanged RTL passes, and ``make mutant-bench`` checks both.

**first[0] stuck at 1 in bit 23 of the L0 target select for position 0.** The L0 is also
searched in a slot without a lookup, for example by an update read, which looks for its own
position in any generation. When that position is 0 and L0 holds the branch, the mutant copies
bit 23 of the entry's target into ``early_target`` while ``early_hit`` stays 0, where the RTL
gives 0. The checker shows this at the bank: ``make mutant-refused-l0_first0_target_bit23@btb_bank``
passes only on its answer 1, a difference at ``early_target[23]``. A bench run cannot see it,
because no port of the top shows it. We proved that with two comparisons, each of the mutant or a
rewrite against the RTL in a view that goes to both sides (tools folder, section "Mutants"):

1. In the bank, with the L0's early type and target registers taking 0 in a cycle without a
   hit (``l0_early_cleared_without_hit.patch``), the mutant equals the RTL at every port and
   SRAM pin (view ``bank_early_cleared``, 86 s). ``early_hit`` is that same cycle's hit,
   registered, so the view changes only ``early_type`` and ``early_target`` while ``early_hit``
   is 0.
2. At the top with the banks as boxes, a select that takes each bank's early type and target
   only with its ``early_hit`` (``select_early_masked.patch``) equals the RTL (view
   ``top_bank_boxed``, 33 s). The hub registers a bank's ``early_hit`` and ``early_target`` in
   one block on one gated clock, so masking them after the hub register is the same as masking
   the bank's outputs. The same rewrite masking with the next bank's hit
   (``select_early_masked_wrong_hit.patch``) must be refused, and is.

So the top's ports never see a bank's early type or target without its hit, and in the bank the
mutant changes nothing else. The two register identities that join the proofs are read off the
RTL, not checked. The direct form, the bank in a wrapper that gives ``early_target`` as 0 while
``early_hit`` is 0 (view ``bank_early_masked``), ended without an answer after 1,004 s, with no
relation found between the registers, and again after 1,086 s with ``rst_n`` named as the reset
for three cycles. The flat top had given no answer after 860 s either.

**~update_remove stuck at 1 in way 6's write data** (the top's draw, in bank 2). A removal
reaches the bank as an update of type 0, so the mutant writes the removal's own entry into the
way, with its type field at 0, where the RTL clears the way. At the bank the checker finds the
difference in 62 bits of way 6's write data, all but the type field
(``make mutant-refused-maint_insert_way6@btb_bank``). Every reader of a main-table entry treats
type 0 as an empty way whatever its other bits hold, and two comparisons show it:

1. With each way of type 0 written to its SRAM as 0 (``btb_sram_type0_written_as_zero.sv``
   in place of the SRAM wrapper), the mutant equals the RTL at every port and SRAM pin (view
   ``bank_type0_written_as_zero``, 84 s).
2. In the same view, with a type-0 way also held as 0 and not stale in the rows of a
   maintenance read (``maint_type0_held_as_zero.patch``), the bank that reads every type-0 way
   as 0 (``main_type0_read_as_zero.patch``) equals the RTL (view ``bank_type0_as_zero``, 98 s).
   Without the held rows the checker found no relation between the registers in 804 s.

The held rows and stale flags of a way reach only that way's write data, which the view writes
as 0 when its type is 0, so the second view changes nothing. The mutant's SRAMs then differ from
the RTL's only in the other bits of ways of type 0, which by the second comparison the bank never
looks at, and by the first comparison it writes the same. These two steps are read off the RTL and
are not checked. The queue run's removals of every way of a full set pass on the RTL and on the
mutant (``make mutant-bench-maint_insert_way6``).

An equivalent rewrite of the L0 select, which takes position 0's data whenever a lookup is
searched, is proved at the bank as the script's own control (``make mutant-equiv-control``).
``make mutant-equiv THREADS=5`` ran every proof and refused case at commit 4fa8eb5 in 646 s and
passed: both survivors proved in every view, and the three comparisons that must find a
difference refused with answer 1 (141 s, 156 s and 48 s). ``make mutant-bench`` passed in 7 s
and ``make mutant-equiv-control`` in 80 s. Every run here is on the RTL of commit 4fa8eb5, before
the update queue's recycle fix, and none was run again after it.

An earlier survivor of the top, the sweep start condition of ``old_count`` in the epoch unit
stuck at 0 for one slot, is caught by the epoch run since commit 50e7264.

A draw on the top with the queue fix left one survivor, the recycled flag of queue entry 6
never set (``u_update_queue.g_entry[6].flag``, the value after its reset arm stuck at 0). The
recycle-wrap cases of that time let the flag alone decide a drop only in the entries that
their resolutions happened to reach, and entry 6 was not one of them. The slot 28 rounds at the
end of those cases (section "Runs") now place such a resolution in every entry. We made the
mutant by hand in a copy of the RTL, for entry 6 and for each other entry, and the scrub_loop
run fails on every one. With entry 6 it first fails on the UPDATES read at edge 18349 and then
on the counters:

.. code-block:: text

   BENCH FAIL [15613.598 ns, edge 18433] slot 28, round 0, bumped once in the queue: UPDATES
   and DROPPED went up by 1 and 7, expected 0 and 8

The lookup of slot 28 that follows hits the dropped branch. Before the rounds were added, the
recycle-wrap run passed with the flag of entry 3 or entry 6 held at 0 and failed with entry 0.
The six hand-made mutants of the fix (flag never set, stale bit not held, accepting-edge bump
ignored, take-edge bump ignored, flag not written with the entry, broadcast of the take's cycle
left out) still fail the scrub_loop run, between edges 13863 and 15598.

Reset of the routed netlists
----------------------------

The routed netlist of each level is also simulated in four states, to see that no control
output is unknown once the reset has acted. Every flop and SRAM word starts at X. The cells
are the kit's own Verilog models, run without their specify blocks, so the simulation has zero
delay. The kit ships these models for the RVT cells only, so the run makes a copy under
``build/reset/`` in which each model is repeated under its LVT and SLVT names. Filler cells
have no ports and are left out of the netlist copy. The SRAMs use the testbench model with
plain writes, whose contents and read data start unknown. At the top, the four banks are the
routed bank netlist, so the whole block is the routed layout.

The benches hold ``scan_en`` and ``test_mode`` at 0, the scan inputs at 0 and every other input
at an idle value. ``clk`` runs at 847 ps and, at the top, ``apb_clk`` at 10 ns with a phase
offset. ``rst_n`` is low from time 0 for 16 ``clk`` edges, and ``apb_rst_n`` for 4 ``apb_clk``
edges. Inputs change 100 ps after a rising edge and outputs are sampled on the falling edge.

The bank bench drives the bank's pins as the top does. The first clear operation is sampled
three edges after the release of ``rst_n``, and 256 of them clear every row. At the top the
block clears itself from ``F0``. After the clear, both benches wait 256 idle cycles and then
send 8 lookups of cleared sets, and the top reads ``ID`` and ``STATUS`` over the APB.

==========  =====================================================================
Level       Control outputs
==========  =====================================================================
btb_bank    ``early_hit`` and ``res_hit``
btb_top     ``fetch_ready``, ``upd_ready``, ``slot_ack``, ``pred_early_valid``,
            ``pred_early_hit``, ``pred_final_valid`` and ``pred_final_hit`` on ``clk``,
            ``apb_pready`` and ``apb_pslverr`` on ``apb_clk``
==========  =====================================================================

Every control output must be 0 or 1 in every cycle from edge ``j+2`` of the core reset
(``j`` being the first edge that samples ``rst_n`` low), and from the third ``apb_clk`` edge for
the APB outputs. The first cycle in which an output is unknown is reported for each output.
Data outputs (positions, offsets, types, targets, ``pred_final_gen`` and ``apb_prdata``) may be
unknown while their valid is low, and ``scan_out`` is not checked. Along with this, the benches
check the idle state and the probes:

* No hit and no ``slot_ack`` in any cycle, and ``apb_pready`` and ``apb_pslverr`` low outside an
  access.
* ``fetch_ready`` and ``upd_ready`` at 0 until edge ``k+4`` and at 1 from there on.
* An early prediction 4 edges and a final one 5 edges after each lookup and at no other time,
  each a miss with every data output at 0. In the bank, the L0 and quarter results of each
  lookup must have their data at 0.
* ``ID`` reads ``0x4254_4231`` and ``STATUS`` shows ``CLEAR_DONE``, both without ``apb_pslverr``.

``make reset-sim`` runs both levels, and ``make reset-sim-btb_bank`` or ``make reset-sim-btb_top``
one of them. A run passes only when the simulator exits with 0 and the bench prints its pass
line.

==========  ===========================  ==================  =========  ======
Level       Cells simulated              Cycles checked      Wall time  Result
==========  ===========================  ==================  =========  ======
btb_bank    51,427, with 12,660 flops    552 of ``clk``      0.5 s      pass
            and 4 SRAMs
btb_top     227,336 with the banks,      744 of ``clk`` and  1.7 s      pass
            with 53,763 flops and 18     61 of ``apb_clk``
            SRAMs
==========  ===========================  ==================  =========  ======

The times include compiling the netlists, on four threads. Every control output was already
known in the first cycle checked, edge ``j+2``, at both levels.

``make reset-sim-bad`` shows the check failing. It copies the bank netlist with the D pin of the
``res_hit`` register left open (``tests/cases/reset/``), so that register never takes its reset
value. The target passes only when the bank run fails with ``res_hit`` reported unknown:

.. code-block:: text

     res_hit unknown in 552 cycles, first after edge 3
   RESET FAIL btb_bank: 1 control outputs unknown, 0 wrong idle values, 0 wrong probe results

The runs do not cover test mode, scan shift, a reset asserted during traffic, or the timing of
the netlists. No lookup hits, so the L0 entries' gated clocks only ever run with their enable
low.

Flat timing across the hierarchy
--------------------------------

Sign-off times the top with the bank's timing view, so a path into a bank ends at the bank's
pin and the bank's own clock tree shows up only as the latency in that view. The flat run
times the routed top and its four routed banks as one design, with the extracted wires of
both levels. Every path inside a bank, across a bank's pins and between banks then runs
through the real tree, from the ``clk`` port through the top's buffers and the bank's own
down to the register.

``make flat-timing`` runs ``scripts/flat_timing.tcl`` in the place-and-route tool, once for
each corner and mode, and checks the figures. Each session reads the following:

=================  =========================================================================
Input              How it is read
=================  =========================================================================
Libraries          The kit's standard cells of one corner (SS or FF) in the LVT, RVT and
                   SLVT flavours, and the SRAM's typical-only view. No view of the bank is
                   read.
Netlists           The routed netlists of both levels (``make netlist-btb_bank
                   netlist-btb_top``), linked with ``link_design -hier btb_top``, so that
                   ``btb_bank`` comes from its own netlist
Parasitics         The top's SPEF of the route stage, then the bank's SPEF once for each
                   instance with ``read_spef -path u_bank0`` to ``u_bank3``
Constraints        ``constraints/btb_top/func.sdc`` or ``shift.sdc``, read after the
                   parasitics, with the tree marked as built and every clock propagated,
                   as in the flow's stages after the clock tree
=================  =========================================================================

The derates (5% on cells and nets, 10% on the SRAM) and the uncertainty (25 ps for setup and
8 ps for hold) come from the SDC, as in the flow, so nothing is added to them. Every figure
that rests on the SRAM's view is an estimate. One corner is loaded per session, because with
several corners loaded the views and the generated latencies get mixed. The four sessions run
two at a time with four threads each.

A net that crosses a bank's pin gets the top's part and the bank's part of its wire joined at
the pin. For example, the request bit into ``u_bank3/req_gen[2]`` carries 2.83 fF of wire at
the top and 3.65 fF inside the bank, and the flat run sees 6.48 fF on the one net. A session
fails if a driver with a load has no parasitics. The top's adders leave 72 carry outputs
unused, and their nets have no wire, so extraction writes nothing for them. They are counted
on their own (``flat_unannotated_unloaded``) and do not fail the run.

Results go to ``build/flat/``. Each session's folder holds the setup and hold reports in
short form, the clock skew and latency, and a table of the ten worst endpoints with the worst
path of each kind. ``build/flat/summary.txt`` has one ``KEY VALUE`` line for each figure,
such as ``flat_setup_wns_ps_func_SS 34.2``. The paths are sorted into four kinds by where
they start and end:

=======  ===========================================================================
Kind     Paths
=======  ===========================================================================
bank     From a register or SRAM of a bank to one of the same bank
top      Between the top's own registers and SRAMs
cross    From the top's registers into a bank, from a bank to the top's registers,
         or from one bank to another
port     From an input port or to an output port, at either level
=======  ===========================================================================

A session also fails when its worst path belongs to none of these kinds.

Checks
~~~~~~

The check takes the worst setup and the worst hold slack over both corners and both modes. A
negative slack passes only where signoff/pending lists ``flat-setup`` or ``flat-hold``, and a
listed row whose slack is met fails, as for each level's own slack. A missing or
non-numeric figure, a line that does not parse and any unannotated driver with a load also
fail. ``make flat-timing-bad`` runs the check on the summary and open items in
``tests/cases/flat/``, which hold an unlisted setup miss, a listed hold that is met, a missing
hold figure and three unannotated drivers. It passes only when the check fails and names each
of the four faults.

Results
~~~~~~~

The figures below are from the layouts of commit 4534271 (run record "Whole sign-off of both
levels"). Each session took 13 to 16 s on a machine that was also running a sign-off.

======  ======  =========  =========  =========  ========  ========
Mode    Corner  Setup WNS  Setup TNS  Failing    Hold WNS  Hold TNS
                (ps)       (ps)       endpoints  (ps)      (ps)
======  ======  =========  =========  =========  ========  ========
func    SS      +41.5      0          0          +22.8     0
func    FF      +220.7     0          0          +8.5      0
shift   SS      +85.0      0          0          +22.8     0
shift   FF      +432.2     0          0          +8.5      0
======  ======  =========  =========  =========  ========  ========

In shift mode the clock is 10 ns, so the worst setup path is one that keeps its 847 ps bound
(the top's kind). Hold comes out the same in both modes, because the worst hold paths, inside
a bank at SS and between the top's registers at FF, are timed in both.

Worst slack of each kind in functional mode (ps):

=======  ========  =======  ========  =======
Kind     Setup SS  Hold SS  Setup FF  Hold FF
=======  ========  =======  ========  =======
bank     +45.5     +22.8    +258.7    +9.3
top      +41.5     +23.9    +284.1    +8.5
cross    +79.3     +143.8   +365.6    +64.2
port     +55.2     +54.8    +220.7    +12.3
=======  ========  =======  ========  =======

Since every input port has a buffer (commit df5c5c6), the worst port hold at FF is +12.3 ps,
where it was +3.0 ps on the layouts of commit bd38ab9.

Comparison with each level's own timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This comparison was made on the layouts of commit bd38ab9, whose flat run had 175,301 cells
(the top's 18,085 and 39,304 in each bank, fill left out). The levels' figures are those of
the route stage, which times SS and FF together with the flow's constraints.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Flat
     - Level's own
   * - Inside a bank, setup at SS / FF
     - +34.2 / +260.1
     - bank +34.1 / +167.1
   * - Inside a bank, hold at SS / FF
     - +19.8 / +9.6
     - bank +19.8 / +9.6
   * - Top's registers, setup at SS
     - +48.8
     - top +48.8 (its fifth worst)
   * - Top's registers, hold at SS / FF
     - +25.2 / +8.4
     - top +25.2 / +8.4
   * - Request bus into ``u_bank0``, setup at SS
     - +74.7
     - top +75.2 at the bank's pin

Paths inside a bank keep the bank's own slack to 0.1 ps. The top's tree adds the same latency
to both ends of such a path, and the reconvergence pessimism removal takes back the derate on
the shared part. The 0.1 ps that is left most likely comes from the clock's slew at the
bank's pin, which the top's tree sets here and the SDC's driving cell in the bank's own run. At FF the bank's own
worst setup path is a port path with a fixed budget, so the bank's registers have more room
(+260.1 ps) than its summary shows (+167.1 ps). The top's register paths match exactly. The
worst path across the boundary, from ``u_fetch_stage.lookup_valid`` to
``u_bank0/req_tag_q[7]``, has 0.5 ps less slack flat than the top timed alone gives at the
bank's pin ``req_tag[7]``, so the bank's view is slightly optimistic there. At FF the request
bus into ``u_bank3`` differs by 0.3 ps the same way. No path fails flat that passes at its
own level.

Port paths are the exception. The SDC's port budgets count from the register nearest the mean
clock arrival. With the banks flat, their registers count too, so the reference moves from one
of the top's registers to one inside a bank (``u_bank1/u_l0.g_entry[70].target[10]`` at SS).
The top was timed alone with the bank's view and the same SDC to see how far this goes:

==========================================  ======  =======  ===========
Port path (ps)                              Corner  Flat     Top alone
==========================================  ======  =======  ===========
Hold from ``fetch_addr[38]``                FF      +3.0     +12.0
Setup to ``upd_ready``                      SS      +52.7    +65.7
Setup to ``upd_ready``                      FF      +204.7   +239.3
Setup from ``upd_target[31]``               FF      +222.7   +214.9
==========================================  ======  =======  ===========

The flat port figures carry this shift, in either direction, so the port budgets are judged by
the top's own timing and by sign-off. The worst hold slack of the flat run (+3.0 ps) is such a
port path, and a port path that fails only in the flat run must be checked there before it is
listed.

1.25 GHz grade
--------------

The grade's two levels are checked like the 1.18 GHz levels, with the same scripts, on their
own routed layouts. ``make check-1g25`` runs every check below, goes on past a failure and
names the checks that failed. The top's equivalence is with the patched copy of the RTL, which
the grade synthesizes, and its flat timing reads the grade's own mode files at 800 ps. The
locked reset benches keep their 847 ps clock. The netlists run without delays there, so the
clock only paces the cycles and the grade's period makes no difference. Slack rows in
signoff/pending are named by design, so an open item of the grade would share its row with the
1.18 GHz level.

The placed floorplan check (``make check-floorplan-1g25``) is left out of ``check-1g25``, as
``make check-floorplan`` is left out of CI. The bank's utilization is judged on the routed
layout, and before the clock tree and hold buffers it falls short. The grade's placed bank
shows 54.37%, where 58% within 1.5 points is wanted, and the 1.18 GHz bank shows 54.11%.
Every other item of that check passes at both levels.

Results on the grade's first build (commit 858b8ef, bank DEF 7dd62aae, top DEF 1680a88f), run
with four threads:

=============================  ======================================================  ======
Target                         Result                                                  Time
=============================  ======================================================  ======
check-floorplan-route-1g25     7 and 8 items pass; bank utilization 57.67%, SLVT       20 s
                               19.8% bank and 8.5% top
check-route-1g25               0 overflow and 0 router violations at both levels       1 s
check-slack-1g25               bank +27.6 ps setup, +9.7 ps hold; top +31.9 ps,        1 s
                               +8.7 ps
check-scan-1g25                bank 8 chains of 1,586 to 1,587 flops; top 4 chains     5 min
                               of at most 1,036 and all 36 shift through its ports
check-spares-1g25              bank 15 clusters, 41.3 um (45); top 26 clusters,        8 s
                               49.6 um (50), 1.77% of cells
reset-sim-1g25                 every control output known from edge ``j+2``, pass at   9 s
                               both levels
flat-timing-1g25               func +26.3 ps at SS, hold +8.7 ps at FF; shift +78.0    64 s
                               ps at SS; no failing endpoint
equiv-btb_bank_1g25            EQUIVALENT                                              21 s
equiv-btb_top_1g25             EQUIVALENT, with the patched RTL                        8 s
handoff-1g25                   hand-off check passes at both levels                    85 s
=============================  ======================================================  ======

The scan time is mostly the simulator's build of the flat netlists. The whole sign-off runs of
the grade are not among these checks. ``make signoff`` runs them after the 1.18 GHz
configurations.

Compact derivative
------------------

The compact derivative (``btb_top_compact``) is the top with the patched RTL in two bank rows
of two, around four copies of the unchanged 1.18 GHz bank. It is checked with the same scripts
as the other tops, on its own routed layout. ``make check-compact`` runs every check in the
table below, goes on past a failure and names the checks that failed. Scan shift, the reset
bench and flat timing put the 1.18 GHz bank's routed netlist in each bank (flat timing also its
SPEF), the equivalence is with the patched copy of the RTL, and the flat run reads the
derivative's mode files. Spare coverage holds the derivative to the top's plan, with e0 to e3
as the clusters without flops, since its strip ends at e3.

The floorplan check knows the derivative by its settings and by the level, which selects its
limits file (signoff/btb_top_compact.limits.toml). It judges every top as follows:

=================  ===================================================================
Item               Rule
=================  ===================================================================
die_area           outline area at most the level's ``die_area_um2`` goal
aspect             long edge over short at least ``min_aspect`` and at most
                   ``max_aspect``, where the settings give them (derivative: at most 2)
channels           banks sharing a south edge form a row, the lowest row on the south
                   edge and as many rows as ``bank_rows`` says; every gap between
                   neighbours in a row and between neighbouring rows wider than 0 and
                   at most 12 um
bank_orientation   every bank in R0, or the east half in MY with ``mirror_east_banks``
pin_sides          fetch and prediction in the middle third of the north edge, update
                   bus and slot port in the west third of the south edge (the I/O ECO
                   revision's update bus in the east third), APB, scan, clocks and
                   resets on the west edge
routing_layers     signals up to M7 and only M7 over a bank, supply pins on M9
=================  ===================================================================

``make check-floorplan-compact-bad`` moves the north row of a placed derivative up until
36 um separate the rows (``tests/cases/floorplan/raise_north_row.tcl``). The north banks then
cover the strip's rows and cells, so the target passes only when the check fails on exactly
the channels, with the 36 um gap named, and the keep-outs:

.. code-block:: text

   FAIL channels: 36.000 um under the row at 149.940 um; 4 banks in 2 rows, channels 8.208
   8.208 um in a row and 36.000 um between them, at most 12.0

Results on the derivative's final layout (route DEF 51ead911, commit ab7da04), three threads,
``make check-compact``:

=============================  ==========================================================
Target                         Result
=============================  ==========================================================
check-floorplan-route-compact  10 items pass; aspect 1.82, channels 8.208 um both ways,
                               128,922.9 um2, SLVT 4.1%, pins at their pin order
check-route-compact            0 overflow and 0 router violations
check-slack-compact            +40.6 ps setup, +10.5 ps hold
check-scan-compact             top 4 chains of at most 1,038 flops, all 36 shift through
                               the top's ports
check-spares-compact           open, listed: 27 clusters and 2.00% of cells pass, but the
                               relays in the channel between the bank rows lie up to
                               145.37 um from a cluster (50)
reset-sim-compact              every control output known after reset
flat-timing-compact            func +33.8 ps at SS, hold +8.3 ps at FF; shift +80.7 ps at
                               SS, hold +8.3 ps at FF; no failing endpoint
equiv-btb_top_compact          EQUIVALENT, with the patched RTL
=============================  ==========================================================

The spare miss is open. On an earlier build (route DEF 6a589575) the same check missed by 0.68
um at the same place on the west edge, and ``check-route-compact`` failed on a global-route
overflow of 2. The layout is still changing, so these figures hold for DEF 374ec4b5 alone.
