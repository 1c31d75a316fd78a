Design review
=============

The plan was reviewed against the requirements alone before design work, by working
concrete cases through it. Each row is a fault that a case showed, the fix that went into the
design specification, and the test or run that covers it. Rows N1 to N3 come from a second
reading of the plan and the requirements, in which nothing was run. Rows E1 to E5 are the cases
worked through the spare plan and the IND_OFF ECO of release 1.1, and rows G1 to G6 those worked
through the plan of the 1.25 GHz grade of release 1.2, on release 1.1's layout with the period cut
to 800 ps. Rows C1 and C2 come from the plan of the compact derivative of release 1.3, read
against the requirements, the bank's pin order and LEF and release 1.2's records, before any
flow was run. Row C3 is a fault that the derivative's first trial showed, and its fix. Row D1 is
a fault of the frozen RTL found by working a case through the interface description after
release 1.2, and its fix, which every top level of the design now carries.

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
   * - E1
     - A spare flop marked ``dont_touch`` stops the clock-tree builder, and one left out of the
       stitch breaks the chain count that sign-off's scan check holds against every scan flop.
     - serious
     - Spare flops are scan flops of the design's own type, made before the stitch and the
       tree, on the ungated clock, and are not ``dont_touch``. Only the logic spares and their
       ties are.
     - scan chain reports (spare flops in the chains), shift simulation of all 36 chains,
       sign-off clocks at both levels
   * - E2
     - PRED_OFF reaches the early prediction at ``t+4`` and the final one at ``t+5``, so the
       lookup accepted at ``W-4`` can show an early hit and a final miss; a second control bit
       read the same way would do the same.
     - minor
     - The interface description gives both PRED_OFF edges. IND_OFF is read once, by the
       indirect hit register at ``t+2``, which both predictions take.
     - bench: IND_OFF agreement check in the ind_off run, seen to fail on a change that gates
       the final prediction again at ``t+4``
   * - E3
     - A gate placed in the layout at another stage than the RTL patch's gives a netlist that
       matches at the ports but not register by register, which equivalence refuses.
     - serious
     - The metal patch puts each gate into the same register's next state as the RTL patch
       (``u_apb.ind_off``, ``u_apb.answer_data[1]``, ``u_indirect.result_hit``).
     - sign-off equiv and rtl of both IND_OFF configurations
   * - E4
     - Routing a few changed nets on the routed top moves neighbouring wires and clock trunks,
       on a revision with +18.5 ps of setup that no sizing may win back; and a tap on a weak
       cell slows the path it sits on.
     - serious
     - The changed nets are routed in a scratch session with every other net held as special
       wiring and spliced into the DEF. A first mapping tapped the read mux's AO32 output and
       missed by 1.4 ps at sign-off, so the tap moved to the inverter after it.
     - splice report (every other net byte-identical), sign-off frozen, slack and timing of
       both IND_OFF configurations
   * - E5
     - With the design description in the shared include, the IND_OFF configurations would
       sign off the frozen RTL and bench, not the patched ones.
     - serious
     - Each top configuration sets its own ``design``; the IND_OFF ones name the patched copy.
     - sign-off design and bench of the IND_OFF configurations, whose ind_off run fails on
       the frozen RTL
   * - G1
     - At 800 ps, 39 endpoints of release 1.1's top miss: ``scan_in[32]`` into bank 3 in
       functional mode (-28.5 ps), hub to bank 3 requests (-18.4 ps) and bank 3 results to the
       hub (-11.2 ps), the update pins (-26.2 ps at 380 ps) and the APB answer path (-11.0 ps).
       They are long strip wires that are already SLVT, which SRAM clocks, hold buffers and
       threshold swaps do not reach.
     - serious
     - The scan inputs get a false path in functional mode, where scan_en at 0 deselects every
       scan input (the equivalence proof with scan_en held at 0 covers it), and the shift
       budget in the flow. IND_OFF is synthesized with the rest. The grade is synthesized and
       placed at 800 ps, and planned repeater chains on double-width upper-layer wires for the
       far-bank buses and the update bus were to follow where that missed. The first build met
       every class at sign-off (+31.1 ps on hub to bank 3 requests, +33.5 ps on the update
       pins), so the chains were not built.
     - run record "Release 1.2, the 1.25 GHz grade"; sign-off slack of ``btb_top_1g25``
   * - G2
     - The period and the crossing and reset bounds are literals (``create_clock -period 847``,
       ``set_max_delay 847``), so a grade file that sets a variable and then reads them still
       builds and repairs at 847 ps.
     - serious
     - Both levels' constraints read ``core_period_ps``, 847 by default, and the grade's set
       it to 800. The 1.18 GHz synthesized netlists and routed DEFs rebuild to the same bytes.
     - sign-off sdc and exceptions of both grade configurations; DEF hashes of the 1.18 GHz
       results
   * - G3
     - I/O budgets scaled with the period (321 and 359 ps) take time from the fetch and branch
       units, whose delays come from wire lengths in the core's floorplan. The update path is
       -26.2 ps at 380 ps.
     - serious
     - The grade keeps 340 and 380 ps outside.
     - sign-off port budgets of ``btb_top_1g25``
   * - G4
     - The top's 7.1% SLVT comes from the recovery step at 847 ps with an 80 ps margin, and
       the 40 and 80 ps margins are offsets between the flow's timing and sign-off's, not
       shares of the period.
     - serious
     - The margins stay in picoseconds, and the first build measured SLVT at both levels
       (bank 19.8%, top 8.5%).
     - floorplan check's SLVT share on both grade levels
   * - G5
     - An earlier SRAM clock gains about 4 ps on the bank's read path, not 32, since the
       SRAM's write paths (+20.7 ps) lose what the read paths (-13.1 ps) gain.
     - serious
     - The SRAM clock is left to balance read and write paths. The bank synthesized at 800 ps
       met at sign-off (+31.8 ps) with the read path's cells chosen for it.
     - sign-off slack and hold of ``btb_bank_1g25``
   * - G6
     - A target missed after three attempts ships as pending, which fails ``--release``. The
       locked reset benches keep an 847 ps clock. The shared top include names the 1.18 GHz
       bank views. CI is at 44 minutes before the grade is added. The top's spare coverage
       passes by 0.5 um.
     - minor
     - The README says when the grade is not signed off. The reset benches run without delays,
       so their clock does not matter. Each top configuration names its own bank views. The
       grade's flow runs beside the 1.18 GHz flow in CI. Spare clusters stay where the plan puts
       them.
     - README; four-state reset runs of the grade; CI time of a clean clone; spare check of
       the grade
   * - C1
     - A strip between a south bank row (R0) and a mirrored north row (MX) left 36 um between
       the partitions, from y = 113.94 to 149.94 um, three times the 12 um limit, with top logic
       between the banks again. The floorplan check measured only horizontal gaps in one row
       on the south edge and would not have seen it.
     - serious
     - The strip runs along the north edge, and the banks stand under it in two rows of two,
       all R0, with 8.208 um channels both ways (484.272 x 266.220 um, aspect 1.82). The south
       row's buses and clock reach the strip on M7 over the north banks, and no fetch or
       prediction wire crosses a bank.
     - floorplan check of ``btb_top_compact`` (channels in both directions), and its bad case
       with 36 um between the rows (``make check-floorplan-compact-bad``); the trial through
       global route (run record "Release 1.3, the compact derivative")
   * - C2
     - The floorplan check assumed one row of banks, an aspect of 6 or more and mirrored east
       banks, and the aspect of the derivative stands only as a comment in its limits. The
       8 um channel between the columns is no route for the 180 fetch and prediction wires. The
       testbench was locked while the plan asked for better tests of three surviving mutants.
     - minor
     - The check takes the level's rules: channels both ways, aspect at most 2, banks all R0,
       the pins against the specification's edges and thirds, and the die area against the
       level's own limits. The north strip keeps the fetch and prediction wires off the
       channels. The testbench is free again, and the mutants got their runs and proofs.
     - floorplan check of every level; verification plan, "Mutants that survive"
   * - C3
     - In the first trial the south row's outputs drove their 124 um of M7 over the north banks
       with the bank's own output cells, sized for the short wires under the strip. With about
       17 fF on a 125 um net, 48 of the 220 south-bank outputs passed the 320 ps slew limit at
       SS, up to 464 ps, and the route stage counted 96 slew misses. Three times the M7 spacing
       cut the load by a fifth, not enough, and buffers in the strip's first rows took the
       routes round the north banks.
     - serious
     - The channel between the rows keeps its site rows over each south bank for a relay on
       each south-bank output, straight above its pin, which then drives the M7 run. Every
       other site of those rows is blocked until the fill, so no other logic stands between
       the banks. No spare cluster stands there, so the relays are up to 145 um from one,
       against 50 um, an open item.
     - sign-off ``electrical`` of ``btb_top_compact``; the route stage's slew count; floorplan
       check (channels and keep-outs); spare check of the derivative
   * - D1
     - A lookup of slot 17 predicted with generation 0, and the slot was recycled once (gen 1)
       and swept. With lookups on every cycle, the branch unit then handed over the resolution
       with ``upd_gen`` 0, which waited in the queue while seven more recycles brought gen[17]
       back to 0. It was staged, found current and written, and the new context of slot 17
       hit the old branch. Any split of eight recycles between the branch unit's hold and the
       wait in the block did the same, once a sweep had completed between them.
     - serious
     - Every queue entry carries a recycled flag, set whenever the epoch broadcast names its
       slot while it waits (a bump at the accepting edge included), and the staging register's
       stale bit is held from the take until the next take, set by the flag, a bump of its
       slot or a generation mismatch. The update is then dropped at issue however many
       recycles came while it waited.
     - bench run ``scrub_loop`` (its recycle-wrap cases); the bench's epoch check, which now
       places a resolution in the latest epoch of its generation; run record "Recycle against a
       waiting resolution"
