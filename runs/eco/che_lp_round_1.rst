===============================================
Low-power layout, power-recovery ECO round 1
===============================================

Round 1 starts from the base's routed database (``build/che/final.def``, SHA-256
a1db6b26...), which is the 115.2 MHz revision as released. Sign-off's run on it with the
low-power configuration (``signoff run signoff/che_lp.toml --only
parasitics,slack,electrical,power``) gives 36.859 mW at the workload, +0.8411 ns of setup
slack at the slow corner and +0.2846 and +0.0734 ns of hold slack at the slow and fast
corners. The round reads that run's parasitics of all three corners and its activity of
every pin.

The breakdown (runs/power/breakdown.rst) shows where the power lies. Only the
combinational cells and the repair buffers (5.46 mW) may change, and only 2,213 cells of the
base are above the smallest drive of their family. No endpoint is under 0.8 ns of setup
slack, so every such cell is a candidate. The trials on the base show that taking repair
buffers out raises the power, so the round sizes down only.

Edits
=====

``eco/che_lp/round_1.tcl``: ``size_down_cells 0.3 0.05 20000``. Each candidate, in the
order of its power at the start, takes the smallest drive of its family with which setup
in every scene stays at or above 0.3 ns, hold at or above 0.05 ns, and no slew, capacitance
or fanout limit is newly broken. Registers, the clock network (tree buffers and clock gates),
ties, diodes, hold and port buffers, the SRAMs and the cells that drive an SRAM pin stay.

.. list-table:: Cells sized down, counted from the round's DEF against the base's
   :header-rows: 1
   :widths: 50 20

   * - Kind
     - Cells
   * - timing rebuffers (``rebuffer*``)
     - 769
   * - combinational logic
     - 701
   * - slew, capacitance and fanout buffers
     - 438
   * - logic remapped by timing repair
     - 15
   * - all
     - 1,923

The most common changes are sg13g2_buf_2 to buf_1 (563), inv_2 to inv_1 (509), inv_4 to
inv_1 (172), a21oi_2 to a21oi_1 (131), buf_4 to buf_1 (77), buf_8 to buf_1 (74) and
nand2_2 to nand2_1 (68). No cell was added, removed or moved. The 3,419 nets of the sized
cells were rerouted: the router ended with 0 violations, check_antennas found 0 net
violations after the repair of the 36 that global routing had flagged, and check_wiring
found 0 faults. The round took about 1.5 minutes of wall time on 4 threads, and sign-off's
run on its layout 4 minutes.

A first build of this round also sized the sg13g2_buf_4 that drives the PINV macro's data
pins 22 and 54 down to buf_1. Sign-off's electrical check then failed on three PINV pins at
0.658 ns against the macro's slew limit of 0.595 ns, after the nets had been rerouted. The
round now leaves the drivers of SRAM pins alone, and a round's sign-off timing run includes
the electrical check, which ``scripts/eco_gain.py`` requires to pass.

Power by group
==============

.. list-table:: Sign-off's power by group, mW (the layout tool's grouping of sign-off's figures per instance)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Start (base)
     - Round 1
     - Change
   * - clock tree buffers, register clock pins included
     - 6.919
     - 6.931
     - +0.012
   * - clock gates
     - 0.527
     - 0.527
     - 0
   * - registers
     - 16.205
     - 16.194
     - -0.011
   * - combinational logic
     - 4.115
     - 4.070
     - -0.045
   * - timing rebuffers
     - 0.946
     - 0.886
     - -0.060
   * - logic remapped by timing repair
     - 0.042
     - 0.041
     - -0.001
   * - slew, capacitance and fanout buffers
     - 0.323
     - 0.316
     - -0.007
   * - hold and port buffers
     - 0.029
     - 0.029
     - 0
   * - SRAMs, their Liberty power
     - 2.329
     - 2.325
     - -0.004
   * - SRAM access power added per macro
     - 5.423
     - 5.423
     - 0
   * - total
     - 36.859
     - 36.742
     - -0.117

The registers save because their outputs drive smaller inputs. The clock tree's switching
rose by 0.012 mW although no clock net was touched: the rerouted signal wires beside clock
wires changed their coupling capacitance.

Timing
======

.. list-table:: Before and after, func mode, core_clk 8.6806 ns
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Start (base)
     - Round 1
   * - Sign-off's setup slack, slow, worst
     - +0.8411 ns
     - +0.2661 ns
   * - Setup endpoints failing, or under the goal of 0.25 ns
     - none, none
     - none, none
   * - Setup endpoints under the guard band of 0.3 ns (layout tool on sign-off's parasitics)
     - 0
     - 2, lane products (register to register)
   * - Sign-off's hold slack, slow and fast
     - +0.2846, +0.0734 ns
     - +0.2902, +0.0825 ns
   * - Hold endpoints failing
     - none
     - none
   * - Worst setup path (sign-off)
     - lane 0 antenna 1 product_iq[30]
     - lane 0 antenna 1 product_iq[30]

The endpoints by slack after the round are in the histogram of the round's breakdown
(``make lp-power``): 2 between 0.25 and 0.3 ns, 26 between 0.3 and 0.4 ns, 42 between 0.4
and 0.5 ns and the remaining 17,785 above. Slower cells also raised hold slack.

.. list-table:: Gap between the timers, setup at the slow corner
   :header-rows: 1
   :widths: 52 24 24

   * - Timing
     - Start
     - Round 1
   * - Flow's extraction less sign-off's
     - 0.0000 ns
     - -0.0008 ns
   * - Layout tool's timer on sign-off's parasitics, less sign-off
     - -0.0009 ns
     - -0.0008 ns

The flow's extraction now runs in OpenROAD, as sign-off's does (tools/README.rst, section
Extraction), and its slow-corner SPEF of the round equals sign-off's apart from the header.
Before that change the flow read 0.108 ns less setup slack than sign-off on the base.

Result
======

The round saved 0.117 mW on sign-off's figure and kept 0.266 ns of setup slack, so it passes
the series' rule of 0.1 mW. Its counts are 1,923 cells resized of 6,550 allowed, 0 added of
100, 0 removed of 0 and 0 moved of 1,000. Its netlist is proved equivalent to the base's
routed netlist (``make lp-check``).

The series stops after round 1. The same edit as a trial on round 1's layout (``make
lp-next-trial``, ``eco/che_lp/round_2.tcl``) sizes no cell, since round 1 left the worst
path at +0.266 ns, under the guard band, and the trial's power is that of round 1. The
low-power layout signs round 1, 1.74 mW above the goal of 35.0 mW, which stands in
signoff/pending.

Figures are from ``make lp`` and its steps on the working build at d9d3514. The record run
at d9d3514 rebuilt the same round DEF (SHA-256 5c6a57f1...). Its sign-off run of the
low-power layout gave SIGNOFF OPEN with 29 checks passed and only the power goal open:
36.742 mW, setup +0.266 ns, hold +0.0825 ns, frozen 6 of 6 against the base
(cells_resized 1,923, cells_added 0, cells_removed 0, cells_moved 0, nets_rerouted 3,753,
against the round's own count of 3,419 nets whose pins changed), DRC clean with the kit's
extra rules, LVS clean, router 0, antenna 0, IR drop 0.042% (0.50 mV). On its GDS the
stricter antenna deck found 0 violations and the long-wire probe 0 cells, and the own
current-density check passed with a worst ratio of 0.24 (VSS Metal1 rail). The LEF view equals
the base's apart from the antenna figures of nine input pins. At 111.36 MHz, under the
base's configuration (``make lp-base-clock``), the layout has +0.557 ns of setup slack and
draws 35.53 mW at the workload, against the base's 35.64 mW.
