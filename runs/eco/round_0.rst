=============
ECO round 0
=============

Round 0 signs off the routed base (runs/base_closure.rst, commit 6078bbc) unchanged
with the 115.2 MHz configuration ``signoff/che_eco.toml``. Synthesis and the repair up
to the clock tree worked against 115.2 MHz, so the routed base was expected to meet
it, and it does: every timing, electrical and clock check passes at 8.68055 ns. No
report asks for an edit, so ``eco/round_0.tcl`` holds none, ``flow/eco.tcl`` writes
the start database out unchanged, and the ECO database is the base re-signed at
115.2 MHz. No further round was run.

The run is the ``signoff-eco`` half of ``make signoff`` from a clean checkout of
6078bbc with ``--record``::

  OPEN  frozen       0 of 1 items passed, 22 s
  PASS  drc          3 of 3 items passed, 3376 s
  OPEN  goals        3 of 6 items passed, 0 s
  SIGNOFF OPEN che_eco (not signed off): 27 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults, record

The frozen check stops with "frozen.start is the final layout itself" when the
revision's routed DEF is byte for byte the base's, so it gives no figure, and the goals
on cells_resized, cells_added and cells_moved have nothing to judge. These four items
stand in ``signoff/pending`` as tool items, and the round script's own comparison
stands in for them.

.. list-table:: Round 0 against the base, ``make eco-check``
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Round 0
     - Limit
   * - Cells resized
     - 0
     - 1,340 (2% of the 67,004 instances counted when the bound was set;
       the closed base has 67,109)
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
     - unchanged (8 macros, 238 pins, 458 rows, 25,387 and 25,857 wires)
     - unchanged
   * - Equivalence with the frozen netlist, scan_en = 0
     - EQUIVALENT (exit 0), 1,050 SRAMs and diodes compared at their pins
     - proved
   * - Pin order
     - matches ``doc/pin_order.csv``
     - unchanged

``scripts/eco_compare.py`` was seen to fail on a DEF with OUT1 moved by 3.78 um and a
VDD strap shifted by 0.48 um, on a moved pin, a widened die and a deleted row, on a
cut DEF, and on round limits set to zero against a trial round with four edits. The
netlist proof was seen to fail on a copy with two inputs of one a22oi gate swapped.

.. list-table:: Timing at 115.2 MHz, slow corner unless named
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Round 0
     - Base at 111.36 MHz
   * - Setup, func
     - +0.844 ns
     - +1.135 ns
   * - Setup, func, typical corner
     - +3.152 ns
     -
   * - Hold, fast and slow corner
     - +0.113 and +0.357 ns
     - +0.113 and +0.357 ns
   * - Clock skew, port skew, clock slew at typical
     - 0.262 ns, 0.092 ns, 56 ps
     - the same
   * - Power at the workload
     - 36.8 mW (SRAMs 7.58 mW)
     - 35.8 mW
   * - IR drop
     - 0.80 mV (0.067%)
     - 0.78 mV
   * - Slot, both antennas
     - 24,084 cycles
     - 24,087 cycles

Every class has margin. The ten worst setup paths at 115.2 MHz are multiplier and
accumulator paths of lane 0 and one path from the fit's order counter into lane 0's
operand registers, at +0.844 to +0.952 ns (runs/base_closure.rst, section Worst paths
by class). The worst hold paths are the same as the base's, writes into OUT1 at
+0.113 ns at the fast corner.

Not checked or open
===================

- The frozen check and the three cell-count goals of the configuration cannot judge
  an unchanged database. They are listed as tool items, and the verdict is OPEN, not
  PASS.
- No edit was tried, so the round stage's edit path (legalization with unchanged cells
  locked, incremental routing, antenna repair and fill) was exercised only by a trial
  round of four edits on the first routed base, which passed the frozen check with
  1 cell added, 2 resized and 0 moved. That trial is not part of the project.
