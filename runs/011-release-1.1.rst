011: Release 1.1, spares and IND_OFF in metal
==============================================

Release 1.1 adds spare cells to both levels, rebuilds the bank, the base top and the I/O ECO
revision on them, and then builds the IND_OFF change (CTRL bit 1) in metal only on both
revisions. The plan is in the specification (Spare cells) and the ECO document (IND_OFF in
metal). Flow figures are at SS with 5% OCV and 25 ps setup uncertainty; sign-off's slack,
power and IR figures rest on the SRAM's typical-only view, so they are estimates.

Spares
------

The spares go in right after the first global placement, before the stitch, so the outlines,
pin orders and macro places are those of release 1.0. ``make check-spares`` on the routed DEFs
of commit f81bcd0:

::

    PASS btb_bank: spare clusters 15, plan at least 15
    PASS btb_bank: farthest cell hold15667 (BUFx4_ASAP7_75t_R) at (59.10, 113.81) um, 41.02 um from cluster l0nw, limit 45 um
    PASS btb_bank: spare cells 270 of 54086 (0.50%), limit 0.6%
    PASS btb_bank: spare area 35.65 of 9401.21 um2 (0.38%), limit 0.5%
    PASS btb_top: farthest cell load_slew14095 (BUFx4f_ASAP7_75t_SL) at (645.41, 116.23) um, 49.52 um from cluster e0, limit 50 um
    PASS btb_top: spare cells 458 of 25969 (1.76%), limit 2.5%
    PASS btb_top: spare area 58.26 of 3131.74 um2 (1.86%), limit 2.5%

The top's largest distance is 0.5 um inside its plan: it is a repeater of the I/O ECO's strip
row, 49.5 um from the cluster that stands in the north half above it.

A first build put flops in every cluster. The five clusters east of the hub then held the only
registers of the strip's east half, and the clock tree reached out to them: the top's mean
insertion delay rose from 507 to 593 ps and its skew from 81 to 94 ps. Those clusters now hold
logic only, and the tree came back to 511 ps and 80 ps. Repair resized a few spare flops (to
SDFHx2, SDFHx3 or SLVT), as it may any flop. Scan chains are now 1,586 to 1,587 flops in the
bank and at most 1,036 at the top.

Rebuilt levels against release 1.0
----------------------------------

Each level was signed off in full with ``--record`` (bank, base top and I/O ECO revision at
commit 9bda81b, on the layouts of commit f81bcd0; bank DEF 2b237d2b, top DEF 93b8d44f, I/O
ECO DEF 66a73824):

::

    SIGNOFF PASS btb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS btb_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================  ================  ================  ================  ================  ================  ================
Figure                 Bank 1.0          Bank 1.1          Top 1.0           Top 1.1           I/O ECO 1.0       I/O ECO 1.1
=====================  ================  ================  ================  ================  ================  ================
Setup SS / FF (ps)     +51.4 / +175.5    +33.9 / +164.4    +45.6 / +211.5    +18.5 / +200.9    +18.5 / +121.6    +31.9 / +129.9
Hold SS / FF (ps)      +24.2 / +9.2      +23.0 / +8.2      +24.7 / +8.4      +24.8 / +9.2      +24.7 / +8.5      +25.0 / +9.3
IR drop                0.62%             0.33%             0.59%             0.59%             0.59%             0.59%
Power (mW)             39.5              39.6              179.8             180.4             180.0             180.6
Placed cells           51,924            51,066            21,565            22,195            21,466            22,088
Cell area (um2)        9,415             9,313             2,959             3,022             3,018             3,082
Utilization            58.12%            57.50%            -                 -                 -                 -
SLVT                   12.8%             10.1%             4.6%              7.1%              5.9%              -
=====================  ================  ================  ================  ================  ================  ================

Utilization is the floorplan check's, over the core less the SRAM keep-outs; SLVT is that
check's share of all cells. The bank's worst setup path moved from +51.4 to +33.9 ps: the
spares take rows in the L0 region that its search logic used, and the bank's placement differs
throughout. Its cell area fell by 102 um2 with 36 um2 of spares in it, so repair added less.
The top's worst sign-off path is now ``scan_in[32]`` into bank 3 (+18.5 ps), a scan port timed
in functional mode at the nominal 50 ps, which read +40 ps on the 1.0 base. The I/O ECO
revision gained 13 ps from the new bank abstract and base. Against the 1.1 base, the I/O ECO
adds 386 cells and moves 22 (1.84% of 22,195 placed cells; 1.0 was 1.89% against its base),
and leaves the bank at 0.00%.

Flat timing across the hierarchy, with the four routed banks (``make flat-timing`` and its
revisions):

==========================  ===================  ===================
Layout                      func SS / FF (ps)    shift SS / FF (ps)
==========================  ===================  ===================
I/O ECO revision, 1.0       +34.8 / +8.5 hold    +85.6 / +8.5 hold
Base, 1.1                   +33.9 / +8.3 hold    +67.3 / +8.3 hold
I/O ECO revision, 1.1       +33.9 / +8.3 hold    +106.9 / +8.3 hold
Base with IND_OFF           +17.7 / +8.3 hold    +41.7 / +8.3 hold
I/O ECO with IND_OFF        +32.3 / +8.3 hold    +78.8 / +8.3 hold
==========================  ===================  ===================

The first row is release 1.0's I/O ECO revision, which had been timed flat on the base only.
No flat run misses.

IND_OFF in metal
----------------

``make eco-ind-off`` applies ``eco/ind_off/metal.tcl`` to each revision's routed top, routes
the touched nets in a scratch session with every other net held as special wiring, and splices
them into the DEF. Twelve spares serve in the clusters apb1, s0 and ind (ECO document, Spares
used). Three mappings were tried before the one that signed off:

=====  ======================================================  ======================  ==============
Try    Mapping                                                 Found by                Result
=====  ======================================================  ======================  ==============
1      write strobe tapped from the base's ``_07988_``         eqcheck against the     differs at
                                                               patched RTL             ``apb_prdata[1]``
2      CTRL bit 1 ORed into the read mux's first term          eqcheck                 differs at
                                                                                       ``apb_prdata[1]``
3      bit 1 joined at the AND-OR's access term, tapped        sign-off slack          -1.4 ps
       from the read mux's AO32 output
4      as 3, tapped from the inverter after the AO32           sign-off slack          +10.4 ps
5      as 4, the index term taken beside its NAND2             sign-off slack          +16.8 ps
=====  ======================================================  ======================  ==============

In try 1 the base's strobe net turned out to be the write strobe of every register, not of CTRL
alone, so ``ind_off`` was written by a SLOT_SEL write. In try 2 the read bit also feeds the
answer register's hold term, so the new term changed the held answer. Try 3 loaded the AO32 on
the answer's critical path (``slot_select[0]`` into ``answer_data[1]``) with a second input and
18 um of wire, and it slowed by 20 ps. In try 4 the index decode's NAND2 drove 50 um of new wire
to two clusters, which slowed the pred_off decode path into ``answer_data[0]`` by 25 ps; the
gate that needs it moved beside it. The splice report of the result (base):

::

    touched_nets 23
    layers_changed M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    layers_unchanged V0 V7 M8 V8 M9 V9 Pad
    router_violations 0
    drc_violations 0
    antenna_violations 0

The changed nets are routed on M2 to M5. M6, M7, V5 and V6 change only where a net that lost a
pin had run on them: the inverter output of read bit 1 (``_07321_``) ran 46 um on M6 and M7 to
the AND-OR, and its new wiring stays below M6. So the masks V7 to V9, M8 and M9 are as in the
base, and ``[frozen] layers`` names them. Every other net of the DEF is byte for byte as before
(22,886 at the base).

Worst setup paths through the changed logic at SS, from sign-off's ``slack`` check, which
lists the 15 worst endpoints of each mode and corner. The ``held_index`` paths cross from
``apb_clk`` under the SDC's maximum delay.

=============================================  ==========================  ================
Path                                           Base 1.1                    Base, IND_OFF
=============================================  ==========================  ================
``slot_select[0]`` to ``answer_data[1]``       not listed, above +28.6     +16.8 (worst)
``held_index[4]`` to ``answer_data[0]``        +59.6                       +23.9
``held_index[9]`` to ``answer_data[1]``        +82.8                       +60.7
``held_index[7]`` to ``pred_off``              not listed                  +156.7
=============================================  ==========================  ================

The change costs the read paths 12 to 36 ps through loads it adds to their nets, and the
answer register's bit 1 is now the base's worst path. Nothing in the base met by less than
+18.5 ps is on it.

Sign-off
--------

Both results were signed off in full with ``--record`` at commit f925ebe, the base's result
first:

::

    SIGNOFF PASS btb_top-ind-off: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS btb_top-eco-ind-off: 30 passed; not applicable: antenna, rebuilt, faults, record

===========================  ==================  ======================  ===================  =========================
Figure                       Base 1.1            Base with IND_OFF       I/O ECO 1.1          I/O ECO with IND_OFF
===========================  ==================  ======================  ===================  =========================
Setup SS / FF (ps)           +18.5 / +200.9      +16.8 / +200.8          +31.9 / +129.9       +30.5 / +129.9
Hold SS / FF (ps)            +24.8 / +9.2        +24.8 / +9.2            +25.0 / +9.3         +25.0 / +9.3
IR drop                      0.59%               0.59%                   0.59%                0.59%
Power (mW)                   180.4               180.4                   180.6                180.6
Cells added, moved,          -                   0, 0, 0, 0              386, 22, 493, 323    0, 0, 0, 0
removed, resized
Nets rerouted                -                   23                      2,424                23
Coverage, mutants            100%, 29 of 30      100%, 29 of 30 (copy)   the base's           the copy's
===========================  ==================  ======================  ===================  =========================

The frozen check held each result to its routed layout before the change: base layers (the
same cells in the same places, fill too), pins, outline, clock tree, and the masks V7, M8, V8,
M9 and V9. Equivalence (``equiv``) compares each result with the patched RTL's synthesized
netlist, and ``rtl`` with the patched RTL, register by register; both pass. The patched copy's
bench (12 runs) passes in both configurations, with 100% of lines and branches covered, and 29
of 30 drawn mutants caught (20 of 20 in the control draw); the survivor is release 1.0's
``~update_remove`` in bank 2.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran from a clean clone of commit d718c4b,
beside a CI run for its first 45 minutes, and exited 0 after 8,480 s. Its routed DEFs were the
same bytes as the working runs' (2b237d2b, 93b8d44f, 66a73824, 278c87e5, b76bc900):

::

    SIGNOFF PASS btb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS btb_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS btb_top-ind-off: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS btb_top-eco-ind-off: 30 passed; not applicable: lock, antenna, rebuilt, faults

and every project check exited 0: floorplan, routing, slack, scan shift, four-state reset, flat
timing of all four top layouts, spares, the I/O ECO's share, pins, slack and equivalence, the
patched copy's twelve runs and its proof, and the IND_OFF results' slack. The lock check had no
locked folder in the clone; it passed in the project's checkout in every ``--record`` run.

Not run or not checked
----------------------

* The project's own eqcheck proof of the metal-only netlists against the patched RTL gave no
  answer (exit 2, "no relation between the registers was found"): the spare flop that holds
  ``ind_off`` keeps its spare name. Sign-off's ``equiv`` and ``rtl`` checks, which compare
  register by register, pass on both results. The patched synthesized netlist is proved equal
  to the patched RTL by eqcheck (``make equiv-btb_top_ind_off``).
* The exact edge ``W-1`` is not judged at the ports (verification plan, IND_OFF ECO).
* The DRC deck runs on sampled windows, as in release 1.0.
