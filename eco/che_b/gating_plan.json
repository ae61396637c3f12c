[
  {"name": "code store", "registers": "^u_regbank\\.code\\[", "enable": "write to the word, or axil reset",
   "duty_pins": [["u_axil_slave.access_valid$_DFF_PP0_.Q", 1.0]], "gates": 32},
  {"name": "register bank settings, memory request, response and counters",
   "registers": "^u_regbank\\.(cfg_\\w+|ctrl_enable|mem_(wdata|addr|wstrb|write|pinv|req)|access_(rdata|error)|slots_done|drop_\\w+_count|stall_count|slot_cycles_value)\\[?",
   "enable": "register access, memory request or core event, or axil reset",
   "duty_pins": [["u_axil_slave.access_valid$_DFF_PP0_.Q", 1.0], ["u_regbank.mem_req$_SDFFE_PP0P_.Q", 1.0],
                 ["u_sequencer.event_pulse[0]$_SDFF_PP0_.Q", 1.0], ["u_sequencer.event_pulse[5]$_SDFF_PP0_.Q", 1.0]],
   "gates": 5},
  {"name": "lane multipliers", "registers": "u_datapath\\.(operand|product)_",
   "enable": "solving, or the fit borrowing the multipliers and two edges after",
   "duty_pins": [["u_estimator.state[1]$_DFFE_PP0P_.Q", 1.0], ["u_fit.busy$_DFFE_PP0P_.Q", 1.0]], "gates": 4},
  {"name": "ACC write data", "registers": "^u_estimator\\.acc_din[01]\\[", "enable": "ACC write, or the cycle after",
   "duty_pins": [["u_estimator.acc_we$_DFF_PP0_.Q", 2.0]], "gates": 2},
  {"name": "OUT write data and address", "registers": "^u_estimator\\.(out_din[01]|out_addr)\\[",
   "enable": "OUT write, or the cycle after", "duty_pins": [["u_estimator.out_we$_DFF_PP0_.Q", 2.0]], "gates": 3},
  {"name": "PINV address and read data", "registers": "^u_estimator\\.(pinv_addr|pinv_read)\\[",
   "enable": "PINV read, or the cycle after; GSM slot for the read data",
   "duty_pins": [["u_estimator.pinv_en$_DFF_PP0_.Q", 2.0], ["u_estimator.gsm$_DFFE_PP0P_.Q", 1.0]], "gates": 2},
  {"name": "ACC and GRAM read data", "registers": "^u_estimator\\.(acc_read|gram_read)\\[",
   "enable": "TD-SCDMA deconvolution", "duty_pins": [["u_estimator.state[1]$_DFFE_PP0P_.Q", 1.0]], "gates": 3},
  {"name": "CAP read data", "registers": "^u_estimator\\.cap_read\\[", "enable": "correlation, or a GSM slot",
   "duty_pins": [["u_estimator.state[0]$_DFFE_PP0P_.Q", 1.0], ["u_estimator.state[1]$_DFFE_PP0P_.Q", -1.0],
                 ["u_estimator.gsm$_DFFE_PP0P_.Q", 1.0]], "gates": 2},
  {"name": "coefficient broadcast", "registers": "^u_estimator\\.broadcast_[iq]\\[", "enable": "solving",
   "duty_pins": [["u_estimator.state[1]$_DFFE_PP0P_.Q", 1.0]], "gates": 2}
]
