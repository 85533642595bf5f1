# Netlist patch of release 1.3 on the 1.2 final block: STATUS bit 10 ERROR, CTRL bit 2 CLEAR_ERROR and STATUS bits
# 31:28 REVISION (1). flow/eco_plan.py resolves the taps, picks a free spare for each cell with scripts/find_spares.py
# and writes the edit plan that flow/eco1.tcl applies. Net names of the patch get the prefix eco1_.
#
#   tap   NAME  pin REGISTER PIN        the net on a pin of a register (name as in the RTL, bits in brackets)
#   tap   NAME  reset REGISTER UNIT     the net of the tree behind REGISTER's QN with the true reset level, loads in
#                                       UNIT and the fewest loads of all, so that the least wire is routed again
#   cell  NAME  KIND PIN=NET ...        one spare of KIND (inv nand nor aoi oai xor buf dff), every signal pin named
#   move  REGISTER PIN NET              an existing pin moves to a patch net
#   chain CELL CELL PIN                 the flop joins the nearest core_clk chain link, with the scan input on PIN
#
# Every access_* register is an SDFH with QN only, so the taps of the decode are the inverted bits.

# TAPS
tap word_n0      pin u_regs.access_word[0] QN
tap word_n1      pin u_regs.access_word[1] QN
tap word_n2      pin u_regs.access_word[2] QN
tap word_n3      pin u_regs.access_word[3] QN
tap word_n4      pin u_regs.access_word[4] QN
tap word_n5      pin u_regs.access_word[5] QN
tap word_n6      pin u_regs.access_word[6] QN
tap word_n7      pin u_regs.access_word[7] QN
tap word_n8      pin u_regs.access_word[8] QN
tap word_n9      pin u_regs.access_word[9] QN
tap write_n      pin u_regs.access_write QN
tap clear_bit_n  pin u_regs.access_wdata[2] QN
tap request_n    pin u_regs.u_req_sync.q QN
tap ack_n        pin u_regs.ack QN
tap armed_n      pin u_regs.armed QN
tap scan_enable  pin u_regs.hold_error SE
tap reset_n      reset u_core_reset_sync.rst_out_n u_regs

# The hold_error register loads the access's error on a new request, so its D pin is the error of that access.
tap access_error pin u_regs.hold_error D
tap read10_old   pin u_regs.hold_rdata[10] D
tap read28_old   pin u_regs.hold_rdata[28] D

# WORD BITS 8:1 ZERO
cell word_12     nand A=word_n1 B=word_n2 Y=any_12
cell word_34     nand A=word_n3 B=word_n4 Y=any_34
cell word_56     nand A=word_n5 B=word_n6 Y=any_56
cell word_78     nand A=word_n7 B=word_n8 Y=any_78
cell word_14     nor  A=any_12 B=any_34 Y=zero_14
cell word_58     nor  A=any_56 B=any_78 Y=zero_58
cell word_18     nand A=zero_14 B=zero_58 Y=any_18

# NEW REQUEST
# request_new = req_sync & ~ack & core_reset_n, as in the register file.
cell waiting     nand A=ack_n B=reset_n Y=not_waiting
cell request     nor  A=request_n B=not_waiting Y=request_new
cell request_inv inv  A=request_new Y=request_new_n
cell request_low nor  A=request_new_n B=any_18 Y=request_low

# SET AND CLEAR
# A refused CLEAR_ERROR sets ERROR through access_error, which wins over the clear.
cell set         nand A=request_new B=access_error Y=set_n
cell write_clear nor  A=write_n B=clear_bit_n Y=write_clear
cell word_90     oai  A1=word_n9 A2=word_n9 B1=word_n0 B2=word_n0 Y=any_90
cell clear_part  aoi  A1=request_low A2=write_clear B1=request_low B2=write_clear Y=clear_part_n
cell clear       nor  A=clear_part_n B=any_90 Y=clear

# STATUS READ
# Read data is loaded only for an armed read, as hold_rdata.
cell status_0    nor  A=word_n0 B=armed_n Y=word_0_armed
cell status_9    oai  A1=word_n9 A2=word_n9 B1=write_n B2=write_n Y=not_read_9
cell status_part aoi  A1=request_low A2=word_0_armed B1=request_low B2=word_0_armed Y=status_part_n
cell status      nor  A=not_read_9 B=status_part_n Y=status_read

# ERROR REGISTER
# error_next = set | (core_reset_n & error & ~clear). The AOI22 is the scan mux, and QN undoes its inversion.
cell keep        nand A=reset_n B=error Y=keep_n
cell next        oai  A1=set_n A2=set_n B1=keep_n B2=clear Y=error_next
cell scan_inv    inv  A=scan_enable Y=scan_enable_n
cell scan_mux    aoi  A1=scan_enable A2=scan_in B1=scan_enable_n B2=error_next Y=error_d
cell error_flop  dff  D=error_d QN=error
chain error_flop scan_mux A2

# READ DATA
# For a STATUS read the old bits 10 and 28 are 0, so bit 28 takes status_read by XOR.
cell read_28     xor  A=read28_old B=status_read Y=read28_new
cell read_10     aoi  A1=status_read A2=error B1=read10_old B2=read10_old Y=read10_new_n
cell read_10_inv inv  A=read10_new_n Y=read10_new
move u_regs.hold_rdata[10] D read10_new
move u_regs.hold_rdata[28] D read28_new
