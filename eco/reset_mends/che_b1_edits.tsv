# Stepping B1: a read of offset 0x000 returns 0x434845B1. Bits 4, 5 and 7 of access_rdata
# load 1 on a valid access of offset 0x000, on top of their old next state. Written by hand from
# the comparison of stepping B's and stepping B1's synthesized netlists (scripts/eco_logic.py)
# and the places of the spare clusters, taps and flops in stepping B's routed layout.
#
# Each row connects an instance pin to a net: a new net where the name starts with eco_b1_,
# otherwise an existing net that is tapped. A reconnected pin leaves its old net, a tie net or
# the old next-state net of a read-data flop. Spare pins not listed stay on their tie nets.
#
# all in cluster 55, between the read-data flops and the register bank's address decodes
# low_nonzero: access_addr[9:2] not all 0, from the existing decodes of [6:2] and [9:6]
# valid_low_zero: access_valid and access_addr[9:2] all 0 (the mux's A1 stays tied low)
# id_read: that and access_addr[12:10] all 0, from the existing decode (B1 stays tied low)
# instance	pin	net
spare_55_0	A	net19145
spare_55_0	B	u_regbank._00349_
spare_55_0	Y	eco_b1_low_nonzero
spare_55_6	S	eco_b1_low_nonzero
spare_55_6	A0	_2112_
spare_55_6	X	eco_b1_valid_low_zero
spare_55_8	A1	eco_b1_valid_low_zero
spare_55_8	A2	u_regbank._00176_
spare_55_8	X	eco_b1_id_read
#
# bit 4 on the XOR: its old next state is 0 on a read of offset 0x000, where the ID's bit is 0,
# so the XOR with the decode equals the OR. Bits 5 and 7 take a NOR and an inverter each.
# Each old next state comes from a hold delay cell, which the new gate follows.
spare_55_7	A	eco_b1_id_read
spare_55_7	B	net25484
spare_55_7	X	eco_b1_rdata_4
u_regbank.access_rdata[4]$_DFFE_PP0P_	D	eco_b1_rdata_4
spare_55_2	A	eco_b1_id_read
spare_55_2	B	net26531
spare_55_2	Y	eco_b1_rdata_5_n
spare_55_4	A	eco_b1_rdata_5_n
spare_55_4	Y	eco_b1_rdata_5
u_regbank.access_rdata[5]$_DFFE_PP0P_	D	eco_b1_rdata_5
spare_55_3	A	eco_b1_id_read
spare_55_3	B	net26301
spare_55_3	Y	eco_b1_rdata_7_n
spare_55_5	A	eco_b1_rdata_7_n
spare_55_5	Y	eco_b1_rdata_7
u_regbank.access_rdata[7]$_DFFE_PP0P_	D	eco_b1_rdata_7
