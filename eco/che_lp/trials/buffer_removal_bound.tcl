# a bound on what buffer removal can recover, with the slew, capacitance and fanout limits
# kept but timing left out
bypass_buffers -1e9 -1e9 100000 ;# every repair buffer whose driver can take its loads within the limits
