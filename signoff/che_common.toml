# axil_clk is core_clk divided by two outside the block, rising with every second core_clk edge
related_clocks = [["axil_clk", "core_clk"]]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register and memory word is 32 bits wide, so the two low byte-address bits are ignored"

# clock-domain crossings between dfe_clk and core_clk, and the three reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.capture_active", "u_capture.window_req", "u_sequencer.bank_ack", "u_sequencer.bank_busy", "u_sequencer.core_ready"]
reason = "levels of the bank hand-off, the window in progress and the core's readiness, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_capture.window_len", "u_capture.window_seq"]
reason = "length and sequence number are held while the bank's request is high, and read only after the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dfe_rst_n"]
to = ["u_dfe_reset.reset_stage"]
reason = "asynchronous assertion, release through two flops of dfe_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.reset_stage"]
reason = "asynchronous assertion, release through two flops of core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axil_rst_n"]
to = ["u_axil_reset.reset_stage"]
reason = "asynchronous assertion, release through two flops of axil_clk"

[[retimed]]
registers = ["u_estimator.keep", "u_estimator.out_din0", "u_estimator.out_din1"]
reason = "the rtl check reads the unpacked array keep [2][LANES] as two words with lane 0 in the top bit, while synthesis names each bit by its element, so the lanes of keep pair crossed, and out_din0 and out_din1, which read keep, differ with them; synthesis keeps all 68 registers as written, and the flow's equivalence proof of the netlist against the RTL passes"
