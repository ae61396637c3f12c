===============
Trial synthesis
===============

The first synthesis of the full RTL at LANES = 2, against 8.6806 ns at the slow
corner with clock gating on sg13g2_slgcp_1 and every register kept (``make
synth``, unit table from ``scripts/cells_by_unit.py``). It decided the lane
count and replaced the planned size.

Result
======

.. code-block:: text

   [FLOW-040] 51601 cells, 7201 of them registers, area 1504328.1; the clock of
   8.68 ns is met with 0.23 ns to spare, by an estimate of the layout
   [SEQ-011] 690 clock gates for 3330 bits

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 16

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
   * - estimator, lane 0
     - 12,727
     - 836
     - 56
     - 158,277
   * - estimator, lane 1
     - 11,642
     - 836
     - 56
     - 146,817
   * - estimator, control, rounding and broadcast
     - 6,075
     - 929
     - 12
     - 92,924
   * - residual unit
     - 8,867
     - 2,154
     - 356
     - 178,159
   * - Levinson-Durbin unit
     - 3,111
     - 447
     - 83
     - 48,715
   * - register bank
     - 5,754
     - 1,237
     - 0
     - 100,503
   * - sequencer
     - 1,895
     - 537
     - 15
     - 39,360
   * - output, AXI4-Lite slave, capture, resets, glue
     - 1,470
     - 224
     - 9
     - 21,603
   * - total
     - 51,541
     - 7,200
     - 587
     - 786,358

The clock gate count in the table is before the test pins were tied to scan_en;
the netlist that the layout reads has 696.

Lane count
==========

A lane of two complex datapaths costs about 12,000 cells, most of it the eight
16 x 16 multipliers of about 950 cells each (the PDK has no full-adder cell).
A unit synthesis of the estimator gave 29,314 cells at LANES = 2 and 41,985 at
LANES = 3, so LANES = 3 would give about 64,000 cells in all. LANES = 2 is
nearer the planned 32,000 and keeps the slot at about 21,600 cycles, so LANES
stays 2. LANES = 1 misses the 34,000-cycle slot.

The block is larger than the requirement's estimate of about 32,000 placed
cells. The plan counted 29,700 cells after synthesis, and the trial gives
51,600. The lanes are 30,400 cells against 19,400 planned, the residual unit's
lag, rebuild and sample registers take 2,154 flops, and the register bank holds
the 1,024 code bits. The specification now carries the trial figures. Nothing
was cut or added to reach a size.

Long paths
==========

The synthesis estimate put the worst path on the AXI4-Lite ready outputs:
``u_sequencer.core_ready`` (core_clk) gated ``s_axil_awready``, ``wready`` and
``arready`` directly, a core_clk to axil_clk path into a 40% output budget,
-0.47 ns. The ready outputs now start at an axil_clk register that samples
core_ready. The next paths are the lane multipliers (operand to product
register, +0.055 ns by the estimate) and the borrowed product into the
Levinson-Durbin sum (+0.073 ns), both inside one pipeline stage already.
