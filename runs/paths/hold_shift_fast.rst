Hold, shift mode, fast_1p32V_m40C, core_clk 40.0000 ns
======================================================

The 10 worst hold paths, one per endpoint, from hold.tsv and hold.rpt. Written by scripts/path_classes.py.

====  ===========================================  =================================================================================  ====================  ==========
Rank  Start                                        End                                                                                Class                 Slack (ns)
====  ===========================================  =================================================================================  ====================  ==========
1     ``scan_in[0]``                               ``u_capture.u_bank_sync.sync_stage[3]$_DFF_PP1_/SCD``                              scan shift            0.0941
2     ``scan_in[1]``                               ``u_regbank.code[964]$_SDFFE_PP0P_/SCD``                                           scan shift            0.0944
3     ``u_estimator.out_din0[2]$_DFF_PP0_/Q``      ``u_out0.u_macro/A_DIN[2]``                                                        into SRAM             0.0972
4     ``u_estimator.acc_din0[9]$_DFF_PP0_/Q``      ``u_acc0.u_macro/A_DIN[9]``                                                        into SRAM             0.1026
5     ``u_estimator.acc_din1[5]$_DFF_PP0_/Q``      ``u_acc1.u_macro/A_DIN[5]``                                                        into SRAM             0.1029
6     ``u_estimator.out_din0[6]$_DFF_PP0_/Q``      ``u_out0.u_macro/A_DIN[6]``                                                        into SRAM             0.1031
7     ``scan_in[2]``                               ``u_estimator.g_lane[0].g_antenna[1].u_datapath.correlation_q[14]$_DFFE_PP_/SCD``  scan shift            0.1053
8     ``s_axis_tdata[46]``                         ``u_cap1.u_macro/A_DIN[14]``                                                       into SRAM             0.1057
9     ``u_sequencer.event_pulse[4]$_SDFF_PP0_/Q``  ``u_regbank.stall_count[4]$_DFFE_PP0P_/D``                                         core_clk to axil_clk  0.1077
10    ``u_sequencer.event_pulse[2]$_SDFF_PP0_/Q``  ``u_regbank.drop_long_count[0]$_DFFE_PP0P_/D``                                     core_clk to axil_clk  0.1093
====  ===========================================  =================================================================================  ====================  ==========
