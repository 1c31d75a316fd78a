008: Whole sign-off of both levels
==================================

The sign-off command was run in full (every check, both modes, ``--record``) on the routed
layouts of each level, the bank first, as ``make signoff`` does. All figures in this record
come from layouts rebuilt from a clean build folder with ``make route THREADS=8``; sign-off's
figures are its own, the flow's are at SS with 5% OCV, and paths through the SRAM rest on its
typical-only view, so they are estimates.

What the earlier layouts left open
----------------------------------

The top's whole run on the layouts of commit bd38ab9 passed 27 checks and failed two:

* ``ir``: 1.10% on VDD and 1.39% on VSS, against the top's 1.0% share, at the bank centres.
  Sign-off takes each bank's current in at the middle of its M6 pins, up to 3 um from the
  nearest M7 strap. Commit df5c5c6 halved the M7 and M8 pitches over the whole top.
* ``electrical``, ``port_buffers``: ``rst_n`` and ``apb_rst_n`` went straight to their
  synchronizers. Commit df5c5c6 gives every input port a buffer.

Continuous integration then failed on commit c3aec98, in early sign-off of the placed top:
``tapped_rows`` read 5.38% of the rows over 30 um from a tap (at most 2%). The channels
between banks had lost their taps to keep them free of cells, and their rows stood untapped.
Commit bc1b311 removes the channel rows too; early sign-off's placement check then passed.

The project's floorplan check on the routed top read 28.3% SLVT (of 24,247 cells), over the
specification's 25%. The top had been over since the placement regions: a rebuild of commit
bd38ab9 reads 28.2%, and the 21.3% quoted before was measured on an earlier layout (commit
1b1aa25). Repair buffers some 5,000 nets that run over the banks in SLVT, for the sharp edges
such wires want: 2,988 SLVT cells are such buffers and 1,664 more are setup repair's. Holding
SLVT back from repair_design alone cost 43 ps at the routed top (-2.0 ps) and still left 26.0%;
the place-and-route tool's own power recovery took each attempt back whole. Commits a223dc6
and 4534271 add a recovery step behind the repair on extracted wires: each SLVT cell off the
clock network goes to its LVT twin wherever every path through it, and through its drivers,
keeps a margin of setup slack in the flow's timing.

================================  ============  ============  ============
Top, routed                       No step       50 ps margin  80 ps margin
================================  ============  ============  ============
Commit                            bc1b311       a223dc6       4534271
SLVT cells moved to LVT           0             6,108         5,427
SLVT share                        28.3%         3.1%          5.9%
Flow setup WNS at SS (ps)         +41.4         +41.2         +41.5
Flow hold WNS at FF (ps)          +8.6          +8.5          +8.5
Sign-off setup, func SS (ps)      +39.1         +13.4         +40.0
Sign-off hold, func FF (ps)       +8.4          +8.3          +8.3
Sign-off power (mW)               180.16        179.83
================================  ============  ============  ============

With 50 ps the worst sign-off path became ``scan_in[32]`` to ``u_bank3/scan_in[4]``, 16
buffers across the strip: sign-off counts the port budget from a clock arrival 41 ps later
than the flow's reference register and reads the wires 27 ps slower, so the flow's 52 ps
became 13.4. The 80 ps margin keeps the slack that the repair left. The bank sets no margin;
its DEF and GDS are the same bytes before and after these commits.

Bank, commit 4534271
--------------------

The run was made on the bank's layout as built at commit bc1b311; commits a223dc6 and 4534271
rebuild the same DEF and GDS, byte for byte (the sign-off report's input hashes). Whole run: **SIGNOFF PASS**, 27 checks passed, 7 not applicable (frozen, antenna, rebuilt,
levels, goals, faults, record)::

    PASS  slack        36 of 36 items passed
            setup/func/SS  0.051391 ns, u_main.g_sram[2].u_sram.u_ram/rd_out[42]
                           to u_merge.res_target[33]$_DFF_P_/D
            hold/func/FF   0.009231 ns, u_l0.valid[35]$_DFF_P_/QN to u_l0.valid[103]$_DFF_P_/SI
    PASS  drc          3 of 3 items passed
            note: the deck ran on 51 of the die's 252 windows; --seed draws others
            note: 29923 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
            drop/VDD  0.62186 % (at most 1), 4.35 mV at clkbuf_2_2__f_clk (165.24, 66.69)
            drop/VSS  0.58214 % (at most 1), 4.07 mV at clkbuf_2_2__f_clk (165.24, 66.42)
    PASS  power        3 of 3 items passed
            total  39.49 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS btb_bank: 27 passed

Setup at TT +139.2 ps and at FF +175.5 ps; hold at SS +24.2 ps and at TT +14.5 ps. Shift mode:
setup +5.68 ns at SS, hold as in func. Coverage 100% of lines and branches; mutants 93.3%
(28 of 30), control draws 100%.

Top, commit 4534271
-------------------

Whole run: **SIGNOFF PASS**, 29 checks passed, 5 not applicable (frozen, antenna, rebuilt,
faults, record)::

    PASS  slack        36 of 36 items passed
            setup/func/SS  0.040044 ns, u_fetch_stage.lookup_valid$_SDFF_PP0_/QN
                           to u_apb.counter[95]$_DFF_P_/D
            hold/func/FF   0.008262 ns, release_q[1]$_DFF_P_/QN to u_core_reset_sync.stage2$_DFF_P_/SI
            note: timed by the project's Liberty views as given, not flat: btb_bank
    PASS  electrical   13 of 13 items passed
            port_buffers  0 ports meet logic with no buffer or pad between
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk  0.0061275 ns (at most 0.04235); 0 of 312 port registers over
    PASS  drc          3 of 3 items passed
            note: the deck ran on 273 of the die's 1365 windows; --seed draws others
            note: 283403 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
            drop/VDD  0.55286 % (at most 1), 3.87 mV at u_bank0 (171.504, 54.897)
            drop/VSS  0.59186 % (at most 1), 4.14 mV at u_bank3 (805.224, 54.513)
    PASS  power        4 of 4 items passed
            total  179.9 mW on the run test=workload,seed=1, mode func, corner TT
            note: each btb_bank counts with the 39.49 mW of its own run
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS btb_top: 29 passed

Setup at TT +152.1 ps and at FF +196.8 ps; hold at SS +23.8 ps and at TT +14.6 ps. Shift mode:
setup +73.5 ps at SS (an APB answer path, which keeps its 847 ps bound), hold as in func.
Coverage 100% of lines and branches; mutants 96.7% (29 of 30), control draws 95% (19 of 20).
The control survivor (the sweep start condition of one slot's ``old_count`` stuck at 0) got a
better epoch run; see Repeats below.
The denser grid of commit df5c5c6 brought the IR drop from 1.10% and 1.39% to 0.55% and
0.59%. The recovery step cut the top's own leakage from 0.387 to 0.301 mW at TT; total power
is 179.9 mW, of which 171.7 mW is the banks' and SRAMs'.

The DRC check ran the deck on a sample of windows (51 of 252 in the bank, 273 of 1,365 at the
top), as sign-off does by default; the windows not drawn were not checked in this run.

Project checks on the same layouts
----------------------------------

====================================  ===========================  ==========================
Check                                 btb_bank                     btb_top
====================================  ===========================  ==========================
Flow setup / hold WNS (ps)            +45.5 SS / +9.3 FF           +41.5 SS / +8.5 FF
Router violations, overflow           0, 0                         0, 0
Utilization                           58.12% (58% +- 1.5 wanted)   -
SLVT share                            12.8% of 54,944 cells        5.9% of 24,245 cells
Channels, aspect                      -                            8.2 um; 6.29
Pins on their edges and layers        254                          474
Clock insertion, mean at SS / FF      225.0 / 139.8 ps             581.1 / 383.6 ps (clk);
                                                                   73.0 / 43.0 ps (apb_clk)
Clock skew at SS / FF                 62.2 / 42.3 ps               86.4 / 60.4 ps (clk)
Bank clock pins at SS                 -                            359.1 to 368.8 ps
Scan chains (flops)                   8: 1,582 to 1,583            4: 1,021, 1,022, 1,022,
                                                                   58 (apb_clk)
Scan shift of every chain             pattern unchanged            36 chains, unchanged
Four-state reset simulation           552 cycles, no unknown       744 clk and 61 apb_clk
                                                                   cycles, no unknown
====================================  ===========================  ==========================

The flow's skew is the spread of every register's arrival with derates, clock gates left
out; sign-off's ``clocks`` check judges skew at the port registers, which it passes at both
levels.

Flat timing across the hierarchy (the top's and four banks' netlists with each level's
parasitics): func setup +41.5 ps at SS and +220.7 ps at FF, hold +22.8 ps at SS and +8.5 ps at
FF; shift setup +85.0 ps at SS, hold +8.5 ps at FF. No path misses in either mode.

Repeats
-------

``make signoff THREADS=8`` in a clean clone of commit d4fdb0a (an SDC comment changed, the same
DEF and GDS bytes) rebuilt both levels from the RTL, ran the sign-off command at the bank and
the top and the project's checks, and exited 0: SIGNOFF PASS at both levels with the figures
above (``lock`` was not applicable in that folder), and every project check passed. It took
about 35 minutes.

Commit 50e7264 adds to the epoch run a read of every slot's ``SLOT_INFO`` during a sweep that
the slot's own recycle started. Both whole runs were repeated there with ``--record``: SIGNOFF
PASS at both levels with the same timing, power, IR and DRC figures. The top's mutant draw
caught 29 of 30 and every control draw (20 of 20, the epoch mutant caught by the epoch run);
the one survivor, a removal's write into one way of bank 2, is reasoned unobservable in the
verification plan. The bank's draw is unchanged (28 of 30, control 20 of 20).

