# ------------------------------------------------------------------------------
# change_set.txt  Registers and outputs that revision 1.1 changes
# ------------------------------------------------------------------------------
# Round bits of the two points a, and the lowest recoded digit of the four
# multiplicands, whose carry is the round bit of b or a
register gen_butterfly[0].u_butterfly.a_re_round_1$_DFF_P_
register gen_butterfly[0].u_butterfly.a_im_round_1$_DFF_P_
register gen_butterfly[0].u_butterfly.digits_1[0][0]$_DFF_P_
register gen_butterfly[0].u_butterfly.digits_1[0][12]$_DFF_P_
register gen_butterfly[0].u_butterfly.digits_1[1][0]$_DFF_P_
register gen_butterfly[0].u_butterfly.digits_1[1][12]$_DFF_P_
register gen_butterfly[0].u_butterfly.digits_1[2][0]$_DFF_P_
register gen_butterfly[0].u_butterfly.digits_1[2][12]$_DFF_P_
register gen_butterfly[0].u_butterfly.digits_1[3][0]$_DFF_P_
register gen_butterfly[0].u_butterfly.digits_1[3][12]$_DFF_P_
register gen_butterfly[1].u_butterfly.a_re_round_1$_DFF_P_
register gen_butterfly[1].u_butterfly.a_im_round_1$_DFF_P_
register gen_butterfly[1].u_butterfly.digits_1[0][0]$_DFF_P_
register gen_butterfly[1].u_butterfly.digits_1[0][12]$_DFF_P_
register gen_butterfly[1].u_butterfly.digits_1[1][0]$_DFF_P_
register gen_butterfly[1].u_butterfly.digits_1[1][12]$_DFF_P_
register gen_butterfly[1].u_butterfly.digits_1[2][0]$_DFF_P_
register gen_butterfly[1].u_butterfly.digits_1[2][12]$_DFF_P_
register gen_butterfly[1].u_butterfly.digits_1[3][0]$_DFF_P_
register gen_butterfly[1].u_butterfly.digits_1[3][12]$_DFF_P_
# Version field of the ID register, folded into the read mux
output hrdata[8]
output hrdata[9]
