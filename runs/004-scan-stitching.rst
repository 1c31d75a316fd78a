004: Scan chains stitched after global placement
================================================

The chains are now stitched by location right after global placement, before timing repair,
so that repair sees the scan nets. Each clock's flops are cut west to east into equal slices,
one a chain, and each slice runs down one vertical strip and up the next. No chain ends on a
synchronizer's first stage, and the placement stage stops on any chain over 1,700 flops, a
mixed clock or an open scan input.

==========  ======================  ============================  ==================
Level       Chains                  Flops per chain               Scan wire a chain
==========  ======================  ============================  ==================
btb_bank    0 to 7 on ``clk``       1,582 or 1,583 (12,660)       1.9 to 2.5 mm
btb_top     0 to 2 on ``clk``       1,021 or 1,022                1.7 to 2.4 mm
btb_top     3 on ``apb_clk``        58                            0.2 mm
btb_top     4 to 35, through banks  1,582 or 1,583                in the banks
==========  ======================  ============================  ==================

The shift simulation (``make check-scan``) runs the top's placed netlist with the placed bank
netlist in all four banks, shifts a random pattern through all 36 chains from the top's
ports, and finds each chain's length as the delay at which the pattern comes out again
(inverted after an odd length, since the kit's scan flop has only an inverted output). Every
length matched the stitch report. It fails, as it should, on a bank netlist with chain 5 cut
at its middle flop (``make check-scan-bad``). The stitched placed netlists of both levels
were proved equal to their RTL with ``scan_en`` held at 0.

Placed slack moved from +67.7 to +60.5 ps in the bank. At the top it moved by about 25 ps
from one bank abstract to the next, between -24.7 and +4.2 ps, on repeater chains to
``u_bank3``; a second setup repair recovered +14.0 ps in a trial. Hold on the shift paths is left
to the repair behind the clock tree.
