Hold, shift mode, fast_1p32V_m40C, core_clk 40.0000 ns
======================================================

The 10 worst hold paths, one per endpoint, from hold.tsv and hold.rpt. Written by scripts/path_classes.py.

====  ========================================  =====================================================  ==========  ==========
Rank  Start                                     End                                                    Class       Slack (ns)
====  ========================================  =====================================================  ==========  ==========
1     ``u_estimator.out_din1[17]$_DFF_PP0_/Q``  ``u_out1.u_macro/A_DIN[17]``                           into SRAM   0.0733
2     ``u_estimator.out_din0[27]$_DFF_PP0_/Q``  ``u_out0.u_macro/A_DIN[27]``                           into SRAM   0.0804
3     ``u_estimator.out_din0[26]$_DFF_PP0_/Q``  ``u_out0.u_macro/A_DIN[26]``                           into SRAM   0.0896
4     ``u_estimator.out_din1[8]$_DFF_PP0_/Q``   ``u_out1.u_macro/A_DIN[8]``                            into SRAM   0.0957
5     ``u_estimator.out_din1[6]$_DFF_PP0_/Q``   ``u_out1.u_macro/A_DIN[6]``                            into SRAM   0.0958
6     ``scan_in[0]``                            ``u_capture.u_bank_sync.sync_stage[3]$_DFF_PP1_/SCD``  scan shift  0.0994
7     ``u_estimator.out_din0[8]$_DFF_PP0_/Q``   ``u_out0.u_macro/A_DIN[8]``                            into SRAM   0.1001
8     ``u_estimator.out_din1[10]$_DFF_PP0_/Q``  ``u_out1.u_macro/A_DIN[10]``                           into SRAM   0.1018
9     ``u_estimator.out_din1[28]$_DFF_PP0_/Q``  ``u_out1.u_macro/A_DIN[28]``                           into SRAM   0.1023
10    ``u_estimator.out_din1[31]$_DFF_PP0_/Q``  ``u_out1.u_macro/A_DIN[31]``                           into SRAM   0.1042
====  ========================================  =====================================================  ==========  ==========
