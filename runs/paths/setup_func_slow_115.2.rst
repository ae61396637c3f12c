Setup, func mode, slow_1p08V_125C, core_clk 8.6806 ns
=====================================================

The 10 worst setup paths, one per endpoint, from setup.tsv and setup.rpt. Written by scripts/path_classes.py.

====  ===========================================================================  ===============================================================================  ====================  ==========
Rank  Start                                                                        End                                                                              Class                 Slack (ns)
====  ===========================================================================  ===============================================================================  ====================  ==========
1     ``u_estimator.g_lane[0].g_antenna[1].u_datapath.operand_b_q[5]$_DFF_P_/Q``   ``u_estimator.g_lane[0].g_antenna[1].u_datapath.product_iq[30]$_DFF_P_/D``       register to register  0.8411
2     ``u_estimator.op_first_delay[3]$_DFF_PP0_/Q``                                ``u_estimator.g_lane[0].g_antenna[0].u_datapath.accumulator_i[39]$_DFFE_PP_/D``  register to register  0.8857
3     ``u_estimator.g_lane[0].g_antenna[0].u_datapath.operand_b_q[13]$_DFF_P_/Q``  ``u_estimator.g_lane[0].g_antenna[0].u_datapath.product_iq[30]$_DFF_P_/D``       register to register  0.9003
4     ``u_estimator.g_lane[0].g_antenna[1].u_datapath.operand_b_q[5]$_DFF_P_/Q``   ``u_estimator.g_lane[0].g_antenna[1].u_datapath.product_iq[31]$_DFF_P_/D``       register to register  0.9085
5     ``u_estimator.g_lane[1].g_antenna[0].u_datapath.operand_b_i[1]$_DFF_P_/Q``   ``u_estimator.g_lane[1].g_antenna[0].u_datapath.product_ii[30]$_DFF_P_/D``       register to register  0.9167
6     ``u_fit.u_residual.lag[1]$_DFFE_PP0P_/Q``                                    ``u_estimator.g_lane[0].g_antenna[0].u_datapath.operand_a_i[7]$_DFF_P_/D``       register to register  0.9187
7     ``u_cap1.u_macro/B_DOUT[17]``                                                ``u_estimator.cap_read[1][17]$_DFF_P_/D``                                        SRAM read             0.9227
8     ``u_gram.u_macro/A_DOUT[26]``                                                ``u_sequencer.gram_word[26]$_DFF_PP0_/D``                                        SRAM read             0.9345
9     ``u_cap1.u_macro/B_DOUT[13]``                                                ``u_estimator.cap_read[1][13]$_DFF_P_/D``                                        SRAM read             0.9348
10    ``u_cap1.u_macro/B_DOUT[14]``                                                ``u_estimator.cap_read[1][14]$_DFF_P_/D``                                        SRAM read             0.9368
====  ===========================================================================  ===============================================================================  ====================  ==========
