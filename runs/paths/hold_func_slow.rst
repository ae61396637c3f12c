Hold, func mode, slow_1p08V_125C, core_clk 8.9799 ns
====================================================

The 10 worst hold paths, one per endpoint, from hold.tsv and hold.rpt. Written by scripts/path_classes.py.

====  ========================================  ============================  =========  ==========
Rank  Start                                     End                           Class      Slack (ns)
====  ========================================  ============================  =========  ==========
1     ``u_estimator.acc_din0[9]$_DFF_PP0_/Q``   ``u_acc0.u_macro/A_DIN[9]``   into SRAM  0.1667
2     ``u_estimator.acc_din0[22]$_DFF_PP0_/Q``  ``u_acc0.u_macro/A_DIN[22]``  into SRAM  0.1792
3     ``u_estimator.acc_din0[18]$_DFF_PP0_/Q``  ``u_acc0.u_macro/A_DIN[18]``  into SRAM  0.1860
4     ``u_estimator.acc_din0[20]$_DFF_PP0_/Q``  ``u_acc0.u_macro/A_DIN[20]``  into SRAM  0.1874
5     ``u_estimator.acc_din0[13]$_DFF_PP0_/Q``  ``u_acc0.u_macro/A_DIN[13]``  into SRAM  0.1954
6     ``u_estimator.acc_din0[24]$_DFF_PP0_/Q``  ``u_acc0.u_macro/A_DIN[24]``  into SRAM  0.1992
7     ``u_estimator.acc_din0[19]$_DFF_PP0_/Q``  ``u_acc0.u_macro/A_DIN[19]``  into SRAM  0.2017
8     ``u_estimator.acc_din0[10]$_DFF_PP0_/Q``  ``u_acc0.u_macro/A_DIN[10]``  into SRAM  0.2022
9     ``u_estimator.acc_din1[5]$_DFF_PP0_/Q``   ``u_acc1.u_macro/A_DIN[5]``   into SRAM  0.2043
10    ``u_estimator.acc_din0[11]$_DFF_PP0_/Q``  ``u_acc0.u_macro/A_DIN[11]``  into SRAM  0.2099
====  ========================================  ============================  =========  ==========
