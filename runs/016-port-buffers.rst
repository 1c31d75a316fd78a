016: Port buffers after repair
==============================

The compact derivative laid out with the update queue's fix failed sign-off's ``electrical``
check in the clean-clone run of commit 3098ac6 (run record "Recycle against a waiting
resolution"), on route DEF 5289356e:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 379 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: slot_id[1], slot_id[2], slot_id[3]

Flow figures are at SS with 5% OCV and 25 ps setup uncertainty; sign-off's slack, power and IR
figures rest on the SRAM's typical-only view, so they are estimates.

Diagnosis
---------

The clock tree stage looked for ports on plain logic once, before the tree, gave each of them a
buffer of its own and kept those from repair. At that point ``slot_id[1]`` to ``slot_id[3]``
drove the placement's repair buffers (``max_length4961`` to ``max_length4963`` in the placed
DEF), so they were not bare. The stage's own setup repair then took those buffers out, and from
the tree stage's DEF on these ports went straight to the AND gates of the recycle request
register's synchronous reset. Nothing looked again. The same stages run at every level, so any
level could lose a port's buffer this way whenever its netlist changes.

The fix
-------

The search for bare ports is now a procedure of the stages behind placement
(``buffer_bare_ports``). The tree stage runs it before the tree, as before, and every stage that
repairs after the tree (tree, global route, and the repair on extracted wires in the route
stage) runs it again between setup and hold repair. It then follows every step of the stage
that may take a buffer out, and hold repair and legalization see the new buffer. Each buffer
found missing is put in as before, a BUFx4 of its own kept from later repair.

Layouts
-------

Every level was laid out again with the changed stages (commit 17641d4). The second search
found six bare ports in the derivative's tree stage (``apb_psel`` and ``slot_id[0]`` to
``slot_id[4]``) and none anywhere else, at any stage. Every other level came out the same bytes
as before, so the ECO and IND_OFF results built on them did not change either. The IND_OFF
results' figures are those of their metal stage.

==========================================  ==========  ==========  =========  =========
Level                                       Route DEF   Route DEF   Setup SS   Hold FF
                                            before      after       (flow)     (flow)
==========================================  ==========  ==========  =========  =========
``btb_bank``                                2b237d2b    2b237d2b    +33.8 ps   +8.3 ps
``btb_bank_1g25`` (800 ps)                  7dd62aae    7dd62aae    +27.6 ps   +9.7 ps
``btb_top`` (base)                          b72fb4ff    b72fb4ff    +40.1 ps   +8.5 ps
``btb_top_eco`` (I/O ECO revision)          123c0878    123c0878    +16.8 ps   +8.5 ps
``btb_top_ind_off`` (base with IND_OFF)     827c1cf3    827c1cf3    +39.6 ps   +8.5 ps
``btb_top_eco_ind_off``                     ec5a9e77    ec5a9e77    +16.8 ps   +8.5 ps
``btb_top_1g25`` (800 ps)                   e9b4e0fd    e9b4e0fd    +35.6 ps   +7.9 ps
``btb_top_compact``                         5289356e    ad90e52d    +41.4 ps   +10.3 ps
==========================================  ==========  ==========  =========  =========

The derivative's flow figures were +40.2 ps and +8.4 ps before. ``make check-compact`` passes
all eight checks on the new layout: flat timing func +33.8 ps at SS and +8.3 ps hold at FF,
shift +81.5 ps (+87.4 ps before), all 36 chains shift, 27 spare clusters, and the routed netlist
is proved equal to the RTL. Its relays still stand up to 145.6 um from a spare cluster, the open
item ``btb_top_compact-spares``.

Sign-off
--------

Before the clean-clone run, the derivative alone was signed off in the checkout on the new
layout (``signoff run signoff/btb_top_compact.toml -j 12``, 30 checks with ``record``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 370 s
   SIGNOFF PASS btb_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff SIGNOFF_ARGS=--record THREADS=4`` then ran from a clean clone of commit 17641d4,
with the locked limits beside it, in 8,804 s (147 minutes). The eight routed DEFs were the same
bytes as in the working build, all 35 project checks exited 0, and every configuration gave
SIGNOFF PASS:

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
``btb_top_compact``                         ad90e52d    29      +50.0 ps   +26.1, +9.9     179.1 mW   0.57%    SIGNOFF PASS
==========================================  ==========  ======  =========  ==============  =========  =======  ============

The mutant draws catch 29 of 30 at every configuration, with the same survivors as before
(``~update_remove`` at the tops, ``first[0]`` in the L0's early target at the banks), and each
default DRC draw found 0 violations. runs/signoff.csv takes the run's figures,
of which only the derivative's changed. The derivative before and after:

=============================  =========================  =========================
Sign-off figure                5289356e (commit 3098ac6)  ad90e52d (commit 17641d4)
=============================  =========================  =========================
``electrical``                 12 of 13, port_buffers     13 of 13
Checks passed                  28 of 29                   29 of 29
Setup at SS                    +47.7 ps                   +50.0 ps
Hold at SS and FF              +25.0 and +8.3 ps          +26.1 and +9.9 ps
Power                          179.1 mW                   179.1 mW
IR drop                        0.55%                      0.57%
Cell area                      2,891.5 um2                2,905.9 um2
Wire length                    371,571 um                 371,743 um
=============================  =========================  =========================

Not run
-------

* No run with the release bars was made on these layouts.
* No extra DRC draws were made on the new layout; each run's default draw is the only one.
