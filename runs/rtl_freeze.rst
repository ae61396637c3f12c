==========
RTL freeze
==========

The RTL is frozen at commit f1aa664, the last commit that changes ``rtl/``.
The routed base made from it passed every check of the whole sign-off run
but record (runs/route.rst), and no report, review row or failing test calls
for a further RTL change. From here on an RTL change needs a reason from a
report, a review or a failing test, and CI runs coverage with every landing.

The outline is fixed in ``flow/settings.tcl``: a core of 1,980.00 by
1,236.06 um (327 rows of 3.78 um, ratio 1.602) inside a die of 1,989.60 by
1,251.18 um, 2,489,348 um2. It comes from 56% start utilization by the plan's
definition at 1.6:1: 893,510 um2 of standard cells with scan flops over the
1,593,075 um2 that the eight SRAMs and their 20 um keep-outs leave, 56.09%
(``scripts/check_floorplan.py`` on the placed DEF).
