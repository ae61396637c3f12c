# round 0 has no edits: it is the routed base, timed at 115.2 MHz
