# stepping B's clock tree after routing: the port registers of each clock and the registers at the
# core_clk to axil_clk crossing brought within the base's skews by resizing clock buffers and
# inverters near them, as make clock-edits-plan proposed them on the routed layout with
# CLOCK_PLAN_DEPTH=6, CLOCK_PLAN_SKIP=scan_lockup_1_1 and CLOCK_PLAN_KEEP='dfe_clk$'
# proposed by scripts/clock_edits.py plan: margin 0.2, price 0.02, crossing pairs of 'scan_lockup_1_1' left out, cells of 'dfe_clk$' kept
# skew at the start, as this plan expects it after the round, and the base's
# slow_1p08V_125C core_clk: 100.0 ps, expected 25.7 ps, base 44.3 ps
# slow_1p08V_125C axil_clk: 61.3 ps, expected 22.5 ps, base 33.9 ps
# slow_1p08V_125C dfe_clk: 3.1 ps, expected 3.1 ps, base 4.3 ps
# slow_1p08V_125C core_clk>axil_clk: 87.4 ps, expected 41.5 ps, base 67.8 ps
# slow_1p08V_125C axil_clk>core_clk: 53.6 ps, expected 40.5 ps, base 62.0 ps
# typ_1p20V_25C core_clk: 68.4 ps, expected 14.7 ps, base 35.6 ps
# typ_1p20V_25C axil_clk: 40.5 ps, expected 7.3 ps, base 15.2 ps
# typ_1p20V_25C dfe_clk: 3.1 ps, expected 3.1 ps, base 2.9 ps
# typ_1p20V_25C core_clk>axil_clk: 55.7 ps, expected 23.6 ps, base 53.1 ps
# typ_1p20V_25C axil_clk>core_clk: 36.8 ps, expected 27.9 ps, base 49.9 ps
# fast_1p32V_m40C core_clk: 47.8 ps, expected 18.2 ps, base 30.2 ps
# fast_1p32V_m40C axil_clk: 31.4 ps, expected 6.9 ps, base 11.1 ps
# fast_1p32V_m40C dfe_clk: 3.1 ps, expected 3.1 ps, base 2.1 ps
# fast_1p32V_m40C core_clk>axil_clk: 30.4 ps, expected 26.2 ps, base 74.5 ps
# fast_1p32V_m40C axil_clk>core_clk: 36.5 ps, expected 28.4 ps, base 71.7 ps
replace_cell clkbuf_0_u_output__006_ sg13g2_inv_2 ;# core_clk port register u_output.m_axis_tdata (5) -17 ps at the slow corner
replace_cell clkbuf_0_u_output__008_ sg13g2_inv_2 ;# core_clk port register u_output.m_axis_tdata (3) -9 ps, core_clk port register u_output.m_axis_tlast (1) -9 ps at the slow corner
replace_cell clkbuf_2_0__f_u_regbank__00035_ sg13g2_inv_8 ;# axil_clk crossing register scan_lockup_1_1 (1) -18 ps, axil_clk port register u_regbank.access_rdata (32) -4 ps at the slow corner
replace_cell clkbuf_2_1_0_u_regbank__00024_ sg13g2_inv_8 ;# axil_clk crossing register u_regbank.g_code_word.word_value (9) -33 ps at the slow corner
replace_cell clkbuf_3_0__f_u_regbank__00001_ sg13g2_inv_16 ;# axil_clk crossing register u_regbank.cfg_threshold (21) +16 ps, axil_clk crossing register u_regbank.cfg_offset (4) +20 ps at the slow corner
replace_cell clkbuf_3_1__f_u_regbank__00036_ sg13g2_inv_16 ;# axil_clk crossing register u_regbank.slots_done (9) +7 ps, axil_clk crossing register u_regbank.stall_count (11) +18 ps at the slow corner
replace_cell clkbuf_3_2_0_u_sequencer__0004_ sg13g2_inv_16 ;# core_clk crossing register u_sequencer.slot_chips (143) +11 ps, core_clk crossing register u_sequencer.slot_threshold (10) +10 ps at the slow corner
replace_cell clkbuf_7_11__f_core_clk sg13g2_buf_4 ;# core_clk port register u_output.m_axis_tdata (32) +70 ps, core_clk port register u_output.m_axis_tlast (1) +70 ps at the slow corner
replace_cell clkbuf_8_12_0_core_clk sg13g2_buf_1 ;# core_clk port register u_output.word_ready (1) +23 ps, core_clk port register u_output.m_axis_tvalid (1) +23 ps at the slow corner
replace_cell clkbuf_8_1_0_core_clk sg13g2_buf_2 ;# core_clk crossing register u_sequencer.released (2) -3 ps, core_clk port register u_sequencer.event_last (1) -3 ps at the slow corner
replace_cell clkbuf_9_7__f_core_clk sg13g2_buf_8 ;# core_clk crossing register u_sequencer.core_ready (1) -48 ps, core_clk crossing register u_sequencer.event_pulse (2) -48 ps at the slow corner
replace_cell clkbuf_9_8__f_core_clk sg13g2_buf_8 ;# core_clk crossing register u_sequencer.est_start (1) -45 ps at the slow corner
replace_cell clkbuf_9_9__f_core_clk sg13g2_buf_8 ;# core_clk port register u_sequencer.out_free (1) -33 ps at the slow corner
replace_cell clkbuf_leaf_0_u_regbank__00002_ sg13g2_inv_8 ;# axil_clk crossing register u_regbank.mem_addr (1) +14 ps, axil_clk crossing register u_regbank.mem_pinv (1) +13 ps at the slow corner
replace_cell clkbuf_leaf_10_u_regbank__00035_ sg13g2_inv_2 ;# axil_clk crossing register scan_lockup_1_1 (1) -8 ps, axil_clk port register u_regbank.access_rdata (16) +2 ps at the slow corner
replace_cell clkbuf_leaf_11_u_regbank__00035_ sg13g2_inv_8 ;# axil_clk crossing register scan_lockup_1_1 (1) +9 ps, axil_clk port register u_regbank.access_rdata (16) +5 ps at the slow corner
replace_cell clkbuf_leaf_135_core_clk sg13g2_buf_2 ;# core_clk port register u_sequencer.out_free (1) -5 ps at the slow corner
replace_cell clkbuf_leaf_158_core_clk sg13g2_buf_2 ;# core_clk port register u_output.m_axis_tvalid (1) +7 ps at the slow corner
replace_cell clkbuf_leaf_17_axil_clk sg13g2_inv_4 ;# axil_clk crossing register u_regbank.g_code_word.word_value (106) -7 ps at the slow corner
replace_cell clkbuf_leaf_23_axil_clk sg13g2_inv_2 ;# axil_clk port register u_axil_slave.access_addr (7) +21 ps, axil_clk port register u_axil_slave.access_wdata (13) +21 ps at the slow corner
replace_cell clkbuf_leaf_24_axil_clk sg13g2_buf_8 ;# axil_clk port register u_axil_slave.access_addr (4) -2 ps, axil_clk port register u_axil_slave.access_wdata (19) +5 ps at the slow corner
replace_cell clkbuf_leaf_25_axil_clk sg13g2_buf_16 ;# axil_clk port register u_axil_slave.access_wdata (19) +7 ps, axil_clk port register u_axil_slave.access_wstrb (3) +8 ps at the slow corner
replace_cell clkbuf_leaf_26_axil_clk sg13g2_buf_16 ;# axil_clk port register u_axil_slave.access_addr (4) +3 ps, axil_clk port register u_axil_slave.access_wdata (19) +8 ps at the slow corner
replace_cell clkbuf_leaf_27_axil_clk sg13g2_buf_16 ;# axil_clk port register u_axil_slave.access_wdata (19) +7 ps, axil_clk crossing register u_regbank.access_done (1) +9 ps at the slow corner
replace_cell clkbuf_leaf_28_axil_clk sg13g2_buf_16 ;# axil_clk port register u_axil_slave.s_axil_bvalid (1) +9 ps, axil_clk port register u_axil_slave.access_wdata (19) +7 ps at the slow corner
replace_cell clkbuf_leaf_29_axil_clk sg13g2_buf_16 ;# axil_clk port register u_axil_slave.access_wdata (19) +7 ps, axil_clk port register u_axil_slave.s_axil_rvalid (1) +9 ps at the slow corner
replace_cell clkbuf_leaf_30_axil_clk sg13g2_buf_16 ;# axil_clk port register u_axil_slave.access_wdata (19) +8 ps, axil_clk port register u_axil_slave.access_wstrb (3) +8 ps at the slow corner
replace_cell clkbuf_leaf_31_axil_clk sg13g2_buf_8 ;# axil_clk crossing register u_regbank.start_req (1) -32 ps, axil_clk port register u_regbank.irq (1) -32 ps at the slow corner
replace_cell clkbuf_leaf_32_axil_clk sg13g2_buf_16 ;# axil_clk port register u_axil_slave.access_addr (7) +5 ps, axil_clk port register u_axil_slave.access_wdata (13) +1 ps at the slow corner
replace_cell clkbuf_leaf_33_axil_clk sg13g2_buf_16 ;# axil_clk port register u_axil_slave.access_addr (7) +1 ps, axil_clk port register u_axil_slave.access_wdata (13) +5 ps at the slow corner
replace_cell clkbuf_leaf_34_axil_clk sg13g2_buf_16 ;# axil_clk port register u_axil_slave.access_addr (7) +3 ps, axil_clk port register u_axil_slave.access_wdata (13) +2 ps at the slow corner
replace_cell clkbuf_leaf_4_u_regbank__00035_ sg13g2_inv_4 ;# axil_clk port register u_regbank.access_error (1) -15 ps, axil_clk port register u_regbank.access_rdata (16) +0 ps at the slow corner
replace_cell clkbuf_leaf_64_core_clk sg13g2_buf_2 ;# core_clk port register u_output.m_axis_tdata (7) -26 ps, core_clk port register u_output.m_axis_tlast (1) -26 ps at the slow corner
replace_cell clkbuf_leaf_6_u_regbank__00035_ sg13g2_inv_8 ;# axil_clk port register u_regbank.access_rdata (16) +7 ps, axil_clk crossing register scan_lockup_1_1 (1) +9 ps at the slow corner
replace_cell clkbuf_leaf_8_u_regbank__00035_ sg13g2_inv_4 ;# axil_clk port register u_regbank.access_rdata (16) +1 ps, axil_clk crossing register scan_lockup_1_1 (1) +4 ps at the slow corner

# by hand: scan_lockup_1_1 holds the last bit of an axil_clk chain for the core_clk register after
# it, and a buffer on its clock pin delays it
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins scan_lockup_1_1/GATE_N] -buffer_name scan_lockup_1_1_delay -net_name scan_lockup_1_1_delay ;# scan_lockup_1_1 clocked 83 ps before u_fit.u_residual.chip_ring[95][0] at the slow corner, the widest axil_clk to core_clk pair
