# Stepping B1: a read of offset 0x000 returns 0x434845B1. Bits 4, 5 and 7 of access_rdata
# load 1 on a valid access of offset 0x000, on top of their old next state. Written by hand from
# the comparison of stepping B's and stepping B1's synthesized netlists (scripts/eco_logic.py)
# and the places of the spare clusters, taps and flops in stepping B's routed layout.
#
# Each row connects an instance pin to a net: a new net where the name starts with eco_b1_,
# otherwise an existing net that is tapped. A reconnected pin leaves its old net, a tie net or
# the old next-state net of a read-data flop. Spare pins not listed stay on their tie nets, and
# every tie net of both clusters keeps at least one pin.
#
# cluster 59, beside the address and valid registers' loads and the register bank's decodes of
# access_addr[9:6] and [12:10]; no decode of [5:2] lies near, so it is built from the bits
# addr_32_zero, addr_54_zero: access_addr[3:2] and [5:4] all 0
# addr_52_zero: their AND on the a21o (B1 stays tied low)
# valid_96_nonzero: NAND of access_valid and access_addr[9:6] all 0
# valid_low_zero: access_valid and access_addr[9:2] all 0 (the mux's A1 stays tied low)
# instance	pin	net
spare_59_2	A	_0656_
spare_59_2	B	_0657_
spare_59_2	Y	eco_b1_addr_32_zero
spare_59_3	A	_0658_
spare_59_3	B	_0659_
spare_59_3	Y	eco_b1_addr_54_zero
spare_59_8	A1	eco_b1_addr_32_zero
spare_59_8	A2	eco_b1_addr_54_zero
spare_59_8	X	eco_b1_addr_52_zero
spare_59_0	A	_2112_
spare_59_0	B	u_regbank._00440_
spare_59_0	Y	eco_b1_valid_96_nonzero
spare_59_6	S	eco_b1_valid_96_nonzero
spare_59_6	A0	eco_b1_addr_52_zero
spare_59_6	X	eco_b1_valid_low_zero
#
# cluster 43, the nearest to the read-data flops: id_read_n with access_addr[12:10] all 0 from
# the existing decode, and each bit's OR with its old next state. Every old next state is 0 on a
# read of offset 0x000, where the old ID's bits are 0, so the XOR of bit 4 equals the OR. Bit 5
# takes the mux (id_read selects id_read) and bit 7 the a21o with both AND inputs on id_read.
# Each old next-state net keeps its driver, a hold delay cell for bit 4 and an inverter for 5
# and 7.
spare_43_0	A	eco_b1_valid_low_zero
spare_43_0	B	u_regbank._00214_
spare_43_0	Y	eco_b1_id_read_n
spare_43_4	A	eco_b1_id_read_n
spare_43_4	Y	eco_b1_id_read
spare_43_7	A	eco_b1_id_read
spare_43_7	B	net21717
spare_43_7	X	eco_b1_rdata_4
u_regbank.access_rdata[4]$_DFFE_PP0P_	D	eco_b1_rdata_4
spare_43_6	S	eco_b1_id_read
spare_43_6	A0	u_regbank._04459_
spare_43_6	A1	eco_b1_id_read
spare_43_6	X	eco_b1_rdata_5
u_regbank.access_rdata[5]$_DFFE_PP0P_	D	eco_b1_rdata_5
spare_43_8	A1	eco_b1_id_read
spare_43_8	A2	eco_b1_id_read
spare_43_8	B1	u_regbank._04536_
spare_43_8	X	eco_b1_rdata_7
u_regbank.access_rdata[7]$_DFFE_PP0P_	D	eco_b1_rdata_7
