===========
Release 1.3
===========

Release 1.3 is commit dd265cd. ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of it rebuilt all three revisions from the RTL and took 65
minutes::

  SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS che_eco: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS che_128: 31 passed; not applicable: rebuilt, levels, faults
  signoff-base: 8 passed, 0 failed
  signoff-eco: 5 passed, 0 failed
  signoff-antennas: 2 passed, 0 failed
  signoff-speed-steps: 8 passed, 0 failed
  signoff-speed-antennas: 2 passed, 0 failed

The log also holds ``SIGNOFF FAIL che_128 ... failed: slack`` from ``make speed``. That
is the timing run of round 1's start, the routed base at 128 MHz (-0.0008 ns), which the
round reads its parasitics from; a failing slack there is expected and does not stop the
series. The release run rebuilt the same layouts as the record run (base DEF sha256
a1db6b26..., speed grade DEF 910b993d...), and every figure equalled the record's.

All three revisions are signed off. The 128 MHz speed grade ``che_128`` signs the
layout of its second timing ECO round, and its frozen check compares that round with
round 1, its start. The 115.2 MHz revision still signs the base's routed database, so
its frozen check is not applicable. The record check compared every revision with
``runs/signoff.csv`` from the record run at 91b8f9f, and the lock check passed.

Changes since release 1.2
=========================

- The 128 MHz speed grade (100 times the chip rate): two timing ECO rounds on the
  base's routed database, its own sign-off configuration ``signoff/che_128.toml``
  with the locked ``signoff/che_128.limits.toml``, views and own checks
  (runs/eco/che_128_round_1.rst, runs/eco/che_128_round_2.rst).
- The crossing, reset and scan_in bounds follow the core period: one core_clk
  period less its setup uncertainty, rounded down to 0.5 ns, at most 8.0 ns, in
  func and shift. The base and the 115.2 MHz revision keep 8.0 ns, so their
  constraints time exactly as before and their layout is the release 1.2 layout
  (DEF sha256 a1db6b26...). The speed grade has 7.5 ns.
- Each revision adds its own SRAM access power to the power check, scaled with its
  clock on the core's ports. The base's figures are unchanged. The 115.2 MHz
  revision's power rose from 36.7 to 36.9 mW, the amount that release 1.2 left out.
- ``make signoff`` runs the speed grade's rounds beside the first two sign-off runs,
  and its sign-off after them.

The rounds
==========

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 14 14 20

   * - Round
     - Edits
     - Resized, added, moved
     - Sign-off setup before
     - Sign-off setup after
     - Worst path after
   * - 1, from the base
     - 3 buffers sized up along the failing lane product
     - 3, 0, 1
     - -0.0008 ns
     - +0.0585 ns
     - lane 0 antenna 0 product_iq[30]
   * - 2, from round 1
     - 9 buffers, inverters and gates sized up, guard band 0.1 ns
     - 9, 0, 4
     - +0.0585 ns
     - +0.0753 ns
     - cap1 B_DOUT[17] into cap_read[1][17]

Each round is timed on sign-off's parasitics of its start, sizes along every path under
its guard band, keeps every other cell LOCKED through detailed placement, reroutes only
the nets of the sized cells, and places fill again. Hold stayed at +0.073 ns at the fast
corner. Each round's netlist is proved equivalent to the base's routed netlist, and the
sign-off's equivalence check proves the last round against the frozen synthesized
netlist. The series stopped after round 2 because the worst path left is an SRAM read
whose buffer is at its family's largest drive.

Targets
=======

Figures of the record run at 91b8f9f, which the release run's record check matched
within 2%, unless named otherwise. The slot time at 128 MHz is 24,084 cycles of
7.8125 ns, 188.2 us, against 34,000 cycles (265.6 us at that clock).

.. list-table::
   :header-rows: 1
   :widths: 25 18 19 19 19

   * - Target
     - Specification
     - Base, 111.36 MHz
     - 115.2 MHz revision
     - 128 MHz grade
   * - Slot time (``bench_slot_cycles``)
     - at most 34,000 cycles
     - 24,087 (216.3 us)
     - 24,084 (209.1 us)
     - 24,084 (188.2 us)
   * - Setup, slow corner, 5% OCV, 3% uncertainty
     - slack >= 0
     - +1.132 ns at 8.9799 ns
     - +0.841 ns at 8.68055 ns
     - +0.075 ns at 7.8125 ns
   * - Hold, every mode, slow and fast
     - slack >= 0
     - +0.073 ns
     - +0.073 ns
     - +0.073 ns
   * - Longest set_max_delay
     - 8.0 ns; 7.5 ns for the grade
     - 8.0 ns
     - 8.0 ns
     - 7.5 ns
   * - Port budgets, both modes
     - 45% and 40% of the period
     - met
     - met
     - met
   * - Die
     - 2,594,000 to 2,594,250 um2
     - 2,594,120.256 um2
     - the same
     - the same
   * - Static IR drop
     - 3% per net
     - 0.040% (0.48 mV)
     - 0.041% (0.50 mV)
     - 0.046% (0.55 mV)
   * - Power at the workload
     -
     - 35.6 mW (SRAMs 7.50 mW)
     - 36.9 mW (SRAMs 7.75 mW)
     - 40.9 mW (SRAMs 8.60 mW)
   * - Clock skew, latency, slew at typical, port skew
     -
     - 0.243 ns, 2.161 ns, 65 ps, 0.055 ns
     - the same
     - 0.243 ns, 2.161 ns, 65 ps, 0.056 ns
   * - Placed cells, cell area
     -
     - 65,495, 1,037,634 um2
     - the same
     - 65,495, 1,037,737 um2
   * - DRC with the kit's extra rules (862), LVS, router
     - clean
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - Stricter antenna deck, long-wire probe
     - 0
     - 0, 0
     - the base's GDS
     - 0, 0 on its own GDS
   * - Current density of the grid
     - ratio <= 1
     - worst 0.24 (VSS Metal1)
     - not run
     - worst 0.27 (VSS Metal1), by hand
   * - ECO round limits
     - 2% resized, 400 added, 1,000 moved
     - n/a
     - no round
     - round 1: 3, 0, 1; round 2: 9, 0, 4
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 99.5% and 99.1%; 27 of 30 and 18 of 20
     - the same
     - the same

The speed grade's layout at the other clocks, from ``make speed-clocks`` in the record
run (the layout tool's timer, the flow's nominal parasitics, func mode): setup +1.218 ns
at 111.36 MHz, +0.927 ns at 115.2 MHz and +0.085 ns at 128 MHz, hold +0.094 ns at the
fast corner, no failing endpoint. It therefore also meets the other two revisions'
clocks.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Run
     - Result
     - What followed
   * - ``make signoff --record`` at 8019a15, clean checkout
     - the speed grade's views step failed: two makes wrote one round digest at once,
       and the rounds then ran again under its sign-off run
     - stopped by hand; digests written through a temporary file (91b8f9f)
   * - ``make signoff --record`` at 91b8f9f, clean checkout, 52 min
     - che and che_eco SIGNOFF PASS (29 passed each, 862 DRC rules 0), every own check
       of theirs passed; the speed grade's 7 own steps and antenna decks passed, but its
       sign-off run was killed by the kernel when three runs at once used up 48 GB
     - the speed grade's sign-off run again alone in that checkout, 29 min: SIGNOFF
       PASS (30 passed); ``make signoff`` runs it after the others (0e30e3d);
       ``runs/signoff.csv`` committed at dd265cd
   * - ``make signoff --release`` at dd265cd, clean checkout, 65 min
     - che, che_eco and che_128 SIGNOFF PASS; every own check passed, the speed grade's
       stricter antenna deck 0 (885 s) and long-wire probe 0 cells (961 s) on its own GDS
     - this release

Open
====

- The pin order's acceptance by the joint detector's owner.
- 448 of 24,785 compare points of the rtl check rest on random cycles.
- LANES = 3 has bench runs only.
- The rounds size cells only. The round stage's buffering path has not run.
- The release run leaves out the kit's extra DRC rules, as the command does for a block
  of over 10,000 cells. They ran in the record run at 91b8f9f, with 0 violations on all
  three revisions.
- The own current-density check is part of ``make signoff`` for the base only.
