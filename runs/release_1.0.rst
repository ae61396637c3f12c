===========
Release 1.0
===========

Release 1.0 is commit 126f0c8. ``make signoff THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--release`` from a clean checkout of it rebuilt both revisions from
the RTL and ran the sign-off command whole on each, side by side, in 32 minutes::

  SIGNOFF PASS che: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF FAIL che_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: lock, rebuilt, levels, faults
  signoff-base: 8 passed, 0 failed
  signoff-eco: 4 passed, 1 failed

The base at 111.36 MHz passes the release bars. The 115.2 MHz revision does not:
with ``--release`` nothing may be open, and its frozen check and the three
cell-count goals stand open as tool items (runs/eco/round_0.rst). Every other check
of it passed, and its own checks (the comparison with the base, the netlist proof
and the pin order) passed. The failing step of ``signoff-eco`` is its sign-off
run. The clean checkout has no locked folder beside it, so the lock check was not
applicable there; ``signoff lock`` in the working copy passes.

The figures of the record run at 6078bbc (runs/base_closure.rst) were met again
within the record check's 2% (record 16 of 16 items in both runs).

.. list-table:: Targets against the release run
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Specification
     - Base
     - ECO revision
   * - Setup, slow corner
     - slack >= 0
     - +1.135 ns at 8.9799 ns
     - +0.844 ns at 8.68055 ns
   * - Hold, fast and slow corners
     - slack >= 0
     - +0.113 ns
     - +0.113 ns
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
     - 0.065%
     - 0.067%
   * - Die
     - 2,489,300 to 2,489,400 um2
     - 2,489,347.7 um2
     - the same
   * - Start utilization
     - 56%
     - 59.70%, listed
     - the same
   * - Round limits
     - 2% resized, 400 added, 1,000 moved
     -
     - 0, 0, 0 by the own comparison; the command gives no figure
   * - DRC, LVS
     - clean
     - clean, clean
     - clean, clean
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
     - 35.8 mW
     - 36.8 mW

Round records: runs/eco/round_0.rst. No later round was needed.

Open
====

- The 115.2 MHz revision is not signed off: the frozen check stops on a database
  that equals its start, and the goals on cells_resized, cells_added and
  cells_moved have no figure. An edit that no report asks for would not be a fix,
  so none was made.
- Start utilization 59.70% against 56%, because the fit change after the outline
  was fixed added 2,916 cells; the die is held by the locked goal.
- The pin order (doc/pin_order.rst) is offered to the joint detector's owner and
  has not been accepted. That acceptance lies outside the project.
- With a 1,000 um wire on every input pin, the stricter antenna deck flags four
  input buffers; the integration notes require the top's own diodes.
- 448 of 24,785 compare points of the rtl check rest on random cycles.
