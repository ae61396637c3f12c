# repair buffers taken out where their driver can take the loads, with the round's guard band
bypass_buffers 0.3 0.05 5000 ;# timing rebuffers and slew, capacitance and fanout buffers on paths with setup slack over 0.3 ns
