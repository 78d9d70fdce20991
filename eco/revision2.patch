# ============================================================================
# revision2.patch  Zero-quantity rejection and ID 4F454302 on release 1.0
# ============================================================================
# Cells:  cell NAME MASTER PIN=REF ...    REF is net:NAME, pin:INSTANCE/PIN
# Loads:  move REF new:NAME              or new:NAME, a net that the patch adds
#
# The start nets were found by eco/eco_nets.py as the nets of the release
# netlist that carry the named signals of the release RTL. Each patch cell
# gates one of them with the zero-quantity condition, and the net's loads
# move to the gate. No cell of the release is removed or changed.

# ----------------------------------------------------------------------------
# Zero-quantity NEW or REPLACE in the merge register
# ----------------------------------------------------------------------------
# merge_op holds is_report at bit 131, the op at bits 126 to 123 and the
# quantity at bits 58 to 35. The flops have only QN, so QN is the inverse.
cell eco_qty_zero0 AND5x1_ASAP7_75t_R A=pin:u_merge.merge_op[35]$_DFF_P_/QN B=pin:u_merge.merge_op[36]$_DFF_P_/QN C=pin:u_merge.merge_op[37]$_DFF_P_/QN D=pin:u_merge.merge_op[38]$_DFF_P_/QN E=pin:u_merge.merge_op[39]$_DFF_P_/QN Y=new:eco_net_qty_zero0
cell eco_qty_zero1 AND5x1_ASAP7_75t_R A=pin:u_merge.merge_op[40]$_DFF_P_/QN B=pin:u_merge.merge_op[41]$_DFF_P_/QN C=pin:u_merge.merge_op[42]$_DFF_P_/QN D=pin:u_merge.merge_op[43]$_DFF_P_/QN E=pin:u_merge.merge_op[44]$_DFF_P_/QN Y=new:eco_net_qty_zero1
cell eco_qty_zero2 AND5x1_ASAP7_75t_R A=pin:u_merge.merge_op[45]$_DFF_P_/QN B=pin:u_merge.merge_op[46]$_DFF_P_/QN C=pin:u_merge.merge_op[47]$_DFF_P_/QN D=pin:u_merge.merge_op[48]$_DFF_P_/QN E=pin:u_merge.merge_op[49]$_DFF_P_/QN Y=new:eco_net_qty_zero2
cell eco_qty_zero3 AND5x1_ASAP7_75t_R A=pin:u_merge.merge_op[50]$_DFF_P_/QN B=pin:u_merge.merge_op[51]$_DFF_P_/QN C=pin:u_merge.merge_op[52]$_DFF_P_/QN D=pin:u_merge.merge_op[53]$_DFF_P_/QN E=pin:u_merge.merge_op[54]$_DFF_P_/QN Y=new:eco_net_qty_zero3
cell eco_qty_zero4 AND5x1_ASAP7_75t_R A=pin:u_merge.merge_op[55]$_DFF_P_/QN B=pin:u_merge.merge_op[56]$_DFF_P_/QN C=pin:u_merge.merge_op[57]$_DFF_P_/QN D=pin:u_merge.merge_op[58]$_DFF_P_/QN E=pin:u_merge.merge_op[131]$_DFF_P_/QN Y=new:eco_net_qty_zero4
cell eco_op_bit0 INVx1_ASAP7_75t_R A=pin:u_merge.merge_op[123]$_DFF_P_/QN Y=new:eco_net_op_bit0
cell eco_op_bit1 INVx1_ASAP7_75t_R A=pin:u_merge.merge_op[124]$_DFF_P_/QN Y=new:eco_net_op_bit1
cell eco_new_or_replace AND3x1_ASAP7_75t_R A=new:eco_net_op_bit0 B=pin:u_merge.merge_op[125]$_DFF_P_/QN C=pin:u_merge.merge_op[126]$_DFF_P_/QN Y=new:eco_net_new_or_replace
cell eco_zero_low AND3x1_ASAP7_75t_R A=new:eco_net_qty_zero0 B=new:eco_net_qty_zero1 C=new:eco_net_qty_zero2 Y=new:eco_net_zero_low
cell eco_zero_high AND3x1_ASAP7_75t_R A=new:eco_net_qty_zero3 B=new:eco_net_qty_zero4 C=new:eco_net_new_or_replace Y=new:eco_net_zero_high
cell eco_reject_n NAND2x1_ASAP7_75t_R A=new:eco_net_zero_low B=new:eco_net_zero_high Y=new:eco_net_reject_n
cell eco_reject INVx1_ASAP7_75t_R A=new:eco_net_reject_n Y=new:eco_net_reject

# ----------------------------------------------------------------------------
# Accepted becomes taken: credits, send flags and the window keep follow it
# ----------------------------------------------------------------------------
cell eco_taken AND2x2_ASAP7_75t_R A=net:_13638_ B=new:eco_net_reject_n Y=new:eco_net_taken
move net:_13638_ new:eco_net_taken

# ----------------------------------------------------------------------------
# No occupancy insert on a rejection (_13990_ is its inverse)
# ----------------------------------------------------------------------------
cell eco_insert_n OR2x2_ASAP7_75t_R A=net:_13990_ B=new:eco_net_reject Y=new:eco_net_insert_n
move net:_13990_ new:eco_net_insert_n

# Banks 0 and 2 count from their own inverse insert terms, _13943_ and _14034_
cell eco_insert0_n OR2x2_ASAP7_75t_R A=net:_13943_ B=new:eco_net_reject Y=new:eco_net_insert0_n
move net:_13943_ new:eco_net_insert0_n
cell eco_insert2_n OR2x2_ASAP7_75t_R A=net:_14034_ B=new:eco_net_reject Y=new:eco_net_insert2_n
move net:_14034_ new:eco_net_insert2_n

# ----------------------------------------------------------------------------
# Completion result code 6 (BAD_QTY) on a rejection, bits 8 to 10
# ----------------------------------------------------------------------------
cell eco_result0 AND2x2_ASAP7_75t_R A=net:_16554_ B=new:eco_net_reject_n Y=new:eco_net_result0
move net:_16554_ new:eco_net_result0
cell eco_result1 OR2x2_ASAP7_75t_R A=net:_16738_ B=new:eco_net_reject Y=new:eco_net_result1
move net:_16738_ new:eco_net_result1
cell eco_result2 OR2x2_ASAP7_75t_R A=net:_16752_ B=new:eco_net_reject Y=new:eco_net_result2
move net:_16752_ new:eco_net_result2

# ----------------------------------------------------------------------------
# Completion status of a rejected REPLACE on a LIVE record stays LIVE
# ----------------------------------------------------------------------------
# Only an accepted REPLACE reports REPLACE_SENT (bit 14). _16774_ is the
# inverse of bit 13, _16780_ is bit 14, _13638_ is accepted as decided.
cell eco_replace_live_n NAND3x1_ASAP7_75t_R A=new:eco_net_reject B=new:eco_net_op_bit1 C=net:_13638_ Y=new:eco_net_replace_live_n
cell eco_status1_n AND2x2_ASAP7_75t_R A=net:_16774_ B=new:eco_net_replace_live_n Y=new:eco_net_status1_n
move net:_16774_ new:eco_net_status1_n
cell eco_status2 AND2x2_ASAP7_75t_R A=net:_16780_ B=new:eco_net_replace_live_n Y=new:eco_net_status2
move net:_16780_ new:eco_net_status2

# ----------------------------------------------------------------------------
# Ring node: register ID reads 32'h4F454302
# ----------------------------------------------------------------------------
# _10445_ is the address decode of ID (ring_in_data zero). _10612_ is the
# inverse of read value bit 0, _10627_ is read value bit 1.
cell eco_id_bit0_n OR2x2_ASAP7_75t_R A=net:_10612_ B=net:_10445_ Y=new:eco_net_id_bit0_n
move net:_10612_ new:eco_net_id_bit0_n
cell eco_id_bit1 OR2x2_ASAP7_75t_R A=net:_10627_ B=net:_10445_ Y=new:eco_net_id_bit1
move net:_10627_ new:eco_net_id_bit1
