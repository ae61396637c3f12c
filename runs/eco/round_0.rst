=============
ECO round 0
=============

Since release 1.2 the revision signs the base's routed database with no frozen table,
and the rows of the pending list named below are removed (runs/eco/base_database.rst).

Round 0 times the routed base unchanged at 115.2 MHz with the revision's configuration
``signoff/che_eco.toml``. The base is now repaired at its own clock, 111.36 MHz, in
placement, clock tree and routing (runs/base_closure.rst), so that the revision is made
by ECO rounds on the base's routed database. Synthesis still works against 8.68 ns, as
the specification plans, and the routed base meets 115.2 MHz without an edit. No report
asks for one, so ``eco/round_0.tcl`` holds none and no further round was run.

First the revision's timing checks alone on the routed base of the new outline
(``signoff run signoff/che_eco.toml --only timing``)::

  PASS  electrical   19 of 19 items passed, 297 s
  PASS  slack        39 of 39 items passed, 302 s
  PASS  clocks       22 of 22 items passed, 500 s
  PASS  sdc          24 of 24 items passed, 501 s
  figures: period_ns=8.6806 setup_slack_ns=0.59803 hold_slack_ns=0.094092 ...
  SIGNOFF PARTIAL che_eco (not signed off): 8 passed

No path fails, so there is no failing path to class. Then the ``signoff-eco`` half of
``make signoff`` from a clean checkout of 5d73c4a with ``--record``, on the same
routed database::

  OPEN  frozen       0 of 1 items passed, 20 s
          error run: frozen.start is the final layout itself [open: no round was needed ...]
  SIGNOFF OPEN che_eco (not signed off): 28 passed; open: frozen, goals; not applicable: rebuilt, levels, faults, record
  signoff-eco: 5 passed, 0 failed

The frozen check compares a round with its start. With no round, the revision's
database is the base itself, and the check stops without figures, so the goals on
cells_resized, cells_added and cells_moved have nothing to judge. These four items
stand in ``signoff/pending`` as open items with that cause. They are not tool items:
the command is right to decline a comparison of a database with itself. The start is
now chosen through ``[vars]`` (``make signoff-eco-run`` passes the start of the last
round), so that a later round is judged against the round before it.

.. list-table:: Round 0 against the base, ``make eco-check`` in the same run
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Round 0
     - Limit
   * - Cells resized
     - 0
     - 1,325 (2% of the base's 66,282 instances, fill aside)
   * - Cells added
     - 0
     - 400
   * - Cells moved
     - 0
     - 1,000
   * - Cells removed
     - 0
     -
   * - Macros, pins, rows, VDD and VSS wires
     - unchanged (238 pins, 464 rows, 26,699 and 27,195 wires)
     - unchanged
   * - Equivalence with the frozen netlist, scan_en = 0
     - EQUIVALENT (exit 0), 1,035 SRAMs and diodes compared at their pins
     - proved
   * - Pin order
     - matches ``doc/pin_order.csv``
     - unchanged

.. list-table:: Timing of the routed base, from the record run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Round 0, 115.2 MHz
     - Base, 111.36 MHz
   * - Setup, func, slow corner
     - +0.598 ns
     - +0.888 ns
   * - Setup, func, typical corner
     - +3.009 ns
     - +3.165 ns
   * - Hold, fast and slow corner
     - +0.094 and +0.167 ns
     - the same
   * - Clock skew, port skew, clock slew at typical
     - 0.240 ns, 0.072 ns, 56 ps
     - the same
   * - Power at the workload
     - 36.9 mW (SRAMs 7.58 mW)
     - 35.9 mW (SRAMs 7.51 mW)
   * - Static IR drop
     - 0.435 mV (0.036%)
     - 0.420 mV (0.035%)
   * - Slot, both antennas
     - 24,084 cycles
     - 24,087 cycles

Worst paths
===========

``make paths`` on the record run's parasitics (runs/paths/setup_func_slow_115.2.rst)
gives the ten worst setup paths at 115.2 MHz, all register to register, from +0.598 to
+0.845 ns. The worst two are control paths into the lanes' operand registers: the fit's
state into lane 0's operand (+0.598 ns, the fit borrows the lanes' multipliers through
the operand mux) and the estimator's state into lane 1's broadcast operand (+0.630 ns).
The rest are multiplier products and the correlation accumulator of lanes 0 and 1.
The worst hold paths are the same at both clocks, writes into OUT0 and ACC0 at
+0.097 and +0.103 ns at the fast corner (runs/paths/hold_func_fast.rst).

Not checked or open
===================

- The frozen check and the three cell-count goals cannot judge a revision that needed
  no round, so the verdict is OPEN and the revision is not signed off.
- No edit was made, so the round stage's edit path (legalization of new and resized
  cells with unchanged cells locked, incremental global routing, wires of touched nets
  removed, detailed routing, antenna repair and fill) did not run on this base.
