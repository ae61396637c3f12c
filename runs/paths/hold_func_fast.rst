Hold, func mode, fast_1p32V_m40C, core_clk 8.9799 ns
====================================================

The 10 worst hold paths, one per endpoint, from hold.tsv and hold.rpt. Written by scripts/path_classes.py.

====  ==================================================  ============================================================================  ====================  ==========
Rank  Start                                               End                                                                           Class                 Slack (ns)
====  ==================================================  ============================================================================  ====================  ==========
1     ``u_estimator.out_din1[12]$_DFF_PP0_/Q``            ``u_out1.u_macro/A_DIN[12]``                                                  into SRAM             0.1129
2     ``u_estimator.out_din1[30]$_DFF_PP0_/Q``            ``u_out1.u_macro/A_DIN[30]``                                                  into SRAM             0.1131
3     ``u_fit.u_residual.chip_ring[30][1]$_DFFE_PP_/Q``   ``u_sequencer.slot_chips[48]$_DFF_PP0_/SCD``                                  register to register  0.1152
4     ``u_estimator.out_din1[5]$_DFF_PP0_/Q``             ``u_out1.u_macro/A_DIN[5]``                                                   into SRAM             0.1157
5     ``u_fit.u_residual.chip_ring[52][0]$_DFFE_PP_/Q``   ``u_sequencer.slot_chips[196]$_DFF_PP0_/SCD``                                 register to register  0.1158
6     ``u_fit.u_residual.chip_ring[116][0]$_DFFE_PP_/Q``  ``u_sequencer.slot_chips[243]$_DFF_PP0_/SCD``                                 register to register  0.1175
7     ``u_regbank.code[386]$_SDFFE_PP0P_/Q``              ``u_sequencer.slot_chips[130]$_DFF_PP0_/D``                                   axil_clk to core_clk  0.1177
8     ``u_estimator.acc_din1[41]$_DFF_PP0_/Q``            ``u_acc1.u_macro/A_DIN[41]``                                                  into SRAM             0.1189
9     ``u_fit.u_residual.ring_q[0][0][3]$_DFFE_PP_/Q``    ``u_estimator.g_lane[1].g_antenna[0].u_datapath.product_re[26]$_DFF_P_/SCD``  register to register  0.1190
10    ``u_fit.u_residual.chip_ring[62][0]$_DFFE_PP_/Q``   ``u_sequencer.slot_chips[217]$_DFF_PP0_/SCD``                                 register to register  0.1193
====  ==================================================  ============================================================================  ====================  ==========
