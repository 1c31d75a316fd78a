013: Release 1.2, the 1.25 GHz grade
=====================================

Release 1.2 adds a faster speed grade: the function of release 1.1 closed at 800 ps at SS,
0.63 V, 100 C, as a new implementation of every layer beside the 1.18 GHz results. The bank is
the frozen RTL and the top the RTL with the IND_OFF patch, synthesized with the rest. Both are
built by the same stage scripts with the grade's settings (``flow/grade_1g25.tcl``) into
``build/btb_bank_1g25`` and ``build/btb_top_1g25`` (``make route-1g25``), in the 1.18 GHz
outlines, macro places and pin orders. The specification's section "The 1.25 GHz grade" gives
the plan. Flow figures are at SS with 5% OCV and 25 ps setup uncertainty; sign-off's slack,
power and IR figures rest on the SRAM's typical-only view, so they are estimates.

Constraints
-----------

The 1.18 GHz constraints held the period and the crossing and reset bounds as literals, so a
grade file that set a variable and then read them would still have built at 847 ps. They now
read ``core_period_ps``, 847 by default, and the grade's mode files set it to 800 and source the
design's own. With that change alone (commit ff4e6c6) the 1.18 GHz synthesized netlists and all
five routed DEFs rebuilt to the same bytes (bank 2b237d2b, base top 93b8d44f, I/O ECO revision
66a73824, base with IND_OFF 278c87e5, I/O ECO revision with IND_OFF b76bc900), and so did the
patched copy's synthesized netlist (6e3d1349).

Synthesis reads a level's SDC only below its own folder, so the first grade synthesis could not
source the design's file and, with no clock, built the bank for area (``no path is timed``).
The synthesis step now lets an SDC read below the project's root (tools page).

What the period cut does to release 1.1
---------------------------------------

The plan's review took release 1.1's layouts and cut the period to 800 ps. Sign-off then read
these classes, and the plan named a source of time for each:

=======================================  ===========  ============================================
Class                                    1.1 at 800   Source of time planned
=======================================  ===========  ============================================
hub to bank 3 requests                   -18.4 ps     repeater chains on double-width upper-layer
                                                      wires for the far-bank buses
bank 3 results to the hub                -11.2 ps     the same
update pins to the receive registers     -26.2 ps     the same, on the update bus
APB answer path                          -11.0 ps     IND_OFF synthesized, not loaded in metal
``scan_in[32]`` into bank 3, func mode   -28.5 ps     a false path with its reason and proof
bank, SRAM read into ``u_merge``         -13.1 ps     the read path's hold buffer on the short
                                                      branch, its three non-SLVT cells
=======================================  ===========  ============================================

The trial
---------

The trial built both levels at 800 ps through global and detailed routing with two of these
sources in place: IND_OFF synthesized with the top, and the scan inputs out of functional
timing. In the grade's functional mode ``scan_in`` gets a false path. It reaches only the scan
inputs of flops, which ``scan_en`` at 0 deselects, and the equivalence proof of the routed top,
made with ``scan_en`` held at 0, shows that no register or output depends on it. In the flow's
constraints ``scan_in`` gets the shift budget, as ``scan_en`` already did, so repair no longer
spends SLVT buffers on bank 3's chain input. Everything else is the 1.18 GHz flow with the
period at 800 ps. The bank keeps its outline and its pins, which ``pins/btb_bank_base.pins``
holds as taken from the 1.18 GHz routed bank, so the top's floorplan is unchanged.

Synthesis at 800 ps met its own estimate at both levels (bank 39,458 cells with 5.5% SLVT,
``the clock of 800 ps is met with 1 ps to spare``; top 8,846 cells, 4 ps to spare).

==============================  =============  =============  =============  =============
Flow figure                     Bank 1.1       Bank grade     Top 1.1        Top grade
==============================  =============  =============  =============  =============
Period                          847 ps         800 ps         847 ps         800 ps
Global route, before repair     -20.3          -39.7          -109.3         -52.7
Global route, after repair      +17.8          +15.9          -101.1         -52.9
Overflow                        0              0              0              0
Routed, before repair           +33.9          +27.6          -24.5          -23.8
Routed and repaired (SS)        +33.8          +27.6          +39.5          +31.9
Hold at FF                      +8.3           +9.7           +9.2           +8.7
Router violations               0              0              0              0
Cell area (um2)                 9,401          9,430          3,132          3,129
Utilization                     57.50%         57.67%         -              -
SLVT                            10.1%          19.8%          7.1%           8.5%
==============================  =============  =============  =============  =============

Slack is in ps. The global route's estimate at the top is far from the routed result at both
periods, as before; the route stage's repair on extracted wires aims 40 ps past zero at the top,
and the top's worst path is an update input (``upd_target[43]`` into ``u_update_queue``,
+31.9 ps), whose register takes a clock 70 ps before the mean arrival from which its budget
counts. Both levels are well under the 25% SLVT limit.

Sign-off's ``slack`` check on the trial, by class (``--only slack,electrical``):

=======================================  ===========  ===========================================
Class                                    Grade        Worst path
=======================================  ===========  ===========================================
hub to bank 3 requests                   +31.1 ps     ``u_fetch_stage.lookup_valid`` to
                                                      ``u_bank3/req_op[0]``
update pins to the receive registers     +33.5 ps     ``upd_target[6]`` to ``receive_entry[9]``
hub to banks 0 to 2                      +36.9 ps     ``u_epoch.generation[47]`` to
                                                      ``u_bank0/req_gen[2]``
APB answer path                          +57.5 ps     ``u_apb.slot_select[4]`` to
                                                      ``answer_data[10]``
bank 3 results to the hub                +68.8 ps     ``u_bank3/res_target[9]`` to ``u_select``
``scan_in`` in functional mode           excepted     -
bank, SRAM read into ``u_merge``         +31.8 ps     ``u_ram/rd_out[115]`` of SRAM 2 to
                                                      ``res_target[24]``
bank, logic into the SRAM (``wd_in``)    +44.6 ps     ``u_maint.way_branch[6]`` to SRAM 1
=======================================  ===========  ===========================================

Setup at SS was +31.1 ps at the top and +31.8 ps in the bank, hold at FF +8.0 ps and +9.5 ps.
Every class met, with about the margin that sign-off kept at 1.18 GHz, so no further source of
time was needed. The planned repeater chains and the bank's hold buffer move were not built: the
grade's own synthesis and repair, aiming at 800 ps from the start, chose the cells and buffers
that the period-cut layout lacked. The bank's worst read path, for one, now runs through SLVT
cells only from the SRAM's pin to the register, with no hold buffer on it. The chains and the
buffer move remain the next sources of time, should a later change take this margin.

Sign-off
--------

The bank's first whole run with ``--record``:

::

    SIGNOFF PASS btb_bank_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's first whole run failed one check, with everything else passing:

::

    FAIL  crossings    6 of 7 items passed
          fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[35] (asynchronous) to u_bank3.scan_in[7] (clk)

The false path leaves ``scan_in`` untimed in functional mode, so the crossings check took it as
asynchronous. The grade's top configuration now lists it as ``static`` in functional mode, with
the reason above. Sign-off prints such an entry as listed and not verified; the equivalence proof
is what covers it.

The top's second whole run with ``--record`` passed every check but ``levels``, which read the
bank's report of an interrupted ``--release`` run of the bank (its gate-level simulation had been
stopped from outside, so that run said FAIL). The bank's ``--release`` run was made again and
passed, and then the top's:

::

    SIGNOFF PASS btb_bank_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btb_top_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ran on the trial's layouts (bank DEF 7dd62aae, top DEF 1680a88f, flow of commit 858b8ef),
with the configurations of commit 56125d4.

=====================  ================  ================  ================  ================
Figure                 Bank 1.1          Bank grade        Top 1.1, IND_OFF  Top grade
=====================  ================  ================  ================  ================
Period                 847 ps            800 ps            847 ps            800 ps
Setup SS / FF (ps)     +33.9 / +164.4    +31.8 / +132.3    +16.8 / -         +31.1 / +166.9
Hold SS / FF (ps)      +23.0 / +8.2      +26.1 / +9.5      +24.8 / +9.2      +24.3 / +8.0
Shift setup SS (ps)    -                 -                 -                 +75.1
Placed cells           51,066            51,502            22,195            22,155
Cell area (um2)        9,313             9,342             3,022             3,019
Clock skew (ps)        -                 26.7              -                 16.5
Coverage               100% / 100%       100% / 100%       100% / 100%       100% / 100%
Mutants caught         29 of 30          29 of 30          29 of 30          28 of 30
=====================  ================  ================  ================  ================

The 1.1 columns are release 1.1's whole runs (runs/011). Coverage is lines and branches. The
bank's survivor is the one of release 1.0 (``u_l0.first[0]`` in the early target's bit 23).
The grade top's draw, taken on the patched copy, leaves release 1.1's ``~update_remove`` and a
new one: bit 2 of ``clear_row + 1`` inverted in the row counter of the clear after reset
(``u_maint_sched.clear_row``). Read from the RTL, that clear then visits another set of rows and
ends at another time; no run of the locked bench shows it at the ports, and the bench cannot
change in this release. It is listed as open in the README.

Power and IR drop at 800 ps, beside the 1.18 GHz figures of release 1.1:

=====================  ================  ================  ================  ================
Figure                 Bank 1.1          Bank grade        Top 1.1, IND_OFF  Top grade
=====================  ================  ================  ================  ================
Power (mW)             39.6              42.6              180.4             193.9
SRAM share (mW)        -                 29.2              -                 185.0
IR drop, worst rail    0.33%             0.72%             0.59%             0.64%
=====================  ================  ================  ================  ================

The IR limit is 1.0% at each level.

The power figures take the workload run of the testbench at each level's own period (the grade's
design descriptions pass ``+period_ns=0.8``) and the specification's SRAM power at full read
rate, 3.71 mW a macro at the grade against 3.5 mW.

Project checks
--------------

``make check-1g25`` runs the routed floorplan, routing, slack, scan shift, spare, four-state
reset, flat timing and equivalence checks on the grade's layouts. On the trial's layouts (the
ones signed off) every check passed:

==========================  ========================================================================
Check                       Result
==========================  ========================================================================
floorplan, routed           bank utilization 57.67%, SLVT 19.8% of 54,522 cells; top 8.5% of
                            25,929; outlines, pins, channels, aspect and layers as at 1.18 GHz
routing, slack              0 overflow, 0 router violations; flow setup +27.6 and +31.9 ps
scan shift                  bank 8 chains of 1,586 to 1,587 flops; top at most 1,036; all 36 shift
spares                      bank 15 clusters, 41.3 um (plan 45); top 26 clusters, 49.6 um (plan 50)
four-state reset            every control output known after reset at both levels
flat timing                 func +26.3 ps at SS, hold +8.7 ps at FF; shift +78.0 ps
equivalence                 bank's routed netlist equal to the RTL, the top's to the patched RTL
hand-off views              all views of both levels written and checked
==========================  ========================================================================

The reset benches keep their own fixed 847 ps clock. They run without cell delays, so the period
does not enter the check. The placed floorplan check fails on the placed bank's utilization
(54.37%), as the 1.18 GHz one does (54.11%), since utilization is judged on the routed layout;
it stays out of the grade's checks as it stays out of the 1.18 GHz ones.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran from a clean clone of commit b73d330, on
an empty build folder, and exited 0 after 20,137 s (336 minutes), against 141 minutes for
release 1.1's five configurations. A rebuild of release 1.1's layouts ran beside it for its first
15 minutes, and three further DRC draws on four cores each ran one after another from its 35th
to about its 280th minute, while each sign-off run used all 15 cores. It built every level from the RTL, and its seven routed DEFs were the same bytes as
the working runs': bank 2b237d2b, base top 93b8d44f, I/O ECO revision 66a73824, base with
IND_OFF 54020f81, I/O ECO revision with IND_OFF fbb4d8f5, grade bank 7dd62aae and grade top
1680a88f. Its verdicts:

::

    SIGNOFF PASS btb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS btb_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS btb_top-ind-off: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS btb_top-eco-ind-off: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS btb_bank_1g25: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btb_top_1g25: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had no locked folder to compare with in the clone (it passes in the project's
checkout). Every project check that ``make signoff`` runs exited 0:

::

    check-floorplan-route check-route check-slack check-scan reset-sim flat-timing check-spares
    check-eco-share check-floorplan-eco check-slack-eco equiv-eco flat-timing-eco
    flat-timing-ind-off flat-timing-eco-ind-off sim-ind-off equiv-btb_top_ind_off
    equiv-ind-off-metal check-slack-ind-off check-floorplan-route-1g25 check-route-1g25
    check-slack-1g25 check-scan-1g25 check-spares-1g25 reset-sim-1g25 flat-timing-1g25
    equiv-btb_bank_1g25 equiv-btb_top_1g25

The release run's sign-off figures of the IND_OFF results and the grade levels:

=====================  ================  ================  ================  ================
Figure                 Base, IND_OFF     I/O ECO, IND_OFF  Bank grade        Top grade
=====================  ================  ================  ================  ================
Period                 847 ps            847 ps            800 ps            800 ps
Setup SS (ps)          +8.3              +23.9             +31.8             +31.1
Hold SS / FF (ps)      +24.8 / +9.2      +25.0 / +9.3      +26.1 / +9.5      +24.3 / +8.0
Shift setup SS (ps)    +24.7             +61.0             -                 +75.1
IR drop, worst rail    0.59%             0.59%             0.72%             0.64%
Power (mW)             180.4             180.6             42.6              193.9
Cell area (um2)        3,022             3,082             9,342             3,019
=====================  ================  ================  ================  ================

Every figure equals the one of the working runs on the same layouts (run record "IND_OFF on
fewer masks" and the sections above). The grade's bank passes 28 checks here against 29 in the
project's checkout, and its top 29 against 30, the difference being the lock check in each.

Not run or not met
------------------

* The planned repeater chains on the far-bank and update buses, and the move of the bank's read
  path hold buffer, were not built, because the trial met without them.
* The grade top's whole run with ``--record`` passed every check but ``levels`` (above) and was
  not repeated; the release run signed the top off with the release bars.
* Release 1.2's two 9-mask IND_OFF layouts were judged on the default DRC draw only; the
  further draws of the grade levels and of release 1.1's layouts are counted in the README.
* The DRC deck runs on sampled windows; the further draws are in the README.
