Design review
=============

The plan was reviewed against the requirements alone before design work, by working
concrete cases through it. Each row is a fault that a case showed, the fix that went into the
design specification, and the test or run that covers it. Rows N1 to N3 come from a second
reading of the plan and the requirements, in which nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The early prediction left at edge 5, so it reached the pins in cycle 6 and the final
       one in cycle 7, one over the limits of 5 and 6.
     - serious
     - The L0 result registers are the bank's ``early_`` outputs and the quarter merge sits in
       the compare cycle, so predictions leave at edges 4 and 5.
     - bench: latency of both predictions on every lookup; pipeline table of the
       specification
   * - R2
     - A top column between banks 1 and 2 made an 85 um gap, against 12 um at most between
       partitions.
     - serious
     - The top takes a west region and a north strip; banks stand 8 um apart.
     - floorplan check in CI (channels, aspect)
   * - R3
     - A resolution of slot 7 arriving two cycles after ``slot_ack`` was written with the new
       generation, so the new context hit it and no sweep would ever clear it.
     - serious
     - ``pred_final_gen`` returns the lookup's generation, the update bus carries it back as
       ``upd_gen``, and an update that is not current is dropped at issue.
     - bench: resolutions 1, 2 and 10 cycles after ``slot_ack`` and one accepted the cycle
       before
   * - R4
     - A bump in a sweep's completion cycle was lost, and nothing started a sweep from idle,
       so an old generation could return and the eighth recycle could wait for ever.
     - serious
     - Two counts per slot move at a sweep's start, a bump at a start or completion counts
       after it, and a sweep starts whenever none runs and a count is not 0.
     - bench: recycles in the start and completion cycles, eight in a row from idle, no
       stale hit
   * - R5
     - The banks left reset after the top began sending them work, so row 0 of every bank
       SRAM kept its power-up contents and the first lookup was lost.
     - serious
     - The reset sequencer releases the fetch port, scheduler and epoch logic only after
       every bank; the cycles from ``rst_n`` to ``fetch_ready`` are specified.
     - bench: lookup in the first ready cycle and of set 0; gate simulation from random
       SRAM contents
   * - R6
     - A fill could write data older than an update of the same row, or a second copy of a
       branch, and the one-hot select would then OR two targets.
     - serious
     - A fill is dropped after an update write since its read and when a fill since its
       search holds the branch; an update rewrites every matching L0 entry.
     - bench: directed fill races; model check that no two L0 entries hold one branch
   * - R7
     - An L0 hit on an indirect-type branch had no target, because the bank can only form
       a near target.
     - serious
     - Indirect-type L0 entries keep no target, and the early select takes the indirect
       table's result.
     - bench: early predictions of indirect and far branches
   * - R8
     - The APB side decided the error on a core reset that it saw through a synchronizer, so
       a write could be done and reported failed.
     - serious
     - The responder sits in the ``clk`` domain, reset by ``apb_rst_n`` synchronized to
       ``clk``, and gives the error itself.
     - bench: APB during, across and after a core reset; each reset alone
   * - R9
     - Two L0 hits at positions 1 and 3 of one quarter ORed their targets.
     - minor
     - A per-position hit and priority step, in the cycle 2 budget.
     - bench: several branches in one quarter; placed timing of cycle 2
   * - R10
     - Each new resolution of one branch went to another empty way.
     - minor
     - The way that already holds the branch is the victim first.
     - bench: repeated updates of one branch
   * - R11
     - The kit's SRAM model ORs writes and gives unknown data after a cycle without a read.
     - minor
     - The project's simulations use a plain-write model, and every SRAM-derived hit or fill is
       qualified by a registered valid.
     - four-state reset simulation
   * - R12
     - Exactly one prediction of each kind per lookup cannot hold for lookups in flight at a
       core reset.
     - minor
     - They are lost, as the interface description states.
     - bench: core reset in mid-traffic
   * - R13
     - Sign-off's utilization counts the SRAMs and reads about 65% for a bank at 58% of its
       rows.
     - minor
     - The 58% is standard-cell area over the core less SRAMs and halos, measured by the
       project's own script.
     - floorplan check in CI
   * - R14
     - At 48 L0 entries the outline's aspect would fall to about 5.2.
     - minor
     - The bank's shape changes to keep the aspect at 6 or more and utilization at 58%.
     - floorplan check in CI
   * - R15
     - The top's scan chains were described two ways, and the ECO text moved the slot pins
       too.
     - minor
     - Chain 3 of the top is on ``apb_clk``, at most 1,700 flops each; only ``upd_`` pins move.
     - scan check; the ECO's pin check
   * - N1
     - An update's L0 search found no copy of branch B; while its write waited, a lookup
       filled L0 with B's old target, which then outlived the update. Likewise an entry
       matched at the search could be given to another branch before the write.
     - serious
     - Every fill into the bank is dropped from the update's search until its write.
     - bench: directed test of both variants
   * - N2
     - Updates first starved the sweep, so a recycle after seven bumps never completed;
       scrub first let an old update wait across a sweep, until its generation came round
       again and it matched.
     - serious
     - With both waiting, an update and a scrub row alternate.
     - bench: loop with two idle cycles per branch; queued update across bumps and a sweep
   * - N3
     - A far conditional branch was stored as indirect, and its type came back as indirect.
     - serious
     - The indirect entry holds the branch's real type in place of a valid bit (0 empty),
       which an indirect hit returns.
     - bench: far conditional branch in early and final predictions
