# ============================================================================
# slots_revision3.txt  Cut points held in the screens of revision 3
# ============================================================================
# Each line is one slot of patterns. merge_op holds is_report at bit 131, the
# op at bits 126 to 123 and the quantity at bits 58 to 35. Without these the
# random patterns almost never reach a zero quantity.

# valid action NEW, CANCEL, REPLACE with quantity 0
u_merge\.merge_valid/Q\[0\]=1;u_merge\.merge_op\[131\]/Q\[0\]=0;u_merge\.merge_op\[12[56]\]/Q\[0\]=0;u_merge\.merge_op\[123\]/Q\[0\]=1;u_merge\.merge_op\[124\]/Q\[0\]=0;u_merge\.merge_op\[(3[5-9]|4\d|5[0-8])\]/Q\[0\]=0
u_merge\.merge_valid/Q\[0\]=1;u_merge\.merge_op\[131\]/Q\[0\]=0;u_merge\.merge_op\[12[56]\]/Q\[0\]=0;u_merge\.merge_op\[123\]/Q\[0\]=0;u_merge\.merge_op\[124\]/Q\[0\]=1;u_merge\.merge_op\[(3[5-9]|4\d|5[0-8])\]/Q\[0\]=0
u_merge\.merge_valid/Q\[0\]=1;u_merge\.merge_op\[131\]/Q\[0\]=0;u_merge\.merge_op\[12[56]\]/Q\[0\]=0;u_merge\.merge_op\[123\]/Q\[0\]=1;u_merge\.merge_op\[124\]/Q\[0\]=1;u_merge\.merge_op\[(3[5-9]|4\d|5[0-8])\]/Q\[0\]=0

# the same actions with any quantity
u_merge\.merge_valid/Q\[0\]=1;u_merge\.merge_op\[131\]/Q\[0\]=0;u_merge\.merge_op\[12[56]\]/Q\[0\]=0;u_merge\.merge_op\[123\]/Q\[0\]=1;u_merge\.merge_op\[124\]/Q\[0\]=0
u_merge\.merge_valid/Q\[0\]=1;u_merge\.merge_op\[131\]/Q\[0\]=0;u_merge\.merge_op\[12[56]\]/Q\[0\]=0;u_merge\.merge_op\[123\]/Q\[0\]=0;u_merge\.merge_op\[124\]/Q\[0\]=1
u_merge\.merge_valid/Q\[0\]=1;u_merge\.merge_op\[131\]/Q\[0\]=0;u_merge\.merge_op\[12[56]\]/Q\[0\]=0;u_merge\.merge_op\[123\]/Q\[0\]=1;u_merge\.merge_op\[124\]/Q\[0\]=1

# ring address of register ID
port:ring_in_data\[\d\]=0

# valid FILL report (code 8'h14) with quantity 0, and with any quantity
u_merge\.merge_valid/Q\[0\]=1;u_merge\.merge_op\[131\]/Q\[0\]=1;u_merge\.merge_op\[(130|129|128|126|124|123)\]/Q\[0\]=0;u_merge\.merge_op\[(127|125)\]/Q\[0\]=1;u_merge\.merge_op\[(3[5-9]|4\d|5[0-8])\]/Q\[0\]=0
u_merge\.merge_valid/Q\[0\]=1;u_merge\.merge_op\[131\]/Q\[0\]=1;u_merge\.merge_op\[(130|129|128|126|124|123)\]/Q\[0\]=0;u_merge\.merge_op\[(127|125)\]/Q\[0\]=1

# valid FILL of quantity 0 whose first candidate holds this ID with leaves 0,
# not bypassed, so that emptied and the zero quantity meet
u_merge\.merge_valid/Q\[0\]=1;u_merge\.merge_op\[131\]/Q\[0\]=1;u_merge\.merge_op\[(130|129|128|126|124|123)\]/Q\[0\]=0;u_merge\.merge_op\[(127|125)\]/Q\[0\]=1;u_merge\.merge_op\[(3[5-9]|4\d|5[0-8])\]/Q\[0\]=0;u_merge\.merge_tag_equal0/Q\[0\]=1;u_merge\.merge_word0\[(6[4-9]|7\d|8[0-7])\]/Q\[0\]=0;u_merge\.merge_word0\[121\]/Q\[0\]=1
