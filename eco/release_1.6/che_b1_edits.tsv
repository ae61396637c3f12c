# Stepping B1: a read of offset 0x000 returns 0x434845B1. Bits 4, 5 and 7 of access_rdata
# load 1 on a valid access of offset 0x000, on top of their old next state. Written by hand from
# the comparison of stepping B's and stepping B1's synthesized netlists (scripts/eco_logic.py)
# and the places of the spare clusters, taps and flops in stepping B's routed layout.
#
# Each row connects an instance pin to a net: a new net where the name starts with eco_b1_,
# otherwise an existing net that is tapped. A reconnected pin leaves its old net, a tie net or
# the old next-state net of a read-data flop. Spare pins not listed stay on their tie nets.
#
# decode in cluster 55, beside the address register
# id_index: access_addr[5:2] all 0
# id_upper: access_addr[12:6] all 0, from the two existing 4-bit decodes
# id_read: access_valid and offset 0x000
# instance	pin	net
spare_55_2	A	net16533
spare_55_2	B	net16535
spare_55_2	Y	eco_b1_addr_3_2_zero
spare_55_3	A	_0658_
spare_55_3	B	_0659_
spare_55_3	Y	eco_b1_addr_5_4_zero
spare_55_0	A	eco_b1_addr_3_2_zero
spare_55_0	B	eco_b1_addr_5_4_zero
spare_55_0	Y	eco_b1_index_nonzero
spare_55_1	A	u_regbank._00561_
spare_55_1	B	u_regbank._00546_
spare_55_1	Y	eco_b1_upper_nonzero
spare_55_6	S	eco_b1_index_nonzero
spare_55_6	A0	_2112_
spare_55_6	X	eco_b1_valid_index_zero
spare_55_4	A	eco_b1_upper_nonzero
spare_55_4	Y	eco_b1_upper_zero
spare_55_8	A1	eco_b1_valid_index_zero
spare_55_8	A2	eco_b1_upper_zero
spare_55_8	X	eco_b1_id_read
#
# bit 4 in cluster 55, bits 5 and 7 in cluster 59
# The old next state of bits 4 and 5 is 0 on a read of offset 0x000, where the ID's bits are
# 0, so an XOR with the decode equals the OR.
spare_55_7	A	eco_b1_id_read
spare_55_7	B	u_regbank._03000_
spare_55_7	X	eco_b1_rdata_4
u_regbank.access_rdata[4]$_DFFE_PP0P_	D	eco_b1_rdata_4
spare_59_7	A	eco_b1_id_read
spare_59_7	B	u_regbank._03007_
spare_59_7	X	eco_b1_rdata_5
u_regbank.access_rdata[5]$_DFFE_PP0P_	D	eco_b1_rdata_5
spare_59_2	A	eco_b1_id_read
spare_59_2	B	u_regbank._03002_
spare_59_2	Y	eco_b1_rdata_7_n
spare_59_4	A	eco_b1_rdata_7_n
spare_59_4	Y	eco_b1_rdata_7
u_regbank.access_rdata[7]$_DFFE_PP0P_	D	eco_b1_rdata_7
