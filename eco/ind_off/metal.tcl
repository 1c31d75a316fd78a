# IND_OFF in metal: the RTL patch's register and gates mapped onto the west region's spares

# The RTL patch adds three things to the top: the register u_apb.ind_off, its read-back in
# CTRL bit 1, and the gate on u_indirect.result_hit. All three sit in the west region, so the
# spare clusters apb1 (among the APB registers, x 47 um), s0 (beside the read mux, x 97 um)
# and ind (above the indirect SRAMs, beside result_hit) serve them. Net names are those of the
# release 1.1 base's routed top, which the I/O ECO revision keeps. SDFH flops have only QN, so
# every register below is read inverted.
#
# Existing nets that the change taps, as the synthesized logic of pred_off and of the answer
# register uses them (each one was traced through its drivers to the registers):
#   _05776_   write_done, any register write that the responder performs
#   _07987_   held_strobe
#   _02293_   QN of u_apb.held_wdata[1], that is ~wdata[1]
#   net15585  core reset released (result_hit's own synchronous reset input)
#   net3396   the same reset, active high, buffered beside result_hit
#   _07232_   ~(held_index == 1)
#   net6305   held_write | access_error, the complement of the answer's read mask (a copy on M1 to M5)
#   _07321_   read-data bit 1 under that mask, from the inverter _13058_

# Register
# ind_off is spare_apb1_flop0, already on the ungated clock and in scan chain 0. Its QN net
# stays the chain's link to flop1 and also carries ~ind_off to the logic below.
#   next = write ? wdata[1] : ind_off & released
#   D    = AOI22(write, ~wdata[1], ~write, NAND2(ind_off, released))
# The CTRL write is made from three terms that synthesis shares among the registers: _05776_
# (write_done), _07987_ (held_strobe) and _07232_ (held_index is not 1). The base's own
# write-with-strobe net (_07988_) also runs on M6 and M7, whose masks the change would then have
# to redo, so it is not tapped.
#   write = NOR2(NAND2(write_done, held_strobe), ~(held_index == 1))
set ind_off_n [[[[ord::get_db_block] findInst spare_apb1_flop0] findITerm QN] getNet]
set ind_off_n [$ind_off_n getName]

eco_net ind_off_strobe_n
eco_connect spare_apb1_nand1 A _05776_
eco_connect spare_apb1_nand1 B _07987_
eco_connect spare_apb1_nand1 Y ind_off_strobe_n

# ~(held_index == 1) comes from a NAND2 on the path that decodes the index for pred_off, so its
# new loads stand in the s0 cluster, 15 um from it. Taken to apb1 as well, 40 um further, the
# extra wire cost that path 25 ps in a trial.
eco_net ind_off_write
eco_connect spare_s0_nor1 A ind_off_strobe_n
eco_connect spare_s0_nor1 B _07232_
eco_connect spare_s0_nor1 Y ind_off_write

eco_net ind_off_write_n
eco_connect spare_apb1_inv0 A ind_off_write
eco_connect spare_apb1_inv0 Y ind_off_write_n

eco_net ind_off_q
eco_connect spare_apb1_inv1 A $ind_off_n
eco_connect spare_apb1_inv1 Y ind_off_q

eco_net ind_off_hold_n
eco_connect spare_apb1_nand0 A ind_off_q
eco_connect spare_apb1_nand0 B net15585
eco_connect spare_apb1_nand0 Y ind_off_hold_n

eco_net ind_off_next
eco_connect spare_apb1_aoi22 A1 ind_off_write
eco_connect spare_apb1_aoi22 A2 _02293_
eco_connect spare_apb1_aoi22 B1 ind_off_write_n
eco_connect spare_apb1_aoi22 B2 ind_off_hold_n
eco_connect spare_apb1_aoi22 Y ind_off_next
eco_connect spare_apb1_flop0 D ind_off_next

# Read-back in CTRL bit 1
# The frozen read data has 0 in bit 1 for CTRL. The answer register takes
#   next = (bit1 & access) | hold, with bit1 = _07321_ and hold = _07322_,
# and bit1 feeds the hold term too, so bit1 itself must not change. The new term joins the
# access term alone, on the AND-OR's A1 input (_13060_), which arrives about 50 ps before its
# critical input B. The bit is taken from its inverter's strong output rather than from the mux
# before it, whose extra load cost the critical path 20 ps in a trial:
#   A1 = bit1 | (mask & held_index == 1 & ind_off) = NAND2(INV(bit1), NAND2(NOR2(~mask, ~CTRL), ind_off))
# The s0 cluster stands between the inverter (_13058_, x 115 um) and the AND-OR (x 69 um).
eco_net ind_off_read_select
eco_connect spare_s0_nor0 A net6305
eco_connect spare_s0_nor0 B _07232_
eco_connect spare_s0_nor0 Y ind_off_read_select

eco_net ind_off_read_n
eco_connect spare_s0_nand0 A ind_off_read_select
eco_connect spare_s0_nand0 B ind_off_q
eco_connect spare_s0_nand0 Y ind_off_read_n

eco_net ind_off_bit1_n
eco_connect spare_s0_inv0 A _07321_
eco_connect spare_s0_inv0 Y ind_off_bit1_n

eco_net ind_off_read
eco_connect spare_s0_nand1 A ind_off_bit1_n
eco_connect spare_s0_nand1 B ind_off_read_n
eco_connect spare_s0_nand1 Y ind_off_read
eco_connect _13060_ A1 ind_off_read

# Gate on the indirect hit
# result_hit is the one register that both predictions take the indirect result from, so the
# gate goes into its next state. Its D input is an AND3 of the released reset, a valid term and
# the ways' hit (_15100_). The reset input is off the hit's path, so IND_OFF joins it there:
#   A = released & ~ind_off = NOR2(reset, ind_off), with net3396 the active-high reset nearby
eco_net ind_off_hit_enable
eco_connect spare_ind_nor0 A net3396
eco_connect spare_ind_nor0 B ind_off_q
eco_connect spare_ind_nor0 Y ind_off_hit_enable
eco_connect _15100_ A ind_off_hit_enable
