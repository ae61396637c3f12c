Setup, func mode, slow_1p08V_125C, core_clk 8.9799 ns
=====================================================

The 10 worst setup paths, one per endpoint, from setup.tsv and setup.rpt. Written by scripts/path_classes.py.

====  ==========================================================================  ===============================================================================  ====================  ==========
Rank  Start                                                                       End                                                                              Class                 Slack (ns)
====  ==========================================================================  ===============================================================================  ====================  ==========
1     ``u_fit.u_levinson.state[0]$_DFFE_PP0P_/Q``                                 ``u_estimator.g_lane[0].g_antenna[0].u_datapath.operand_a_i[1]$_DFF_P_/D``       register to register  0.8885
2     ``u_estimator.state[1]$_DFFE_PP0P_/Q``                                      ``u_estimator.g_lane[1].g_antenna[1].u_datapath.operand_b_q[5]$_DFF_P_/D``       register to register  0.9206
3     ``u_estimator.g_lane[0].g_antenna[1].u_datapath.operand_b_q[5]$_DFF_P_/Q``  ``u_estimator.g_lane[0].g_antenna[1].u_datapath.product_qq[30]$_DFF_P_/D``       register to register  0.9982
4     ``u_estimator.g_lane[0].g_antenna[0].u_datapath.operand_b_q[2]$_DFF_P_/Q``  ``u_estimator.g_lane[0].g_antenna[0].u_datapath.product_iq[30]$_DFF_P_/D``       register to register  1.0060
5     ``u_estimator.state[1]$_DFFE_PP0P_/Q``                                      ``u_estimator.g_lane[1].g_antenna[1].u_datapath.operand_b_q[0]$_DFF_P_/D``       register to register  1.0172
6     ``u_estimator.g_lane[0].g_antenna[0].u_datapath.operand_b_q[2]$_DFF_P_/Q``  ``u_estimator.g_lane[0].g_antenna[0].u_datapath.product_iq[31]$_DFF_P_/D``       register to register  1.0530
7     ``u_estimator.lane_sample_i[0][0][1]$_DFF_P_/Q``                            ``u_estimator.g_lane[0].g_antenna[0].u_datapath.correlation_i[23]$_DFFE_PP_/D``  register to register  1.0589
8     ``u_estimator.g_lane[0].g_antenna[1].u_datapath.operand_b_q[5]$_DFF_P_/Q``  ``u_estimator.g_lane[0].g_antenna[1].u_datapath.product_qq[31]$_DFF_P_/D``       register to register  1.0596
9     ``u_estimator.lane_sample_i[0][1][1]$_DFF_P_/Q``                            ``u_estimator.g_lane[1].g_antenna[0].u_datapath.correlation_i[23]$_DFFE_PP_/D``  register to register  1.0722
10    ``u_estimator.g_lane[0].g_antenna[0].u_datapath.operand_b_q[2]$_DFF_P_/Q``  ``u_estimator.g_lane[0].g_antenna[0].u_datapath.product_qq[29]$_DFF_P_/D``       register to register  1.1351
====  ==========================================================================  ===============================================================================  ====================  ==========
