Hold, func mode, slow_1p08V_125C, core_clk 8.9799 ns
====================================================

The 10 worst hold paths, one per endpoint, from hold.tsv and hold.rpt. Written by scripts/path_classes.py.

====  ==================================================  ==================================================  ====================  ==========
Rank  Start                                               End                                                 Class                 Slack (ns)
====  ==================================================  ==================================================  ====================  ==========
1     ``u_fit.u_residual.chip_ring[8][0]$_DFFE_PP_/Q``    ``u_sequencer.slot_chips[14]$_DFF_PP0_/SCD``        register to register  0.3566
2     ``u_fit.u_residual.chip_ring[30][1]$_DFFE_PP_/Q``   ``u_sequencer.slot_chips[48]$_DFF_PP0_/SCD``        register to register  0.3661
3     ``u_fit.u_residual.chip_ring[116][0]$_DFFE_PP_/Q``  ``u_sequencer.slot_chips[243]$_DFF_PP0_/SCD``       register to register  0.3769
4     ``u_fit.u_residual.chip_ring[8][1]$_DFFE_PP_/Q``    ``u_fit.u_residual.chip_ring[4][0]$_DFFE_PP_/SCD``  register to register  0.3771
5     ``u_estimator.acc_din1[43]$_DFF_PP0_/Q``            ``u_acc1.u_macro/A_DIN[43]``                        into SRAM             0.3782
6     ``u_fit.u_residual.chip_ring[32][1]$_DFFE_PP_/Q``   ``u_sequencer.slot_chips[221]$_DFF_PP0_/SCD``       register to register  0.3801
7     ``u_fit.u_residual.chip_ring[124][1]$_DFFE_PP_/Q``  ``u_sequencer.slot_chips[189]$_DFF_PP0_/SCD``       register to register  0.3835
8     ``u_fit.u_residual.chip_ring[5][1]$_DFFE_PP_/Q``    ``u_estimator.acc_din1[3]$_DFF_PP0_/SCD``           register to register  0.3855
9     ``u_estimator.acc_din1[27]$_DFF_PP0_/Q``            ``u_acc1.u_macro/A_DIN[27]``                        into SRAM             0.3859
10    ``u_fit.u_residual.chip_ring[62][0]$_DFFE_PP_/Q``   ``u_sequencer.slot_chips[217]$_DFF_PP0_/SCD``       register to register  0.3862
====  ==================================================  ==================================================  ====================  ==========
