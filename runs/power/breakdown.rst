=========================================
Power breakdown of the 115.2 MHz revision
=========================================

The 115.2 MHz revision signs the base's routed database (``build/che/final.def``, SHA-256
a1db6b26...). Sign-off's power check on it, with the low-power layout's configuration
(``make build/che/signoff_lp/report.json``, which runs ``signoff run signoff/che_lp.toml
--only parasitics,slack,electrical,power``), gives 36.859 mW at the workload: 22.067 mW internal,
9.355 mW switching and 0.0145 mW leakage, with 5.423 mW of SRAM access power added per
macro. Setup slack at the slow corner is +0.841 ns and hold slack +0.073 ns.

The layout tool's power report on the same netlist, with sign-off's typical parasitics and
the workload's activity of every pin (``flow/power_breakdown.tcl``, ``make lp-power``),
gives 25.258 mW, or 30.681 mW with the same SRAM additions. That is 6.18 mW under
sign-off's figure. The whole difference lies in the registers' internal power: for
sg13g2_sdfrbpq_1 the layout tool gives 8.09 mW over 7,357 flops where sign-off gives
13.81 mW, about half for every flop, also for flops whose data never changes. The clock pin's
energies in the Liberty view depend on the flop's state, and the two timers weigh those
states differently. Switching power agrees to the microwatt, and the other groups within 2%.
No round touches a register, so the difference stays constant across rounds, and every
round is judged on sign-off's figure.

Groups
======

The clock network is every buffer, inverter and clock gate reached from a clock port before
a register or an SRAM. Repair cells are named by the stage that placed them.

.. list-table:: Power by group, mW, the layout tool's figures and sign-off's total for the same instances
   :header-rows: 1
   :widths: 34 8 10 10 10 10 12

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Sign-off total
   * - clock tree buffers
     - 3,242
     - 2.764
     - 4.154
     - 0.001
     - 6.919
     - 6.919
   * - clock gates
     - 785
     - 0.478
     - 0.042
     - 0.000
     - 0.521
     - 0.527
   * - registers
     - 8,390
     - 8.738
     - 1.340
     - 0.006
     - 10.084
     - 16.205
   * - combinational logic
     - 42,207
     - 1.404
     - 2.655
     - 0.005
     - 4.065
     - 4.115
   * - repair: timing rebuffers
     - 4,526
     - 0.117
     - 0.829
     - 0.001
     - 0.946
     - 0.946
   * - repair: logic remapped by timing repair
     - 447
     - 0.015
     - 0.028
     - 0.000
     - 0.042
     - 0.042
   * - repair: slew, capacitance and fanout buffers
     - 2,739
     - 0.052
     - 0.271
     - 0.000
     - 0.323
     - 0.323
   * - repair: hold buffers
     - 770
     - 0.018
     - 0.009
     - 0.000
     - 0.026
     - 0.026
   * - repair: port buffers
     - 91
     - 0.000
     - 0.002
     - 0.000
     - 0.003
     - 0.003
   * - ties and diodes
     - 2,298
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - SRAMs, their Liberty power
     - 8
     - 2.303
     - 0.025
     - 0.002
     - 2.329
     - 2.329
   * - SRAM access power added per macro
     -
     -
     -
     -
     - 5.423
     - 5.423
   * - total
     - 65,503
     - 15.888
     - 9.355
     - 0.014
     - 30.681
     - 36.859

The register clock pins' own capacitance switches 1.481 mW on the clock nets. It is part
of the clock tree buffers' switching power above, so the clock network with its register
clock pins is 7.45 mW.

Units
=====

A repair cell belongs to the unit of the first named cell behind it, or else in front of it.

.. list-table:: Power by unit, mW, the SRAMs' own Liberty power included and the additions left out
   :header-rows: 1
   :widths: 34 8 10 10 10 10 12

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Sign-off total
   * - capture
     - 667
     - 0.951
     - 0.083
     - 0.001
     - 1.035
     - 1.054
   * - correlator lane 0
     - 13,391
     - 2.984
     - 2.323
     - 0.002
     - 5.309
     - 6.452
   * - correlator lane 1
     - 12,996
     - 2.974
     - 2.311
     - 0.002
     - 5.287
     - 6.434
   * - estimator rounding and control
     - 7,862
     - 4.313
     - 2.156
     - 0.002
     - 6.470
     - 8.042
   * - residual
     - 11,740
     - 1.344
     - 0.833
     - 0.003
     - 2.180
     - 2.616
   * - Levinson-Durbin
     - 7,458
     - 0.228
     - 0.392
     - 0.001
     - 0.621
     - 0.685
   * - fit control
     - 21
     - 0.013
     - 0.012
     - 0.000
     - 0.025
     - 0.027
   * - output
     - 810
     - 0.308
     - 0.105
     - 0.000
     - 0.413
     - 0.434
   * - register bank
     - 6,925
     - 1.900
     - 0.896
     - 0.002
     - 2.798
     - 4.401
   * - sequencer
     - 2,927
     - 0.846
     - 0.228
     - 0.001
     - 1.075
     - 1.246
   * - top level
     - 706
     - 0.028
     - 0.017
     - 0.000
     - 0.045
     - 0.045

The estimator's own rows hold the accumulator SRAMs and PINV, and the clock tree of the
lanes, which is why they draw more than either lane.

Setup slack
===========

Every setup endpoint at the slow corner, func mode, on sign-off's slow parasitics, timed by
the layout tool (``flow/endpoint_slacks.tcl``, worst +0.840 ns against sign-off's +0.841 ns).

.. list-table:: Setup endpoints by slack
   :header-rows: 1
   :widths: 30 20

   * - Slack, ns
     - Endpoints
   * - under 0.8
     - 0
   * - 0.8 to 1
     - 63
   * - 1 to 1.5
     - 614
   * - 1.5 to 2
     - 579
   * - 2 to 3
     - 1,594
   * - 3 to 5
     - 2,740
   * - 5 to 10
     - 10,271
   * - 10 and more
     - 1,994
   * - all
     - 17,855

Where the 1.86 mW could come from
=================================

The goal of 35.0 mW asks for 1.86 mW. The registers (16.21 mW at sign-off), the clock
network (7.45 mW) and the SRAMs (7.75 mW with the additions) stay as they are in a power
round, and hold 31.40 mW of 36.86. What a round may change, the combinational cells and the
repair buffers, draws 5.46 mW, so the goal asks for a third of it. Two thirds of that power is
switching power of wires, which sizing leaves in place, and a buffer's output net still
switches when the buffer goes, on its driver instead.

Only 2,213 cells of the base are above the smallest drive of their family, since synthesis
and repair used the smallest cell wherever timing allowed. The trials below (``make
lp-trials``, on the base, the layout tool's figures at the typical corner) measure each lever
before a round was laid out:

.. list-table:: Trials on the base, edits only, the layout tool's power at the typical corner (start 25.2580 mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - Power, mW
     - Setup, ns
     - Change, mW
   * - the layout tool's power recovery, setup margin 0.3 ns (``tool_recovery``)
     - 25.1681
     - +0.320
     - -0.090
   * - the layout tool's power recovery, no setup margin (``tool_recovery_no_margin``)
     - 25.1651
     - +0.048
     - -0.093
   * - the project's buffer removal, guard band 0.3 ns (``buffer_removal``)
     - 25.2710
     - +0.379
     - +0.013
   * - buffer removal without timing, limits kept (``buffer_removal_bound``)
     - 25.2745
     - -0.470
     - +0.017
   * - sizing without timing, limits kept (``bound``)
     - 25.1559
     - -1.431
     - -0.102
   * - the project's sizing, guard band 0.3 ns (round 1's edit)
     - 25.1653
     - +0.301
     - -0.093

Sizing down therefore recovers about 0.1 mW, even with timing left out (2,165 cells within
the slew, capacitance and fanout limits), and taking buffers out raises the power, since the
driver then drives the buffer's wire and its loads see slower edges. The layout tool's
recovery and the project's sizing recover the same within 0.003 mW; the rounds use the
project's procedure because it keeps the guard band in every scene and leaves the drivers of
SRAM pins alone (runs/eco/che_lp_round_1.rst). Round 1 sizes down along every path with
slack over the guard band and saves 0.117 mW on sign-off's figure, to 36.742 mW. The goal of
35.0 mW is out of reach of any edit that a power round may make, and the low-power layout's
power stands as an open item with that figure.
