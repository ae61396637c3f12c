==========
RTL freeze
==========

The RTL is frozen at commit 21f6e71, the last commit that changes ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage with every landing.

The first freeze was at commit f1aa664. It moved once, for this reason. The
requirement fixes that an order-4 fit takes at most 120 cycles from the last
lag. The Levinson-Durbin unit fitted antenna 1 after antenna 0, and both
antennas' lags are complete at the same cycle, so the record's last fit word
was written 227 cycles after the last lag. An assertion in ``che_fit`` now
fails every bench run in which that write comes later than 120 cycles, and
it failed all ten runs of f1aa664::

  %Error: che_fit.sv:182: Assertion failed in che_tb.dut.u_fit: OUT[132] of antennas 0 and 1 not written within 120 cycles of the last lag

Commit 21f6e71 fits both antennas side by side through one order sequence,
each on the two multipliers of its own antenna in lanes 0 and 1, and writes
the last fit word 116 cycles after the last lag. The records are bit-identical
to those of f1aa664 (the model's tests, the ten bench runs, and 120,000 random
lag sets through the old unit, the new unit and the model's fit), and a slot
takes 24,087 cycles instead of 24,198.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - f1aa664
     - 21f6e71
   * - Cells after synthesis
     - 51,601
     - 54,950
   * - Registers
     - 7,201
     - 7,634
   * - Levinson-Durbin unit
     - 3,189 cells, 447 flops
     - 6,027 cells, 880 flops
   * - Last fit word after the last lag
     - 227 cycles
     - 116 cycles
   * - Start utilization
     - 56.09%
     - 59.70%
   * - Mutants caught
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%

The outline stays as it was fixed with the first freeze, in
``flow/settings.tcl``: a core of 1,980.00 by 1,236.06 um (327 rows of 3.78 um,
ratio 1.602) inside a die of 1,989.60 by 1,251.18 um, 2,489,348 um2, which the
locked die-area goal holds. It came from 56% start utilization by the plan's
definition at 1.6:1, 893,510 um2 of standard cells with scan flops over the
1,593,075 um2 that the eight SRAMs and their 20 um keep-outs leave. The frozen
RTL has 951,105 um2 of standard cells on that area, 59.70%
(``scripts/check_floorplan.py`` on the routed DEF). The miss stands in
``signoff/pending`` under ``floorplan-start-utilization``.

The outline was then fixed again for this freeze, by the same rule on its
951,105 um2 of standard cells with scan flops: a core of 2,020.80 by
1,262.52 um (4,210 sites of 0.48 um, 334 rows of 3.78 um, ratio 1.6006) inside
a die of 2,030.40 by 1,277.64 um, 2,594,120 um2, which the locked die-area
goal now holds (2,594,000 to 2,594,250 um2). The macros and their keep-outs
take 854,324 um2 of the core, and the floorplan stage reads 56.05%. That
closes the 59.70% miss, and its entry has left ``signoff/pending``. The run
record of the base at this outline, `Closed base <base_closure.rst>`_, holds
its figures.
