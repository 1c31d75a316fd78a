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
                       generation that has come round again cannot hide a stale entry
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
are read exactly once traffic has stopped, and within their window while it runs.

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
   * - ``+test=reset +seed=3``
     - Core reset in mid-traffic with an APB write just before it, a lookup, a resolution and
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
       generation 7, so that each copy of the generations is seen with every bit at 0 and at 1
     - R4
   * - ``+test=queue +seed=5``
     - Lookups in every cycle while 14 resolutions wait, so exactly 8 are taken and
       ``upd_ready`` falls, then recovers; one branch updated six times and seven more of its
       set all hit, then two more replace ways 0 and 1; in every bank, removals of absent
       branches in a full set at each position of the replacement pointer; several branches in
       one quarter from main and from L0, L0 hits at positions 0 and 2 with the offset past
       position 0, and a main hit ahead of an L0 hit in one quarter
     - update queue full, R9, R10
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
       lookups of one packet 1, 2 and 3 cycles apart); indirect and far branches early and
       final, with and without their history and with an indirect entry of a later word; five
       far branches in one indirect set; every L0 filled four times over, one branch at a
       time, looking up the entry to be replaced next from its own slot and from another, and
       at last every entry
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
       both are dropped
     - N2
   * - ``+test=far_branch +seed=10``
     - A conditional branch at word ``0x3FFFFFFFFF8`` with target ``0x40000000010`` must come
       back as type 1 with the full target, from main and then from L0, from offsets 0 and 8;
       a near branch after it; the last word of the address space; a far branch backwards; the
       far branch made near, far again and removed
     - N3, R7

R1 is covered by the latency check in every run, R11 by the four-state simulation of every
run, and R2 by the floorplan check rather than the testbench. The runs take about 5 s together
in Verilator.

A second copy of a branch, a fill that should have been dropped for a recycle, or an entry
that a rewrite should have missed changes no prediction by itself. It does change which entry
the next fill of a full L0 replaces, so the runs that make these races end by filling every
L0 past its size one branch at a time, and the entry that the model replaces next is looked up
just before each fill. Positions move by one at each turn round the L0, and packets, targets
and types are random, so that every entry holds every position and both values of each bit
before it is looked up.

Two plus-arguments help when a run fails: ``+trace`` prints the model's bumps, sweeps, fills,
fill drops, and update reads and writes, with their edges, and ``+failure_limit=N`` lets a run
go on past the first 20 failures.

Choices where the interface leaves room
---------------------------------------

The testbench takes these readings, each from the intent of the interface description.

* The edges ``j`` and ``j+1`` of a core reset still run as usual, so lookups accepted there are
  lost at ``j+2`` with the rest.
* When a fill, an update's L0 rewrite and a clear by slot meet at one edge, the fill's entry
  is chosen from the L0 as it stood before that edge and stays valid, and a clear by slot wins
  over a rewrite of the same entry.
* A sweep may start during the initial clear, since the start rule has no exception. Its rows
  are scrubbed from slot ``F0+256`` on.
* ``STATUS`` bits [11:8] count waiting resolutions as ``upd_ready`` does. Bits [23:16] may count
  either the rows read or the rows written, and both are accepted.
* For an APB access, the core is in reset from ``j+2`` while ``rst_n`` stays low, and running from
  ``F0``. At the edges ``j``, ``j+1`` and ``k`` to ``k+4`` either answer is accepted. A write
  reported without error must show in a later read, unless a core reset followed it, and a
  failed one must not.
* The APB outputs must be 0 from the third ``apb_clk`` edge that samples ``apb_rst_n`` low.
  ``apb_pready`` outside an access phase is an error, except in the first two edges of an APB
  reset, where the synchronizer may still let an access that the master has abandoned
  complete.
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

Mutants that survive
--------------------

The sign-off command's mutant draws were caught at 28 of 30 (bank, where it stands in the
top) and 29 of 30 (top), with the control draws passing at both levels. The survivors, each
left in the design and not removed:

* Bank: the clock of one L0 entry's clock gate inverted (entry 15's data gate). In a
  zero-delay simulation a flop clocked on the falling edge takes the same data half a cycle
  later, so no port shows it.
* Bank: ``first[0]`` stuck at 1 in the L0's target select for position 0. Position 0's data is
  already masked by the offset, and a hit at position 0 always comes first, so the select is
  the same.
* Top: the sweep start condition of ``old_count`` in the epoch unit stuck at 0. The epoch run
  reads ``SLOT_INFO`` across sweep starts and sees the right counts with this mutant; why the
  statement makes no visible difference has not been worked out, so it is listed as a
  weakness of the runs.
* Top: ``~update_remove`` stuck at 1 for one way of bank 2's merge. A removal in a full set at
  every position of the replacement pointer showed no change in the runs.

No proof was made that the last two are unobservable.
