015: Recycle against a waiting resolution
=========================================

A case worked through the interface description after release 1.2 showed that the frozen RTL
could write a stale resolution. The fix changes three top modules, so every top level was
synthesized, laid out and signed off again, and the IND_OFF change was mapped again onto the new
base's spares. The banks are not touched and their layouts are the same bytes as before
(2b237d2b and 7dd62aae). Flow figures are at SS with 5% OCV and 25 ps setup uncertainty, and
sign-off's slack, power and IR figures rest on the SRAM's typical-only view, so they are
estimates.

The failing case
----------------

A lookup of slot 17 predicts with generation 0. The slot is recycled once (gen 1) and the sweep
that this starts completes, so ``old[17]`` and ``new[17]`` are 0 again. Then lookups take every
slot, the branch unit hands over the resolution with ``upd_gen`` 0 (it held it across one
recycle, which the interface allows), and the resolution waits. Seven more recycles of slot 17
are acknowledged, since ``old + new`` stays below 7, and gen[17] comes back to 0. When the
lookups stop, the scheduler stages the resolution, compares its generation with gen[17], finds
them equal and writes it. UPDATES counts it, and a lookup from slot 17, now a new context,
hits the old branch.

The staleness check compared only the 3-bit generation at the take and at each edge while the
resolution was staged. Nothing remembered that the slot had been bumped while the resolution
waited, so eight bumps in all, split in any way between the branch unit's hold and the wait in
the block, hid it. The testbench let this pass as well: its epoch check placed a resolution in
the next epoch at or after the slot's current one with the same generation, so the resolution
above counted as trained in the epoch that the wrap reached.

The fix
-------

Each queue entry now has a recycled flag. The epoch broadcast (``epoch_valid`` and
``epoch_slot``, in slot ``A`` for a bump at edge ``A``) sets it when it names the entry's slot.
The receiving register makes the same comparison in its one cycle, so a bump at the accepting
edge counts, and the queue hands the flag on to the scheduler with the oldest resolution,
including a broadcast in the cycle of the take. The staging register's stale bit is now held
from the take until the next take and is set by that flag, by a bump of its slot at the take
edge or later (``check_bump`` from the epoch logic), or by a generation mismatch. The cost is
eight flag flops, nine 5-bit comparators and a few gates (top flops 3,131 after synthesis).

The testbench changes, all of them:

* The reference model marks every waiting resolution of a slot when it is bumped, one accepted
  at that edge included, and drops a marked resolution at issue whatever its generation.
* The epoch check places a resolution in the latest epoch of its generation at or before the
  slot's current one, and a resolution accepted at an edge that bumps its slot trains nothing.
* New recycle-wrap cases work the failing case in slot 17 and six other splits of eight
  recycles (seven held and the eighth while queued, at the accepting edge alone and queued, at
  the take edge, at the edge that writes the entry ahead and in the issue slot), a slot with
  eight recycles requested while its resolution waits, and controls that must be written and
  hit. They run at the end of ``+test=scrub_loop +seed=9``, once the block is quiet, and
  ``+test=recycle_wrap`` runs them alone. They first stood as a run of their own in every run
  list, but sign-off's design check allows 12 runs and the lists on the IND_OFF copy of the
  bench then had 13 (``fail bench/runs: 13 runs (at most 12)``), so no list gained a run.
* Sign-off's mutant draw on the top (the first ``--record`` run of ``btb_top``, commit
  33bb04a) left one survivor in the fix, the recycled flag of queue entry 6 never set. The
  cases let the flag alone decide a drop only in the entries that their resolutions reached.
  A last case now queues eight resolutions of slot 28, one bump short of their generation,
  behind lookups, bumps the slot once and checks that all eight are dropped and the branch
  misses, in two rounds that move the queue's write pointer by 14, so every entry holds one.
* ``eco/ind_off/tb.patch`` was made again for the new bench, with the same changed lines.

On the RTL before the fix the new run fails in every wrapping case, first on the counters and
then on the lookup (slot 17: UPDATES went up by 1 and DROPPED by 0 at edge 4454, and the lookup
hit at edge 4460 with word 15, type 2 and target ``0x1a28f8eebf02``). With the new epoch check
alone, 6 of 16 extra seeds of the random runs also fail on that RTL, where the old bench passed
them all. On the fixed RTL every run passes in the simulator and in Verilator (scrub_loop now
takes 1.6 s and 20,579 cycles there, the top's list 9.9 s). Hand-made mutants of the fix (flag
never set, stale bit not held, accepting-edge bump ignored, take-edge bump ignored, flag not
written with the entry, broadcast of the take's cycle left out, and the flag of each single
entry dead) each fail scrub_loop; with entry 6's flag dead it fails at edge 18349 on the
counters:

.. code-block:: text

   BENCH FAIL [15613.598 ns, edge 18433] slot 28, round 0, bumped once in the queue: UPDATES
   and DROPPED went up by 1 and 7, expected 0 and 8

IND_OFF in metal on the new base
--------------------------------

The IND_OFF change is built in metal from spares on the routed base, tapping existing nets by
name, and the new netlist names them differently. Each net was traced afresh by its function.
The APB write decode and read mux now stand in the strip beside ``pred_off``, about 200 um east
of the spare flop, so the mapping uses 14 spares in 5 clusters (12 in 3 before), with spare
buffers from cluster s3 for the run west. The answer register is now an OAI21 and AO221, and the
new term joins the OAI21's A2 input, which has 37 ps more slack than its critical input. The
ECO document gives the mapping and its picture. Both revisions keep to 9 masks (M1 to M5, V1 to
V4), with 26 touched nets, 0 router, DRC and antenna violations, and sign-off's ``frozen`` check
passes on both.

Layouts
-------

Every top was rebuilt by the flow as committed, with no change to a script or setting. The
flow's figures (route stage, or the metal stage for the IND_OFF results):

==========================================  ==========  =========  ==========  ==========
Level                                       Route DEF   Setup SS   Hold FF     Router
                                                        (ps)       (ps)        violations
==========================================  ==========  =========  ==========  ==========
``btb_top`` (base)                          b72fb4ff    +40.1      +8.5        0
``btb_top_eco`` (I/O ECO revision)          123c0878    +16.8      +8.5        0
``btb_top_ind_off`` (base with IND_OFF)     827c1cf3    +39.6      +8.5        0
``btb_top_eco_ind_off``                     ec5a9e77    +16.8      +8.5        0
``btb_top_1g25`` (800 ps)                   e9b4e0fd    +35.6      +7.9        0
``btb_top_compact``                         5289356e    +40.2      +8.4        0
==========================================  ==========  =========  ==========  ==========

The project's checks pass on all of them (``make check-1g25``, ``make check-compact`` and the
1.18 GHz checks of ``make signoff``). Flat timing across the hierarchy:

==========================================  ===========  ==========  ===========
Level                                       Func SS      Hold FF     Shift SS
==========================================  ===========  ==========  ===========
Base                                        +33.9 ps     +8.3 ps     +82.2 ps
I/O ECO revision                            +24.3 ps     +8.3 ps     +94.5 ps
Base with IND_OFF                           +33.9 ps     +8.3 ps     +79.7 ps
I/O ECO revision with IND_OFF               +24.6 ps     +8.3 ps     +91.5 ps
1.25 GHz grade                              +28.5 ps     +7.9 ps     +82.2 ps
Compact derivative                          +33.8 ps     +8.3 ps     +87.4 ps
==========================================  ===========  ==========  ===========

The I/O ECO revision's changed share is 1.70% of placed cells (limit 2%). The top's spares
stand within 49.5 um of every cell (plan 50 um), the grade's within 48.9 um, and the
derivative's relays stay up to 145 um from a cluster, the open item it had before.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=4`` ran from a clean clone of commit 3098ac6 with
the locked limits beside it, in 10,219 s (170 minutes), two runs at a time with seven cores each.
The eight routed DEFs were the same bytes as in the working build. Every project check passed,
and seven configurations gave SIGNOFF PASS:

==========================================  ==========  ======  =========  ==============  =========  =======  ============
Configuration                               Routed DEF  Checks  Setup SS   Hold SS, FF     Power      IR drop  Verdict
==========================================  ==========  ======  =========  ==============  =========  =======  ============
``btb_bank``                                2b237d2b    28      +33.9 ps   +23.0, +8.2     39.6 mW    0.33%    SIGNOFF PASS
``btb_top`` (base)                          b72fb4ff    29      +26.0 ps   +24.0, +8.3     180.6 mW   0.59%    SIGNOFF PASS
``btb_top_eco`` (I/O ECO revision)          123c0878    30      +5.2 ps    +24.0, +8.3     180.7 mW   0.59%    SIGNOFF PASS
``btb_top_ind_off`` (base with IND_OFF)     827c1cf3    30      +26.0 ps   +24.0, +8.3     180.6 mW   0.59%    SIGNOFF PASS
``btb_top_eco_ind_off``                     ec5a9e77    30      +5.2 ps    +24.0, +8.3     180.7 mW   0.59%    SIGNOFF PASS
``btb_bank_1g25`` (800 ps)                  7dd62aae    28      +31.8 ps   +26.1, +9.5     42.6 mW    0.71%    SIGNOFF PASS
``btb_top_1g25`` (800 ps)                   e9b4e0fd    29      +21.0 ps   +24.3, +7.6     194.4 mW   0.64%    SIGNOFF PASS
``btb_top_compact``                         5289356e    28      +47.7 ps   +25.0, +8.3     179.1 mW   0.55%    SIGNOFF FAIL
==========================================  ==========  ======  =========  ==============  =========  =======  ============

The mutant draws catch 29 of 30 at every level, with ``~update_remove`` in
``maint_insert_way6`` the one survivor, as before. The first ``--record`` run of the top, on
the bench of commit 33bb04a, had left the entry-6 flag survivor, which the slot-28 rounds now
catch. The I/O ECO revision's setup slack fell from +30.5 ps (release 1.1) to +5.2 ps, on
``upd_valid`` to ``upd_ready``, with and without IND_OFF; it is met.

The compact derivative failed ``electrical``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 379 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: slot_id[1], slot_id[2], slot_id[3]

In the rebuilt netlist these three bits of the recycle request go straight to the AND gates of
the request register's synchronous reset. The clock tree stage gives every bare port a buffer of
its own and keeps those from repair, but at that stage these ports drove placement buffers,
which a later repair removed. The item is listed in signoff/pending
(``btb_top_compact:electrical:port_buffers``). The fix, keeping every buffer that a port drives
from the tree stage on, changes the flow of every level, and was not made in this run. The fix
that followed is in run record "Port buffers after repair".

Not run
-------

* No run with the release bars was made on these layouts, and the compact derivative's
  ``electrical`` miss was not fixed.
* The mutant proofs of the verification plan (``make mutant-equiv``) were not run again.
* No extra DRC draws were made on the new layouts; each run's default draw is the only one.
