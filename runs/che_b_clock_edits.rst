=======================
Stepping B clock edits
=======================

Stepping B's layout made again for the drop-count mend kept every mean insertion delay within
0.174 ns of the base's, but the spread of clock arrival over its port registers and across the
core_clk to axil_clk crossing grew further above the base's than release 1.6 listed. The
drop-in rule of the specification holds those skews to the base's figures. Two rounds of clock
edits on the routed layout now bring every port and crossing skew within the base's at the
three corners but one, dfe_clk's port skew at the typical and fast corners, which the rounds
leave as it was.

Cause
=====

The tree builder balances all sinks of a clock, not the registers at the ports or those that
cross. Read by leaf on sign-off's parasitics of the layout of 702369d, at the slow corner:

* core_clk: the output data registers behind u_output's seven gates at 2.058 to 2.110 ns,
  and the sequencer's and output unit's registers on ungated leaves at 2.104 to 2.158 ns
  (out_free, event_last, event_pulse, word_ready).
* axil_clk: the response registers behind the response gate at 2.132 to 2.150 ns, the
  slave's registers at 2.095 to 2.122 ns, and irq at 2.157 ns.
* Crossing: the sequencer's core_ready and event_pulse[4] and [5], clocked at 2.18 to
  2.20 ns, launch to axil_clk registers at 2.10 to 2.13 ns (87 ps). The lockup latch
  scan_lockup_1_1, which ends an axil_clk chain before u_fit.u_residual.chip_ring[95][0], is
  clocked 83 ps before that register.

What was tried
==============

The tree builder's own skew limit, on stepping B's placement: at the tree stage the core_clk
and axil_clk port registers spread by 51 and 46 ps with a limit of 0.06 ns and by 68 and 37 ps
with 0.10 ns, against 69 and 50 ps without it, and the SRAMs lost their early clock. Not
taken.

Balancing at the tree stage cannot be trusted either. Against sign-off's parasitics of the
routed layout, the tree stage's placement estimate is off by 33 ps (one standard deviation)
over the core_clk sinks, and core_clk against axil_clk by 50 ps, which turned the crossing's
worst pair around.

So the edits are made on the routed layout, chosen on sign-off's parasitics of it.
``make clock-edits-plan`` measures how each clock buffer and inverter near the watched
registers moves their arrival at the next smaller and larger drive, at three corners, and
picks resizes greedily against the base's skews (``flow/clock_sensitivity.tcl``,
``scripts/clock_edits.py``). Trial rounds on the same start, each routed and judged on
sign-off's parasitics (``signoff run --only parasitics``) and the project's clock report:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Trial
     - Outcome
   * - 37 resizes, with buffers high in the tree, the lockup latch moved to a later leaf
       and two capture-side registers moved to other leaves
     - core_clk port registers 70 ps where 38 were expected: resized buffers were moved by
       legalization, and their nets, routed again, gave back what the resize gained
       (clkbuf_9_1__f_core_clk: 49 ps expected, none seen); dfe_clk port registers
       8.8 ps, from the moved registers' new wires
   * - resizes alone in three rounds, each planned on the last one's result, with a buffer on
       the lockup latch's clock pin in the second
     - every skew within the base's but dfe_clk's port skew
   * - one planned round of 37 resizes with two on dfe_clk's trunk, and the buffer on the
       lockup latch's clock pin
     - dfe_clk port registers 3.4 to 3.8 ps
   * - one planned round of 35 resizes, dfe_clk's cells kept, and the buffer on the lockup
       latch's clock pin
     - every skew within the base's but dfe_clk's port skew; taken as round 1

Rounds
======

Round 1 (``eco/che_b/clock_round_1.tcl``) is the planner's proposal with
``CLOCK_PLAN_DEPTH=6``, the lockup latch's pair left out and dfe_clk's cells kept, and one
edit by hand: a buffer on the clock pin of scan_lockup_1_1. The round resized 35 cells,
added one and moved 19 of the resized ones to legal places; 56 nets were routed again.

Sign-off's clocks check measures each port register against its clock's mean arrival, and in
shift mode the scan ends are port registers too. After round 1 its figure was 0.090 ns,
against the base's 0.058 ns: the first flop of chain 6, u_fit.u_residual.chain_q[0][1][12],
behind one of the residual unit's gates, came 90 ps after core_clk's mean. Round 2
(``eco/che_b/clock_round_2.tcl``) gives the buffer before that gate and four others a larger
drive.

Figures
=======

The project's clock comparison (``make clock-latency``) on sign-off's parasitics, skews in ps,
stepping B before the rounds (record run at 702369d) and after them:

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Skew
     - Corner
     - Base
     - Before
     - After
   * - core_clk port registers
     - slow, typical, fast
     - 44.3, 35.6, 30.2
     - 99.9, 68.4, 47.8
     - 28.4, 17.1, 17.5
   * - axil_clk port registers
     - slow, typical, fast
     - 33.9, 15.2, 11.1
     - 61.3, 40.5, 31.4
     - 23.0, 13.6, 9.2
   * - dfe_clk port registers
     - slow, typical, fast
     - 4.3, 2.9, 2.1
     - 3.1, 3.1, 3.1
     - 3.1, 3.1, 3.1
   * - core_clk to axil_clk
     - slow, typical, fast
     - 67.8, 53.1, 74.5
     - 87.4, 55.7, 30.4
     - 48.1, 22.9, 24.4
   * - axil_clk to core_clk
     - slow, typical, fast
     - 62.0, 49.9, 71.7
     - 83.3, 63.5, 44.6
     - 47.3, 32.4, 33.4

Record run
==========

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 1725e4e, 162 min. Every
DEF equals the working build's: base 1a32cbda, 128 MHz grade 57cc8232, low-power layout
2cbd3bf9 (all three as at 702369d), stepping B c3c6d2c8 and stepping B1 fd7eb255. The rounds
in that run::

  build/che_b/clock_round_1/eco.log:eco: resized 35 added 1 removed 0 moved 19 nets_rerouted 56 antenna_violations 0
  build/che_b/clock_round_2/eco.log:eco: resized 1 added 0 removed 0 moved 0 nets_rerouted 2 antenna_violations 0

Sign-off of stepping B::

  SIGNOFF PASS che_b: 30 passed; not applicable: rebuilt, levels, faults, record
  figures: setup_slack_ns 0.845, hold_slack_ns 0.153, power_mw 29.604, placed_cells 70890,
    clock_skew_ns 0.235, clock_latency_ns 2.164, port_skew_ns 0.050, clock_slew_ps 56.2

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stepping B
     - 702369d
     - 1725e4e
   * - setup, hold (ns)
     - +0.845, +0.153
     - +0.845, +0.153
   * - power at the workload (mW)
     - 29.54
     - 29.60
   * - placed cells, cell area (um2)
     - 70,889
     - 70,890, 1,095,780
   * - sign-off's clock skew, latency, port skew (ns)
     - 0.245, 2.164, 0.107
     - 0.235, 2.164, 0.050

The base signs the same as at 702369d (port skew 0.058 ns). Stepping B's own steps passed
13 of 14, the clock comparison failing on the eight listed misses::

  clock_latency: miss, typ_1p20V_25C port_skew dfe_clk: 0.0031 ns against 0.0029 ns
  clock_latency: miss, fast_1p32V_m40C port_skew dfe_clk: 0.0031 ns against 0.0021 ns
  clock_latency: miss, slow_1p08V_125C liberty min_tree core_clk: moves by up to 0.6958 ns
  ...
  clock_latency: mean insertion within 0.1736 ns (2% of 8.6806 ns), skews within the base's and 0.150 ns; 8 misses

The six Liberty misses, 0.28 to 0.70 ns, stand as at 702369d: the buffers that bring core_clk's tree up to the
base's mean insertion delay stand at its root and move the early-clocked SRAMs with the rest,
which the rounds leave alone. The floorplan comparison found no difference, the floorplan and
scan check passed 41 of 41, the scan shift simulation 10 of 10, and both antenna decks 2 of 2.

Stepping B1's metal-only change runs on the new layout with its edit list unchanged. It gave
SIGNOFF PASS for che_b1 (30 passed, power 29.60 mW, setup +0.845 ns, hold +0.153 ns), and its
own steps passed 16 of 17, the clock comparison failing on stepping B's eight misses. 5 of 35
masks differ from stepping B's, all within Metal1 to Metal3; the changed paths have 3.197 ns
of setup and 0.246 ns of hold slack; 10 of the 600 spare cells are used, in clusters 43 and
59.

Not run: a release run with ``--release``.

.. image:: che_b.png
   :width: 600
   :alt: stepping B's routed layout after the clock rounds
