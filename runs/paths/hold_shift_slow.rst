Hold, shift mode, slow_1p08V_125C, core_clk 40.0000 ns
======================================================

The 10 worst hold paths, one per endpoint, from hold.tsv and hold.rpt. Written by scripts/path_classes.py.

====  ========================================  =====================================================  ==========  ==========
Rank  Start                                     End                                                    Class       Slack (ns)
====  ========================================  =====================================================  ==========  ==========
1     ``u_estimator.out_din0[27]$_DFF_PP0_/Q``  ``u_out0.u_macro/A_DIN[27]``                           into SRAM   0.2846
2     ``u_estimator.out_din0[26]$_DFF_PP0_/Q``  ``u_out0.u_macro/A_DIN[26]``                           into SRAM   0.3151
3     ``u_estimator.out_din0[8]$_DFF_PP0_/Q``   ``u_out0.u_macro/A_DIN[8]``                            into SRAM   0.3294
4     ``u_estimator.out_din1[17]$_DFF_PP0_/Q``  ``u_out1.u_macro/A_DIN[17]``                           into SRAM   0.3312
5     ``u_estimator.out_din0[28]$_DFF_PP0_/Q``  ``u_out0.u_macro/A_DIN[28]``                           into SRAM   0.3383
6     ``u_estimator.gram_read[7]$_DFF_P_/Q``    ``u_estimator.lane_sample_i[0][0][9]$_DFF_P_/SCD``     scan shift  0.3420
7     ``scan_in[0]``                            ``u_capture.u_bank_sync.sync_stage[3]$_DFF_PP1_/SCD``  scan shift  0.3456
8     ``u_estimator.out_din0[14]$_DFF_PP0_/Q``  ``u_fit.u_levinson.sum_i[0][25]$_DFFE_PP_/SCD``        scan shift  0.3507
9     ``s_axis_tdata[0]``                       ``u_cap0.u_macro/A_DIN[0]``                            into SRAM   0.3618
10    ``u_estimator.out_din1[28]$_DFF_PP0_/Q``  ``u_out1.u_macro/A_DIN[28]``                           into SRAM   0.3619
====  ========================================  =====================================================  ==========  ==========
