# IND_OFF in metal: the RTL patch's register and gates mapped onto the top's spares

# The RTL patch adds three things to the top: the register u_apb.ind_off, its read-back in CTRL
# bit 1, and the gate on u_indirect.result_hit. The register and the gate sit in the west region,
# served by the spare clusters apb1 (beside the APB side's held registers, x 45 to 50 um) and ind
# (above the indirect SRAMs, beside result_hit). The write decode and the read mux of the APB
# registers sit in the strip beside pred_off (x 220 to 240 um), next to cluster s3 (x 245 to
# 250 um), and the answer register's bit 1 stands at x 114 um, between clusters s0 (x 95 to
# 100 um) and s1 (x 145 to 150 um). Net names are those of the base's routed top, which the I/O
# ECO revision keeps. SDFH flops have only QN, so every register below is read inverted.
#
# Existing nets that the change taps, as the synthesized logic uses them (each one was traced
# through its drivers to the registers):
#   _09344_   ~(write_done & held_strobe), the write strobe of every register, from the
#             inverter that feeds pred_off's next state (x 237 um)
#   _07204_   ~(held_index == 1), from a NAND2 beside pred_off (x 237 um)
#   _07933_   wdata[1], from the inverter after u_apb.held_wdata[1] (x 42 um)
#   net15540  core reset released (result_hit's own synchronous reset input)
#   net8485   the same reset, active high, buffered on a net that runs past result_hit
#   net8001   held_write | access_error, the complement of the answer's read mask, from the
#             copy that serves part of the read mux (x 138 um, M2 to M4 only)
#   net17399  ~(read-data bit 1 under that mask), the buffered copy that runs 62 um on M6 to
#             the answer register

# Register
# ind_off is spare_apb1_flop0, already on the ungated clock and in scan chain 0. Its QN net
# stays the chain's link to the next flop (through hold buffer hold20128) and also carries
# ~ind_off to the logic below.
#   next = write ? wdata[1] : ind_off & released
#   D    = AOI22(write, ~wdata[1], ~write, NAND2(ind_off, released))
# The CTRL write is the base's write strobe of every register, qualified by the index decode.
# Both come from gates beside pred_off, 10 um from s3, and run below M6 there:
#   write = NOR2(~(write_done & held_strobe), ~(held_index == 1))
set ind_off_n [[[[ord::get_db_block] findInst spare_apb1_flop0] findITerm QN] getNet]
set ind_off_n [$ind_off_n getName]

eco_net ind_off_write_near
eco_connect spare_s3_nor1 A _09344_
eco_connect spare_s3_nor1 B _07204_
eco_connect spare_s3_nor1 Y ind_off_write_near

# The write runs 200 um west to apb1, so s3's BUFx4 drives it. Driven by the NOR2 alone in a
# trial, the line slewed 336 ps at the AOI22, over the kit's 320 ps.
eco_net ind_off_write
eco_connect spare_s3_buf4 A ind_off_write_near
eco_connect spare_s3_buf4 Y ind_off_write

eco_net ind_off_write_n
eco_connect spare_apb1_inv0 A ind_off_write
eco_connect spare_apb1_inv0 Y ind_off_write_n

eco_net ind_off_q
eco_connect spare_apb1_inv1 A $ind_off_n
eco_connect spare_apb1_inv1 Y ind_off_q

eco_net ind_off_hold_n
eco_connect spare_apb1_nand0 A ind_off_q
eco_connect spare_apb1_nand0 B net15540
eco_connect spare_apb1_nand0 Y ind_off_hold_n

# ~wdata[1] is apb1's NOR2 of the true bit and the cluster's tie-low, which stays on its B
# input. The register's own QN net (_02293_) is not tapped, because its scan load held_index[7]
# would put the west edge of the scratch route's V5 blockage 28 nm from a held V5 cut of
# _03719_, which the router counts as a violation.
eco_net ind_off_data_n
eco_connect spare_apb1_nor1 A _07933_
eco_connect spare_apb1_nor1 Y ind_off_data_n

eco_net ind_off_next
eco_connect spare_apb1_aoi22 A1 ind_off_write
eco_connect spare_apb1_aoi22 A2 ind_off_data_n
eco_connect spare_apb1_aoi22 B1 ind_off_write_n
eco_connect spare_apb1_aoi22 B2 ind_off_hold_n
eco_connect spare_apb1_aoi22 Y ind_off_next
eco_connect spare_apb1_flop0 D ind_off_next

# Read-back in CTRL bit 1
# The frozen read data has 0 in bit 1 for CTRL. The answer register takes
#   D = OAI21(~access, ~bit1, hold_n), that is next = (access & bit1) | ~hold_n,
# with ~bit1 = net17399, and net17399 feeds the hold term's AO221 too, so it must not change.
# The new term joins the access term alone, on the OAI21's A2 input (_13112_), whose setup
# slack is 37 ps above that of the critical input B:
#   A2 = ~(bit1 | (mask & held_index == 1 & ind_off))
#      = INV(NAND2(~bit1, NAND2(NOR2(~mask, ~CTRL), ind_off)))
# s0 stands 17 um west of the answer register. Its branch of net17399 leaves the register's end
# of the net, since new wire can't tap the M6 trunk.
#
# The read select is made in s1, beside net8001, the one copy of ~mask that stays below M6. The
# NAND2 that decodes the index can't drive the wire to s1 itself: loaded with 105 um of new wire
# in a trial, its output slewed 402 ps, over the kit's 320 ps, and the index path into
# answer_data[0] lost 121 ps. s3's BUFx2 takes the decode west instead.
eco_net ind_off_ctrl_n
eco_connect spare_s3_buf2 A _07204_
eco_connect spare_s3_buf2 Y ind_off_ctrl_n

eco_net ind_off_read_select
eco_connect spare_s1_nor0 A net8001
eco_connect spare_s1_nor0 B ind_off_ctrl_n
eco_connect spare_s1_nor0 Y ind_off_read_select

eco_net ind_off_read_n
eco_connect spare_s0_nand0 A ind_off_read_select
eco_connect spare_s0_nand0 B ind_off_q
eco_connect spare_s0_nand0 Y ind_off_read_n

eco_net ind_off_read
eco_connect spare_s0_nand1 A net17399
eco_connect spare_s0_nand1 B ind_off_read_n
eco_connect spare_s0_nand1 Y ind_off_read

eco_net ind_off_bit1_n
eco_connect spare_s0_inv0 A ind_off_read
eco_connect spare_s0_inv0 Y ind_off_bit1_n
eco_connect _13112_ A2 ind_off_bit1_n

# Gate on the indirect hit
# result_hit is the one register that both predictions take the indirect result from, so the
# gate goes into its next state. Its D input is an OA21 (_15276_), (A1 | A2) & B, with the ways'
# hit on A1 and A2 and the released reset on B. The reset input is off the hit's path, so
# IND_OFF joins it there, and net15540, which B leaves, serves apb1's NAND2 above:
#   B = released & ~ind_off = NOR2(reset, ind_off), with net8485 the active-high reset
eco_net ind_off_hit_enable
eco_connect spare_ind_nor0 A net8485
eco_connect spare_ind_nor0 B ind_off_q
eco_connect spare_ind_nor0 Y ind_off_hit_enable
eco_connect _15276_ B ind_off_hit_enable
