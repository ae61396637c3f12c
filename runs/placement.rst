=========
Placement
=========

The first placements of the trial netlist on the planned floorplan (``make
place``): eight SRAMs in the north row, the island and the south row, 56% start
utilization at 1.6:1, scan flops swapped after the floorplan and stitched into 8
chains after a first global placement, then timing-driven placement and repair
against 8.6806 ns.

First run
=========

Placed worst slack was +0.35 ns at 8.6806 ns and +0.39 ns at 8.9799 ns, with
no failing endpoint. The worst paths ended at ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready``, which a core_clk register gated inside
an axil_clk output budget. The early sign-off run could not read the DEF. The
layout read the PDK's technology LEF, whose TopMetal1 via rule is named
``viaTop1Array``, while sign-off reads the flow platform's LEF, which names it
``viagen56``.

Fixes
=====

* The AXI4-Lite ready outputs start at an axil_clk register that samples
  core_ready (commit "Sample core_ready on axil_clk before it gates the
  AXI4-Lite ready outputs").
* Synthesis, layout and pictures read the flow platform's views, the ones
  sign-off reads, and the PDK's only for the SRAMs the platform lacks.

Second run
==========

.. code-block:: text

   [INFO GPL-1019] Final overflow: 0.0986
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.689 | -78.459 | u_acc1.u_macro/A_DIN[1]
   place: core_clk 8.6806 ns
   worst slack max 0.88
   place: core_clk 8.9799 ns
   worst slack max 1.17

``scripts/check_floorplan.py`` on the placed DEF:

.. code-block:: text

   PASS start utilization: 56.09% (893510 um2 of cells over 1593075 um2 left by macros and keep-outs; plan 56% within 1 points)
   PASS pin sides: 36 east, 130 south, 70 west
   PASS scan chains: 8 chains of 900 to 901 flops, 0 flops outside them
   PASS lockup latches: 2 where a chain changes clock tree
   40 passed, 0 failed

The early sign-off run on the placed DEF passes (constrained 19 of 19,
exceptions 3 of 3, sdc 24 of 24). The worst register-to-register paths are the
CAP port B read data into ``u_estimator.cap_read`` and
``u_fit.u_residual.sample_word``, +0.87 ns at 8.6806 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - WNS at 8.6806 ns
     - +0.35 ns
     - +0.88 ns
   * - WNS at 8.9799 ns
     - +0.39 ns
     - +1.17 ns
   * - Global placement overflow
     - 0.098
     - 0.099
   * - Early sign-off
     - DEF not read
     - pass

.. image:: placement.png
   :width: 640

Open
====

* Hold before the clock tree is -0.689 ns at the SRAM data inputs (slow
  corner, ideal clocks). The SRAMs need up to 1.0 ns of hold there. Delay
  cells at the macro pins come with hold repair after the clock tree.
* The slack is with ideal clocks. Clock tree, routing and extraction are not
  done yet.
* Timing-driven placement left 3,811 buffers named ``rebuffer*``. They have not
  been reviewed for need.
