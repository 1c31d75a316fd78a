009: Closure at the frozen outline
==================================

With the RTL frozen, the specification's limits gained each level's outline as a goal on its
die area: at most 23,135 um2 for the bank and 130,740 um2 for the top. This record covers the
whole runs with those goals, the release bars, further DRC draws, the pin order of the top and
the size as placed. Sign-off's figures are its own, the flow's are at SS with 5% OCV, and paths
through the SRAM rest on its typical-only view, so they are estimates.

Outline goals
-------------

The whole sign-off ran at both levels with ``--record`` on the layouts of commit 4534271,
unchanged at commits fc156b5 and 56930fe:

* ``btb_bank``: ``SIGNOFF PASS btb_bank: 28 passed``, with ``PASS goals 1 of 1``
  (die 23,134 um2).
* ``btb_top``: ``SIGNOFF PASS btb_top: 29 passed``, with ``PASS goals 2 of 2`` (die
  130,738 um2, one lookup per cycle).

The recorded figures equalled the earlier ones, so runs/signoff.csv did not change.

The top from its pin order
--------------------------

The top's pins now come from ``pins/btb_top_base.pins``, taken once from the signed-off layout
by ``scripts/write_pin_order.tcl``, and the floorplan places them from that file. The rebuilt
top is not the same layout. Rebuilding the unchanged top from its floorplan gives the
signed-off DEF exactly, so the flow repeats. The difference comes from 55 pins that the
clock-tree stage had moved off the power straps after placement: the file holds them where
they ended, so placement now sees them there from the start, and their earlier places can't be
had from the routed layout. The pins are also fixed now, so the clock-tree stage leaves them.
The routed pins match the signed-off ones shape for shape.

=================================  ================  ================
Top, routed                        Commit 4534271    Commit ce0fa97
=================================  ================  ================
DEF sha256                         03ff680e          a517ef93
Flow setup at SS                   +41.5 ps          +59.7 ps
Flow hold at FF                    +8.5 ps           +8.4 ps
Cells (taps included)              24,245            25,339
SLVT share                         5.9%              4.6%
Sign-off setup / hold              +40.0 / +8.3 ps   +45.6 / +8.4 ps
Sign-off cell area                 2,865.4 um2       2,958.5 um2
Sign-off power                     179.85 mW         179.83 mW
=================================  ================  ================

The new top was signed off again in full with ``--record`` (``SIGNOFF PASS btb_top: 29
passed``, goals included), and runs/signoff.csv took its figures. The bank did not change.

Release bars
------------

``signoff run --release`` adds the ``record`` check, which holds the main figures within 2%
of runs/signoff.csv:

* ``btb_bank`` at commit 56930fe: ``SIGNOFF PASS btb_bank: 29 passed``,
  ``PASS record 16 of 16``.
* ``btb_top`` at commit b70da5c, on the top rebuilt from its pin order: ``SIGNOFF PASS
  btb_top: 30 passed``. Setup +45.6 ps at SS and +211.5 ps at FF, hold +24.7 ps at SS and
  +8.4 ps at FF, IR drop 0.59%, power 179.8 mW, 0 DRC violations.

Neither level failed an item under the release bars, so nothing went to signoff/pending.

``make signoff SIGNOFF_ARGS=--release`` then ran from a clean clone of commit 9c3e23b, with the
mutant survivors' bench, and rebuilt every level, the ECO revision and the views. It took
4,783 s and exited 0:

::

    SIGNOFF PASS btb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS btb_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    check-floorplan-route exit 0, check-route exit 0, check-slack exit 0, check-scan exit 0,
    reset-sim exit 0, flat-timing exit 0, check-eco-share exit 0, check-floorplan-eco exit 0,
    check-slack-eco exit 0, equiv-eco exit 0

The clone had no locked folder beside it, so ``lock`` had nothing to compare there. The routed
DEF files are the same bytes as in the runs above (bank f21d0634, top a517ef93, ECO b30e0f62),
and ``record`` passed at all three (16, 17 and 17 figures). CI passed from a clean clone of
commit 46951ff in 1,463 s.

DRC beyond the default draw
---------------------------

The ``drc`` check runs the deck on a sample of windows of about 11 um. Two further draws were
run at each level with ``--seed``, each with its own output folder, which keeps the window
layouts. The markers that the check does not judge lie in rules that stock blocks break too.

=========  ======  ========  ===========  =============  ==============
Level      Seed    Windows   New          Judged         Stock-rule
                                          markers        markers
=========  ======  ========  ===========  =============  ==============
btb_bank   2       51        36           0              31,020
btb_bank   3       51        27           0              28,256
btb_top    2       273       141          0              286,371
btb_top    3       273       106          0              286,599
=========  ======  ========  ===========  =============  ==============

"New" counts the windows that no earlier draw of that level had covered, the default draw
included, by their lower-left corners. The bank's three draws together cover 114 of its 252
windows and the top's about 517 of its 1,365. No marker lies in a judged rule, so the flow needed
no change.

Surviving mutants
-----------------

The three survivors listed in the verification plan were taken up again, with no change to the
RTL and no mutant kept out of the draws (verification plan, Mutants that survive):

* Bank, entry 15's data clock gate inverted: the entry's generation, type and target take a
  fill's write half a cycle early, while its key and valid bit do not. The review run now looks
  up the entry to be replaced in the cycle whose edge writes the fill, for every entry of every
  bank with the L0 full. The mutant applied by hand fails that run at edge 9012 (a miss becomes
  a hit with the new branch's target), and the RTL passes. Sign-off's bank draw at commit
  f913eb5 caught 29 of 30, up from 28.
* Bank, ``first[0]`` stuck at 1 in bit 23 of the L0 target select: the equivalence tool shows a
  difference at the bank (``early_target[23]`` during an update read at position 0, while
  ``early_hit`` is 0) and gave no answer at the flat top in 2,400 s. The earlier argument had
  missed the update read. Directed runs pass on both the RTL and the mutant; it stays listed.
* Top, ``~update_remove`` stuck at 1 in way 6 of bank 2: the tool shows a difference in the
  way's SRAM write data (every bit but the type field), which matches the argument that only
  the type field decides an empty way. The queue run now removes a branch from every way of a
  full set in every bank and passes on both; it stays listed.

``make mutant-bench`` and ``make mutant-equiv`` repeat these runs from the patches in
tests/cases/mutants/.

Size as placed
--------------

Sign-off's ``placed_cells`` (taps, fill, decap and macros apart) reads 51,924 in the bank and
21,565 at the rebuilt top, 229,261 for the block of four banks and the top, against the
specification's estimate of about 293,000. The specification's Sizes section gives the table and
the cause: the bank's area is as planned, but a quarter of its cells are scan flops of about
0.29 um2, so the cells are larger than the estimate's average and fewer.
