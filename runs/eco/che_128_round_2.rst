=======================================
128 MHz speed grade, timing ECO round 2
=======================================

Round 2 starts from round 1's routed database (runs/eco/che_128_round_1.rst), which
meets 128 MHz with +0.0585 ns of sign-off setup slack. It is timed on sign-off's
parasitics of round 1. The guard band is widened to 0.1 ns, so that the grade keeps
margin where later rounds or a stepping would reroute its nets. Under the band on
sign-off's parasitics at the start (the round's own count)::

  start: under 0.1 ns  2  register to register  u_estimator.g_lane[0].g_antenna[0].u_datapath
  start: under 0.1 ns  2  register to register  u_estimator.g_lane[1].g_antenna[0].u_datapath
  start: under 0.1 ns  4  SRAM read             u_estimator
  start: under 0.1 ns  1  SRAM read             u_sequencer

The register-to-register paths are lane products and a residual-unit operand into
lane 0. The SRAM reads are cap1 port B into cap_read[1] and GRAM into the sequencer's
gram_word. On an SRAM read the macro's access time is fixed, so only the buffer
between the macro pin and the read register can be sized.

Edits (``eco/che_128/round_2.tcl``: ``size_up_paths 0.1 1310``):

.. list-table::
   :header-rows: 1
   :widths: 46 20 20 14

   * - Cell
     - Before
     - After
     - Moved
   * - rebuffer2431 (cap1 B_DOUT[17] to cap_read[1][17])
     - sg13g2_buf_8
     - sg13g2_buf_16
     - 8.64, 7.56 um
   * - rebuffer12574
     - sg13g2_inv_8
     - sg13g2_inv_16
     - 4.32 um
   * - rebuffer12809
     - sg13g2_inv_8
     - sg13g2_inv_16
     - 3.78 um
   * - rebuffer12810
     - sg13g2_inv_8
     - sg13g2_inv_16
     -
   * - rebuffer12811
     - sg13g2_inv_4
     - sg13g2_inv_8
     -
   * - rebuffer15953
     - sg13g2_inv_1
     - sg13g2_inv_2
     - 0.48 um
   * - rebuffer16266
     - sg13g2_buf_1
     - sg13g2_buf_2
     -
   * - lane 0 antenna 0 ``_09060_``
     - sg13g2_nor2_1
     - sg13g2_nor2_2
     -
   * - lane 1 antenna 0 ``_07133_``
     - sg13g2_inv_1
     - sg13g2_inv_2
     -

The 18 nets of these cells were rerouted. The router ended with 0 violations,
check_antennas found 0 net violations and check_wiring 0 faults.

.. list-table:: Before and after, func mode, core_clk 7.8125 ns
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Start (round 1)
     - Round 2
   * - Setup, slow_1p08V_125C, worst slack, the layout tool's timer on sign-off's parasitics
     - +0.0580 ns
     - +0.0633 ns
   * - Setup, total negative slack and failing endpoints
     - 0, none
     - 0, none
   * - Hold, fast_1p32V_m40C, worst slack and failing endpoints
     - +0.0735 ns, none
     - +0.0735 ns, none
   * - Sign-off's setup slack (slow, func)
     - +0.0585 ns
     - +0.0753 ns
   * - Sign-off's hold slack, slow and fast
     - +0.2846, +0.0734 ns
     - +0.2846, +0.0734 ns
   * - Worst path after the round (sign-off)
     - lane 0 antenna 0 product_iq[30]
     - cap1 B_DOUT[17] into cap_read[1][17]

.. list-table:: Gap between the timers, setup at the slow corner
   :header-rows: 1
   :widths: 52 24 24

   * - Timing
     - Start
     - Round 2
   * - Flow's extraction, capacitance scaled by 1.12, less sign-off
     - -0.091 ns
     - -0.065 ns
   * - Layout tool's timer on sign-off's parasitics, less sign-off
     - -0.0005 ns
     - -0.012 ns

After the round the layout tool's timer reads the cap1 read 12 ps slower than sign-off does on the same
parasitics, at the buffer that now loads the macro pin with a sg13g2_buf_16. The
difference lies in the safe direction.

The round gained 0.017 ns of sign-off setup slack and left hold as it was. Its
figures: cells resized 9 of 1,310, added 0 of 400, moved 4 of 1,000, removed 0, nets
rerouted 18, equal to the sign-off frozen check's (round 2 against round 1). Its
netlist is proved equivalent to the base's routed netlist. The round takes 40 s of
wall time on 4 threads.

The series ends here. The worst path is now an SRAM read whose buffer is at the
largest drive of its family, and the next ones are reads of the same macro. A third
round would have to split the read buffers' loads, which the guard band no longer
asks for: +0.075 ns covers the measured gaps between the timers.

Figures are from ``make speed`` on the working build at 7e68039, and the record run
at 91b8f9f rebuilt the same round DEF (SHA-256 910b993d...), which its sign-off
run signed (SIGNOFF PASS, frozen 6 of 6 against round 1, cells_resized 9,
cells_moved 4, nets_rerouted 18).

Release 1.4 rebuilt both rounds after the round stage's extraction moved to OpenROAD. The
layout tool's extraction at the start of a round had also dropped the router's patches on
the whole database, which the new extraction leaves in place, so the round DEFs changed
(round 1 d3b9ca23..., round 2 d639a536...) with the same edits. The record run at d9d3514
signed round 2 with the same figures: setup +0.0753 ns, hold +0.073 ns, frozen 6 of 6
against round 1 (cells_resized 9, cells_moved 4, nets_rerouted 18).
