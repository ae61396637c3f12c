===========
Release 1.2
===========

Release 1.2 is commit 3af4529. ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a
clean checkout of it rebuilt both revisions from the RTL and took 69 minutes::

  SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS che_eco: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff-base: 8 passed, 0 failed
  signoff-eco: 5 passed, 0 failed
  signoff-antennas: 2 passed, 0 failed

Both revisions are signed off. The 115.2 MHz revision signs the base's routed database
(runs/eco/base_database.rst), so the frozen check reads "the configuration freezes
nothing" and is not applicable: it compares a round with its start, and no round has
edited this design. The round stage's edit path (legalization, incremental routing,
antenna repair, fill) has not run on it. The record check compared both revisions with
``runs/signoff.csv`` from the record run at f8fd611 and passed (16 of 16 figures within
2%), and the lock check passed.

Changes since release 1.1
=========================

- The 115.2 MHz revision signs the base's routed database, with no frozen table and no
  round goals while no round edits it (runs/eco/base_database.rst).
- Tie cells are grouped again after legalization, with the tie cell's place counted in
  the 60 um reach: 1,269 tie cells in place of 1,671, every tie net within 60 um
  (runs/tie_cells.rst).
- Port diodes get several places side by side in each row, so each lies within 10 um of
  its pin (runs/base_closure.rst, section on port diodes).
- Cases reach every normalization index of R(0), 0 to 38, on both antennas, and the
  model's tests and the bench assert it (runs/mutants.rst).
- ``make faster-clocks`` times the routed base at faster clocks (below).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Run
     - Result
     - What followed
   * - ``make signoff --record`` at f8fd611, clean checkout, 77 min
     - che and che_eco SIGNOFF PASS (29 passed each), DRC with the kit's extra rules
       (862 rules) 0 on both; own checks of both revisions passed, stricter antenna deck
       0, but the long-wire antenna probe flagged s_axis_tuser's input buffer (ratio
       646.4 on Metal3, 15 markers on 3 gates)
     - ``runs/signoff.csv`` committed at 3af4529; the port diode fix (df42516)
   * - ``make signoff --release`` at 3af4529, clean checkout, 69 min
     - che and che_eco SIGNOFF PASS (30 passed each), every own check passed
     - this release
   * - ``make signoff --record`` at 3af4529, clean checkout, 80 min
     - che and che_eco SIGNOFF PASS (29 passed each), DRC with the kit's extra rules 0 on
       both, every own check passed
     - ``runs/signoff.csv`` renewed with the release layout's figures

The probe's failure at f8fd611 came from the port diodes. Each row offered one place,
at the column nearest the pin, and the west pins stand closer than the rows, so the
diodes of s_axis_tvalid and s_axis_tuser stood 131 and 126 um from their pins in both
release 1.1 and f8fd611. With the new placement the router joined s_axis_tuser's diode
only through Metal4, while the pin's Metal3 wire reached the buffer below it. With eight
places on either side of the nearest column in each row, every port diode lies 5 to 10 um
from its pin, and both antenna decks pass on the release GDS.

Targets
=======

Figures of the release run unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Target
     - Specification
     - Base, 111.36 MHz
     - 115.2 MHz revision
   * - Slot time, both antennas (``bench_slot_cycles``)
     - at most 34,000 cycles
     - 24,087
     - 24,084
   * - Setup, slow corner, 5% OCV, 3% uncertainty
     - slack >= 0
     - +1.132 ns at 8.9799 ns
     - +0.841 ns at 8.68055 ns
   * - Hold, every mode and corner
     - slack >= 0
     - +0.073 ns (shift and func, fast)
     - +0.073 ns
   * - Port budgets, both modes
     - 45% and 40% of the period
     - met (slack, sdc)
     - met
   * - Die
     - 2,594,000 to 2,594,250 um2
     - 2,594,120.256 um2
     - the same
   * - Start utilization
     - 56%
     - 56.05% (own floorplan check)
     - the same layout
   * - Static IR drop
     - 3% per net
     - 0.040% (0.48 mV)
     - 0.041% (0.50 mV)
   * - Power at the workload
     -
     - 35.6 mW (SRAMs 7.50 mW)
     - 36.7 mW (SRAMs 7.57 mW)
   * - Clock skew, latency, slew at typical, port skew
     -
     - 0.243 ns, 2.161 ns, 65 ps, 0.055 ns
     - the same
   * - Placed cells, cell area
     -
     - 65,495, 1,037,634 um2
     - the same
   * - DRC, LVS, router violations
     - clean
     - 0 (590 rules), clean, 0
     - 0, clean, 0
   * - DRC with the kit's extra rules
     - clean
     - 0, 862 rules (record run at 3af4529, same layout)
     - 0 (same run)
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 99.5% and 99.1%; 27 of 30 and 18 of 20
     - the same
   * - Scan, 8 chains within 5%
     -
     - 954 to 955 flops, flushed through every chain
     - the same netlist
   * - Stricter antenna deck, long-wire probe
     - 0
     - 0 violations (2,065 s), 0 cells (1,850 s)
     - the same GDS
   * - Current density of the grid
     - ratio <= 1
     - worst 0.24 (VSS Metal1 rail)
     - the same grid
   * - ECO round limits
     - 2% resized, 400 added, 1,000 moved
     -
     - no round made; round 0 against the base 0, 0, 0 (own comparison)
   * - Equivalence
     -
     - routed netlist against the RTL proved
     - round 0 against the frozen netlist proved
   * - Normalization index of R(0)
     - every reachable index
     - 0 to 38 on both antennas, none unreachable
     - the same bench

``make eco-check`` in the release run stated the signed database::

  eco-database: def build/che/final.def sha256 a1db6b26aeab5fd995f6a5a41f6f9c843b0ce5eb6adf5e20f60d110ed5f0b2ce
  eco-database: gds build/che/final.gds sha256 d59181b8f6f4b252e11f9186d372b25f940d4e349f3328efca1c2c6a5358c26e
  eco-database: the revision signs the base's routed DEF and GDS, with no [frozen] table

Slack at faster clocks
======================

``make faster-clocks`` on the release run's routed base (the layout tool's timer, the
flow's own parasitics, func mode, the same shares of the period) gives
runs/paths/faster_clocks.rst. No configuration or limit was changed for it. For
comparison, the same script was also run by hand on the release run's sign-off
parasitics, where 115.2 MHz gives +0.840 ns against sign-off's +0.841 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - core_clk
     - Setup, slow corner, flow's parasitics
     - Setup, slow corner, sign-off's parasitics
     - Hold, fast corner, flow's / sign-off's parasitics
   * - 115.2 MHz (8.6806 ns)
     - +0.859 ns, 0 failing
     - +0.840 ns, 0 failing
     - +0.094 / +0.073 ns, 0 failing
   * - 122.88 MHz (8.1380 ns)
     - +0.333 ns, 0 failing
     - +0.314 ns, 0 failing
     - the same
   * - 128 MHz (7.8125 ns)
     - +0.017 ns, 0 failing
     - -0.002 ns, 1 failing (register to register), TNS -0.002 ns
     - the same

At 128 MHz the ten worst setup paths are five multiplier products of lanes 0 and 1,
from an operand register into the product registers (+0.017 to +0.122 ns),
and five reads of CAP1 into their read registers (+0.102 to +0.126 ns). On sign-off's
parasitics the only failing endpoint is
``u_estimator.g_lane[0].g_antenna[1].u_datapath.product_iq[30]``, so 128 MHz would need
an ECO round of at least one path, and the SRAM reads have about 0.1 ns left. Hold does
not depend on core_clk's period here.

Open
====

- No ECO round has been made, so the frozen check of a round and the round stage's edit
  path have not run on this design.
- The pin order's acceptance by the joint detector's owner.
- 448 of 24,785 compare points of the rtl check rest on random cycles.
- LANES = 3 has bench runs only.
- The release run leaves out the kit's extra DRC rules, as the command does for a block
  of over 10,000 cells. They ran in the record runs at f8fd611 and at the release commit
  itself, with 0 violations on both revisions.

Record run at the release commit
================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 3af4529 took 80 minutes
and rebuilt the same routed base (DEF sha256 a1db6b26...). It ran the kit's extra DRC
rules on the release layout::

  PASS  drc          3 of 3 items passed, 4475 s      (ran 862 KLayout rules)
  SIGNOFF PASS che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS che_eco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff-base: 8 passed, 0 failed
  signoff-eco: 5 passed, 0 failed
  signoff-antennas: 2 passed, 0 failed

Its figures equal the release run's, and ``runs/signoff.csv`` now holds them.
