001: Trial synthesis and the L0 size
====================================

The first synthesis of the bank was run at three L0 sizes to set ``L0_ENTRIES``, which moves
the partition's size most. The estimate was about 67,000 cells per partition.

==========  ==========  =========  ==============================  ======================
L0_ENTRIES  Cells       Flops      Area with 4 SRAMs (um2)         Slack at 847 ps
==========  ==========  =========  ==============================  ======================
48          20,424      6,131      9,007                           0 ps (estimate)
96          36,881      11,028     11,864                          0 ps (estimate)
112         41,763      12,660     12,770                          6 ps (estimate)
==========  ==========  =========  ==============================  ======================

Every size in the accepted range falls short of the estimate in cells, though not in area:
the plan took 67,000 cells at about 0.14 um2 each, and synthesis gives 0.18 um2 per cell, so
112 entries come to 7,125 um2 of cells against the planned 9,400 um2 after scan and repair,
and placement (record "Placement with timing repair") to 8,830 um2. 112 was taken, the end
of the range nearest 67,000. The partition is neither padded nor cut, and the difference is
stated in the README. The synthesis flow then gives 39,522 logic cells (39,531 in all,
12,660 flops, SLVT 4.4%) at commit b1291b1, with sign-off's size check at 201,000.

The top, with the banks as black boxes, gives 8,848 logic cells (8,854 in all, 3,123 flops)
at commit c3cf0a8, against an estimate of 25,000. Its worst estimated path runs from an
indirect SRAM's read data into the victim register of the indirect table's RMW, after an
earlier version that merged the row in the read cycle missed by 808 ps on a typical-only
SRAM view; the merge now happens in the write slot.

Both netlists were proved equal to their RTL by the equivalence checker (bank 7.6 s, top
3 s).
