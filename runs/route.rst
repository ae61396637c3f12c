====================================
Routed base and whole sign-off run
====================================

The first full pass of the trial netlist at LANES = 2: clock trees, repair,
routing on Metal2 to Metal5, antenna repair, fill, GDS, and ``signoff run
signoff/che.toml`` whole in the func and shift modes at every corner (``make
signoff``, 8 threads). The flow from the RTL to the GDS takes about 2.5
minutes; the sign-off run took 53 minutes, 48 of them in the DRC deck.

Flow
====

The clock trees were built in clusters of 8 for the kit's fanout limit, with
core_clk, axil_clk and dfe_clk balanced at the registers that cross between
them. After the tree the constraints are read again, so the port budgets count
from the mean arrival, and setup is repaired against 8.6806 ns and hold at the
slow and fast corners in both modes with a 0.15 ns margin.

.. code-block:: text

   route: core_clk 8.6806 ns
   route: max in slow          core_clk  0.88
   route: min in fast          core_clk  0.08   dfe_clk 0.08   axil_clk 0.13
   route: core_clk 8.9799 ns
   route: max in slow          core_clk  1.17
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Three faults of the first routed run were mended before the run recorded here.

* Shift-mode hold failed by -0.574 ns from ``u_capture.window_len`` to
  ``u_sequencer.held_len``: the tester drives all three clocks in one phase,
  so dfe_clk is now balanced against core_clk as well.
* Nine RESET_B nets of unreset flops reached 2.68 ns of slew against a
  2.507 ns limit, because the layout tool gives nets behind tie cells no
  wire. ``flow/route.tcl`` now sizes those drivers by the span of the net.
* scan_in hold failed by -0.031 ns at the fast corner, because repair saw
  only the functional constraints. The shift constraints are now a second
  timing mode in every repair.

The four-state simulation of that netlist showed ``scan_out[7:1]`` unknown in
the functional mode, since seven chains end on flops without a reset. Each
scan_out is now gated by scan_en.

Sign-off
========

The first whole run failed structure, crossings, exceptions and rtl. The
lockup latches, the tied low bit of the AXI4-Lite responses and the unread
byte-address bits were listed under ``[[allow]]`` with reasons; the crossings
between dfe_clk and core_clk and the three reset synchronizers were listed;
the scan_out bound in the functional constraints, which matched no path once
scan_en gated the port, was removed; and the 68 registers of the tap threshold
and OUT write data that the rtl check could not pair were listed under
``[[retimed]]``, since the flow's own equivalence proof of the routed netlist
against the RTL passes.

The second whole run, on the layout that ``make signoff`` rebuilt:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          14 of 14 items passed
   PASS  drc          3 of 3 items passed, 2900 s
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for che: run once with --record, and commit it
   figures: bench_slot_cycles=24198 synth_cells=51496 die_area_um2=2.4893e+06 core_area_um2=2.4474e+06
            cell_area_um2=9.8946e+05 wire_length_um=3.6266e+06 power_mw=29.733 period_ns=8.9799
            setup_slack_ns=1.1226 hold_slack_ns=0.06077
   SIGNOFF FAIL che (not signed off): 29 passed; failed: record

Every other check passed (lock, design, size, bench, placement, grid,
antenna, coverage, parasitics, equiv, electrical, corners, macros,
constrained, exceptions, sdc, gatesim, power, mutants, goals). The record
check needs a run with ``--record``.

The run with ``--record`` on the same layout wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   SIGNOFF PASS che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   placed_cells 63423  utilisation_pct 69.6  ir_drop_pct 0.027  clock_skew_ns 0.218
   clock_latency_ns 1.928  clock_slew_ps 65.7  port_skew_ns 0.085  power_mw 29.73
The project's own checks on the routed netlist passed: scan shift 10 passed,
four-state 11 passed on the RTL and 11 on the netlist, floorplan check 40
passed, and the equivalence proof of ``final.v``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Routed base
   * - core_clk setup at 8.9799 ns, slow corner
     - +1.17 ns (ideal clocks)
     - +1.123 ns (sign-off, extracted)
   * - core_clk setup at 8.6806 ns, slow corner
     - +0.88 ns (ideal clocks)
     - +0.88 ns (flow, extracted)
   * - Hold, worst corner
     - -0.689 ns
     - +0.061 ns (sign-off)
   * - Router violations
     - not routed
     - 0
   * - Standard-cell area
     - 933,281 um2
     - 989,460 um2

.. image:: route.png
   :width: 640

Not checked
===========

* The kit's stricter antenna deck, which the closing notes give for nets
  into the SRAMs, was not run.
* The 19 global-route edges that end one track over the reduced capacity at
  the corners of the ACC island were cleared by the router; the gap between
  ACC0 and ACC1 that causes them was left as it is.
* Static IR drop (0.027%) is fed over every TopMetal1 pin shape of the
  block, as ideal supplies. That shows the block's own share only, and
  little of it; the top's grid and bumps add to it.
