===========
Release 1.1
===========

Release 1.1 is commit df96704. ``make signoff THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--release`` from a clean checkout of it rebuilt both revisions from the
RTL and ran the sign-off command whole on each, side by side, with both antenna decks
beside them, in 67 minutes (make exits 2, for the failing step of signoff-eco)::

  SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL che_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults
  signoff-base: 8 passed, 0 failed
  signoff-eco: 4 passed, 1 failed
  antenna_strict: 0 violations on 0 gates, PASS
  antenna_probe: 0 cells flagged, deck check exit 0, PASS
  signoff-antennas: 2 passed, 0 failed

The base at 111.36 MHz on the new outline passes the release bars, the lock and the
record check (16 of 16) included. The 115.2 MHz revision does not. The base meets
115.2 MHz without an edit, so no ECO round was needed, and the frozen check, which
compares a round with its start, stops on the base itself and gives no cell counts
(runs/eco/round_0.rst). With ``--release`` nothing may be open, so frozen and goals
fail. Every other check of the revision passed, and so did its own checks (the
comparison with the base, the netlist proof and the pin order). The failing step of
``signoff-eco`` is its sign-off run.

.. list-table:: Targets against the release run
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Specification
     - Base
     - ECO revision
   * - Setup, slow corner
     - slack >= 0
     - +0.888 ns at 8.9799 ns
     - +0.598 ns at 8.68055 ns
   * - Hold, fast and slow corners
     - slack >= 0
     - +0.094 ns
     - +0.094 ns
   * - Slot, both antennas
     - 34,000 cycles
     - 24,087
     - 24,084
   * - Fit from the last lag
     - 120 cycles
     - 116 (assertion in every bench run)
     - the same RTL
   * - Static IR drop
     - 3%
     - 0.035%
     - 0.036%
   * - Die
     - 2,594,000 to 2,594,250 um2
     - 2,594,120 um2
     - the same
   * - Start utilization
     - 56%
     - 56.05%
     - the same
   * - Round limits
     - 2% resized, 400 added, 1,000 moved
     -
     - no round needed; 0, 0, 0 by the own comparison, no figure from the command
   * - DRC, LVS
     - clean
     - clean, clean
     - clean, clean
   * - Antennas, stricter deck alone and with 1,000 um input wires
     - no violation
     - 0, 0 (1,937 s and 1,820 s on one thread)
     - the same GDS
   * - Coverage, lines and branches
     - 90%
     - 99.5%, 99.1%
     - the same
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 18 of 20
     - the same
   * - Power at the workload
     -
     - 35.9 mW
     - 36.9 mW

The round records are runs/eco/round_0.rst (the only round). The base's record run is
runs/base_closure.rst (make signoff with ``--record`` at 5d73c4a, the same design).

The kit's extra DRC rules were not run: the command leaves them out of a release
of over 10,000 cells. The clean checkout lay beside the project's locked folder, so
the lock check compared the limits (2 of 2 items passed).

Open
====

- The 115.2 MHz revision is not signed off: its frozen check and the three cell-count
  goals stand open in ``signoff/pending``, because no round was needed.
- The pin order is offered to the joint detector's owner and has not been accepted.
- 448 rtl compare points rest on random cycles, LANES = 3 has only the bench runs,
  and the top's own antenna check of its GDS is still needed.
