=======================================
128 MHz speed grade, timing ECO round 1
=======================================

Round 1 starts from the base's routed database (``build/che/final.def``, SHA-256
a1db6b26..., the release 1.2 layout) and its frozen netlist. It is timed on sign-off's
own parasitics of that layout at 128 MHz, because the flow's extraction reads the slow
corner differently (see the timer gap below).

Sign-off's timing of the start (``make speed``, the sign-off command with
``--only parasitics,slack`` on the base at 128 MHz)::

  PASS  parasitics   3 of 3 items passed, 101 s
  FAIL  slack        38 of 39 items passed, 101 s
          fail setup/func/slow_1p08V_125C: -0.000825 ns (at least 0), u_estimator.g_lane[0].g_antenna[1].u_datapath.operand_b_q[5]$_DFF_P_/Q to u_estimator.g_lane[0].g_antenna[1].u_datapath.product_iq[30]$_DFF_P_/D; 1 of 16588 endpoints miss, by 0.000825 ns in all

One lane product misses by less than a picosecond, and 12 endpoints lie within 0.1 ns
(the round's own count on sign-off's parasitics)::

  start: under 0.1 ns  2  register to register  u_estimator.g_lane[0].g_antenna[1].u_datapath
  start: under 0.1 ns  3  register to register  u_estimator.g_lane[0].g_antenna[0].u_datapath
  start: under 0.1 ns  2  register to register  u_estimator.g_lane[1].g_antenna[0].u_datapath
  start: under 0.1 ns  4  SRAM read             u_estimator
  start: under 0.1 ns  1  SRAM read             u_sequencer

The failing path spends 1.52 ns in the fanout tree of operand_b_q[5] before the first
Booth gate, and one of its buffers is a sg13g2_buf_1 that drives 40 fF with a 0.26 ns
slew. The layout tool's own setup repair, restricted to sizing, found no move worth its
price on a miss this small, and with buffering it added 687 buffers, above the round's
limit of 400. The round therefore sizes along the paths itself (``size_up_paths`` in
``flow/eco.tcl``): on every path under the guard band, worst path first, each cell
takes the next larger drive of its family where that raises the path's slack and lowers
no other path below the worst. Registers, clock cells, tie cells and diodes keep their
size. The guard band is 0.05 ns, over twice the measured gap of 0.02 ns between the
flow's parasitics and sign-off's (runs/paths/faster_clocks.rst).

Edits (``eco/che_128/round_1.tcl``: ``size_up_paths 0.05 1310``):

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Cell
     - Before
     - After
     - Moved
   * - fanout13038
     - sg13g2_buf_1
     - sg13g2_buf_2
     -
   * - fanout13493
     - sg13g2_buf_4
     - sg13g2_buf_8
     -
   * - rebuffer16349
     - sg13g2_buf_2
     - sg13g2_buf_4
     - 1.44 um west

Every other cell was LOCKED through detailed placement. The 5 nets of the sized cells
were rerouted incrementally. The router ended with 0 violations, check_antennas found 0
net violations and check_wiring 0 faults. Fill was placed again before the detailed
route.

.. list-table:: Before and after, the layout tool's timer on sign-off's parasitics, func mode, core_clk 7.8125 ns (make speed-paths)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Start (base)
     - Round 1
   * - Setup, slow_1p08V_125C, worst slack
     - -0.0018 ns
     - +0.0580 ns
   * - Setup, total negative slack
     - -0.002 ns
     - 0
   * - Setup, failing endpoints by class
     - 1, register to register
     - 0
   * - Hold, fast_1p32V_m40C, worst slack
     - +0.0735 ns
     - +0.0735 ns
   * - Hold, failing endpoints
     - 0
     - 0
   * - Sign-off's setup slack (slow, func)
     - -0.0008 ns
     - +0.0585 ns
   * - Sign-off's hold slack, slow and fast
     - +0.2846, +0.0734 ns
     - +0.2846, +0.0734 ns

.. list-table:: Gap between the timers, setup at the slow corner
   :header-rows: 1
   :widths: 52 24 24

   * - Timing
     - Start
     - Round 1
   * - Flow's extraction, capacitance scaled by 1.12, less sign-off
     - -0.107 ns
     - -0.089 ns
   * - Layout tool's timer on sign-off's parasitics, less sign-off
     - -0.001 ns
     - -0.0005 ns

The flow's own slow-corner extraction reads about 0.1 ns less slack than sign-off, so
the edits are chosen on sign-off's parasitics, where the two timers agree to a
picosecond. The round gained 0.059 ns of sign-off setup slack (``scripts/eco_gain.py``)
and left hold as it was.

Round figures from the round's log and ``make speed-check``: cells resized 3 of 1,310
allowed, added 0 of 400, moved 1 of 1,000, removed 0, nets rerouted 5 (sign-off's
frozen check counts 6 rerouted nets, and the same resized, added and moved cells). The round's
netlist is proved equivalent to the base's routed netlist (EQUIVALENT with
scan_en = 0). The round stage takes 40 s of wall time on 4 threads, and each sign-off
timing run of a start or a round about 3.5 minutes on 8.

Figures are from ``make speed`` on the working build at 7e68039. The record run at
91b8f9f rebuilt the same round DEF (SHA-256 91abb044...). Before round 2 was added, a
whole sign-off run of ``che_128`` with round 1 as its last round (working build, 33
minutes) passed 30 checks, the frozen check among them::

  PASS  frozen       6 of 6 items passed, 320 s
  PASS  drc          3 of 3 items passed, 1962 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for che_128: run once with --record, and commit it
  figures: ... power_mw=40.134 period_ns=7.8125 setup_slack_ns=0.058456 hold_slack_ns=0.073348 ...
  SIGNOFF FAIL che_128 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record item failed only because no record row existed yet. That run still added
the SRAM access power at the base's clock (40.1 mW); the grade's own table came later.
Round 2 continues from this layout (runs/eco/che_128_round_2.rst).
