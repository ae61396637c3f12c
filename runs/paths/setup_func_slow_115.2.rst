Setup, func mode, slow_1p08V_125C, core_clk 8.6806 ns
=====================================================

The 10 worst setup paths, one per endpoint, from setup.tsv and setup.rpt. Written by scripts/path_classes.py.

====  ==========================================================================  ===============================================================================  ====================  ==========
Rank  Start                                                                       End                                                                              Class                 Slack (ns)
====  ==========================================================================  ===============================================================================  ====================  ==========
1     ``u_estimator.g_lane[0].g_antenna[0].u_datapath.operand_b_q[2]$_DFF_P_/Q``  ``u_estimator.g_lane[0].g_antenna[0].u_datapath.product_iq[30]$_DFF_P_/D``       register to register  0.8445
2     ``u_estimator.g_lane[0].g_antenna[0].u_datapath.operand_b_q[2]$_DFF_P_/Q``  ``u_estimator.g_lane[0].g_antenna[0].u_datapath.product_iq[31]$_DFF_P_/D``       register to register  0.8604
3     ``u_estimator.g_lane[0].g_antenna[0].u_datapath.product_im[0]$_DFF_P_/Q``   ``u_estimator.g_lane[0].g_antenna[0].u_datapath.accumulator_q[38]$_DFFE_PP_/D``  register to register  0.8706
4     ``u_estimator.g_lane[0].g_antenna[0].u_datapath.product_qq[0]$_DFF_P_/Q``   ``u_estimator.g_lane[0].g_antenna[0].u_datapath.product_re[31]$_DFF_P_/D``       register to register  0.8994
5     ``u_estimator.g_lane[0].g_antenna[0].u_datapath.operand_b_q[3]$_DFF_P_/Q``  ``u_estimator.g_lane[0].g_antenna[0].u_datapath.product_qq[29]$_DFF_P_/D``       register to register  0.9265
6     ``u_estimator.g_lane[0].g_antenna[0].u_datapath.operand_b_q[2]$_DFF_P_/Q``  ``u_estimator.g_lane[0].g_antenna[0].u_datapath.product_iq[28]$_DFF_P_/D``       register to register  0.9295
7     ``u_fit.u_levinson.order[0]$_DFFE_PP0P_/Q``                                 ``u_estimator.g_lane[0].g_antenna[0].u_datapath.operand_a_i[7]$_DFF_P_/D``       register to register  0.9467
8     ``u_estimator.op_first_delay[3]$_DFF_PP0_/Q``                               ``u_estimator.g_lane[0].g_antenna[0].u_datapath.accumulator_i[39]$_DFFE_PP_/D``  register to register  0.9493
9     ``u_estimator.g_lane[0].g_antenna[0].u_datapath.operand_b_q[3]$_DFF_P_/Q``  ``u_estimator.g_lane[0].g_antenna[0].u_datapath.product_qq[30]$_DFF_P_/D``       register to register  0.9510
10    ``u_estimator.g_lane[0].g_antenna[1].u_datapath.operand_b_q[4]$_DFF_P_/Q``  ``u_estimator.g_lane[0].g_antenna[1].u_datapath.product_iq[30]$_DFF_P_/D``       register to register  0.9517
====  ==========================================================================  ===============================================================================  ====================  ==========
