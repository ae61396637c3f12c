===========
Release 1.5
===========

Release 1.5 is commit 5bde3d5. ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of it rebuilt all five revisions from the RTL and took 117 minutes::

  SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS che_eco: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS che_128: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL che_lp (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
  SIGNOFF PASS che_b: 31 passed; not applicable: rebuilt, levels, faults
  signoff-base: 8 passed, 0 failed
  signoff-eco: 6 passed, 0 failed
  signoff-antennas: 2 passed, 0 failed
  signoff-speed-steps: 9 passed, 0 failed
  signoff-speed-antennas: 2 passed, 0 failed
  signoff-lp-steps: 8 passed, 1 failed
  signoff-lp-antennas: 2 passed, 0 failed
  signoff-che-b-steps: 11 passed, 1 failed
  signoff-che-b-antennas: 2 passed, 0 failed

make signoff therefore exits with 2. The two failed steps are ``signoff-lp-run`` and
stepping B's ``clock-latency``.

The base, the 115.2 MHz revision, the 128 MHz speed grade and stepping B are signed off.
The low-power layout ``che_lp`` is not: its power at the workload is 36.742 mW against the
goal of at most 35.0 mW, which stands in ``signoff/pending`` with its figure and cause, and
with ``--release`` nothing may stay open, so its goals check fails. The log also holds
``SIGNOFF FAIL che_128 ... failed: slack`` from ``make speed``: that is the timing run of
round 1's start, the routed base at 128 MHz, as in the releases before.

The one failed own check is stepping B's clock comparison (``clock-latency`` in
``signoff-che-b-steps``). The mean insertion delay of every clock stays within 2% of the
core_clk period of the base's, but nine port skews and one crossing skew are 0.3 to 44 ps
above the base's figures, all within the 150 ps of the integration notes. It is listed as
``che_b_clock_skew`` in ``signoff/pending`` (see below).

The record run was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
f96f690 (129 minutes). It gave the same verdicts, except that ``che_lp`` read SIGNOFF OPEN
on its listed goal, as a run without ``--release`` allows, and the record check was not
applicable. It only added stepping B's rows to ``runs/signoff.csv``, and every figure of the
other four revisions was unchanged. The release run's record check compared every revision
with that file (16 of 16 items passed on each). Both runs rebuilt the same layouts as
release 1.4 and the stepping's layout 4 (DEF SHA-256: base a1db6b26..., speed grade round 2
d639a536..., low-power round 1 5c6a57f1..., stepping B 537138a6...). An earlier record
attempt from a checkout outside the project's usual folder found no lock to compare against
and was stopped after its first phase.

Changes since release 1.4
=========================

- Stepping B of the 115.2 MHz revision (``che_b``): finer clock gating in its own RTL
  (``eco/che_b/rtl.patch``, applied by make to a copy of the frozen RTL), its own
  synthesis and a new layout on the base's outline, pins, macro places and supply grid,
  with 600 spare cells in 60 clusters, its configuration ``signoff/che_b.toml`` with the
  locked ``signoff/che_b.limits.toml``, views and own checks (runs/power/gating.rst,
  runs/che_b_layout_1.rst, runs/power/che_b.rst).
- The register port bench (``make axil-port-sim``) covers a write offered one and two cycles
  after a read and the first answer after axil_rst_n, on the base's and the stepping's RTL.
- Own checks for a layout that replaces the base: clock insertion and skew against the
  base's (``make clock-latency``) and the floorplan against the base's routed DEF
  (``make same-floorplan``).
- ``make signoff`` runs the stepping's sign-off and its antenna decks after the other four
  revisions, so that no more than two whole sign-off runs share the machine.

Power by group, the 115.2 MHz revision and stepping B
=====================================================

Sign-off's power per instance at the workload, at 115.2 MHz, grouped as in the breakdown
(``make che-b-power`` in the record run; by unit in runs/power/che_b.rst), mW.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - 115.2 MHz revision
     - Stepping B
     - Change
   * - clock tree buffers, register clock pins included
     - 6.919
     - 5.181
     - -1.738
   * - clock gates
     - 0.527
     - 0.765
     - +0.238
   * - registers
     - 16.205
     - 10.282
     - -5.924
   * - combinational logic
     - 4.115
     - 4.083
     - -0.031
   * - repair buffers and remapped logic
     - 1.340
     - 1.645
     - +0.305
   * - SRAMs, with the access power added per macro
     - 7.752
     - 7.755
     - +0.003
   * - total
     - 36.859
     - 29.710
     - -7.149

The gating analysis had estimated 6.05 mW from the registers alone (runs/power/gating.rst).

Clock latency and skew beside the base's
========================================

``make clock-latency`` in the record run, on each layout's sign-off parasitics at
115.2 MHz. Insertion is the mean arrival over all sinks of the clock, port skew the spread
over the registers at the ports, and crossing skew the largest capture-less-launch
difference over the register pairs from axil_clk to core_clk, ns.

.. list-table::
   :header-rows: 1
   :widths: 22 14 13 13 13 13 12

   * - Figure
     - Clock
     - Slow, base
     - Slow, B
     - Typical, base
     - Typical, B
     - Fast, base / B
   * - insertion
     - core_clk
     - 2.109
     - 2.248
     - 1.347
     - 1.434
     - 0.909 / 0.971
   * - insertion
     - axil_clk
     - 2.161
     - 2.239
     - 1.361
     - 1.409
     - 0.934 / 0.958
   * - insertion
     - dfe_clk
     - 2.096
     - 2.193
     - 1.313
     - 1.370
     - 0.890 / 0.927
   * - port skew
     - core_clk
     - 0.055
     - 0.057
     - 0.021
     - 0.025
     - 0.015 / 0.019
   * - port skew
     - axil_clk
     - 0.013
     - 0.057
     - 0.012
     - 0.025
     - 0.013 / 0.021
   * - port skew
     - dfe_clk
     - 0.003
     - 0.004
     - 0.003
     - 0.005
     - 0.002 / 0.006
   * - crossing skew
     - axil_clk to core_clk
     - 0.119
     - 0.106
     - 0.063
     - 0.069
     - 0.061 / 0.038
   * - crossing skew
     - core_clk to axil_clk
     - 0.111
     - 0.055
     - 0.058
     - 0.035
     - 0.054 / 0.026

Every insertion lies within 0.174 ns (2% of 8.6806 ns) of the base's. The port skews and
the typical axil_clk to core_clk crossing are above the base's by 0.3 to 44 ps. The cause is
the tree: with the code store behind its 32 word gates, axil_clk has 27 leaves where the
base had 235, and its 87 port registers sit on 22 leaf nets at three depths. Taking the
response registers off their gate and the tree builder's level balancing each left the
spread as it was (runs/che_b_layout_1.rst). The check also reads the Liberty views: the
earliest dfe_clk sink of the slow view (a CAP SRAM clock pin, clocked early on purpose) is
0.226 ns later than the base's, and the core_clk tables use other slew points than the
base's and are not compared.

Targets
=======

Figures of the record run at f96f690, which the release run's record check matched within
2%, unless named otherwise. The four released revisions' figures are release 1.4's
(runs/release_1.4.rst), unchanged.

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 14 14 14 14

   * - Target
     - Specification
     - Base, 111.36 MHz
     - 115.2 MHz revision
     - 128 MHz grade
     - Low-power layout
     - Stepping B
   * - Slot time (``bench_slot_cycles``)
     - at most 34,000 cycles
     - 24,087
     - 24,084
     - 24,084
     - 24,084
     - 24,084
   * - Setup, slow corner, 5% OCV, 3% uncertainty
     - slack >= 0; >= 0.25 ns for the low-power layout
     - +1.132 ns
     - +0.841 ns
     - +0.075 ns
     - +0.266 ns
     - +0.598 ns
   * - Hold, every mode, slow and fast
     - slack >= 0
     - +0.073 ns
     - +0.073 ns
     - +0.073 ns
     - +0.083 ns
     - +0.117 ns
   * - Port budgets, both modes
     - 45% and 40% of the period
     - met
     - met
     - met
     - met
     - met
   * - Die
     - 2,594,000 to 2,594,250 um2
     - 2,594,120.256 um2
     - the same
     - the same
     - the same
     - the same
   * - Static IR drop
     - 3% per net
     - 0.040%
     - 0.041%
     - 0.046%
     - 0.042%
     - 0.032% (0.38 mV)
   * - Current density, worst ratio to the LEF limit (own check)
     - at most 1
     - 0.24
     - 0.24
     - 0.27
     - 0.24
     - 0.26 (VDD Metal1 rail)
   * - Power at the workload
     - at most 35.0 mW (low-power layout), 34.0 mW (stepping B)
     - 35.6 mW
     - 36.9 mW
     - 40.9 mW
     - 36.74 mW, open
     - 29.71 mW
   * - Clock skew, latency, slew at typical, port skew (sign-off)
     -
     - 0.243 ns, 2.161 ns, 65 ps, 0.055 ns
     - the same
     - 0.243 ns, 2.161 ns, 65 ps, 0.056 ns
     - 0.245 ns, 2.165 ns, 65 ps, 0.056 ns
     - 0.236 ns, 2.248 ns, 64 ps, 0.067 ns
   * - Synthesized cells, placed cells, cell area
     -
     - 54,942, 65,495, 1,037,634 um2
     - the same
     - 54,942, 65,495, 1,037,737 um2
     - 54,942, 65,495, 1,030,505 um2
     - 55,208, 71,728 (600 spares), 1,105,567 um2
   * - Clock gates, all sg13g2_slgcp_1 on scan_en (own check)
     -
     - 785
     - 785
     - 785
     - 785
     - 927
   * - Scan chains (own check, shift simulation)
     - 8 within 5%
     - 954 to 955 flops
     - the same
     - the same
     - the same
     - 954 to 955 flops, spare flops outside
   * - DRC, LVS, router
     - clean
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - Stricter antenna deck, long-wire probe
     -
     - 0, 0
     - the base's GDS
     - 0, 0
     - 0, 0
     - 0, 0
   * - Drop-in replacement (own checks and sign-off's frozen check)
     - the base's outline, pins, pin order, macros and grid
     -
     -
     -
     -
     - the same; LEF differs only in pin antenna figures
   * - Equivalence
     -
     - netlist against RTL
     - the frozen netlist
     - against the base's routed netlist
     - against the base's routed netlist
     - final netlist against the stepping's RTL

Stepping B's own checks in the record run: scan shift through all 8 chains (10 passed),
four-state simulation on RTL and netlist (11 passed), equivalence of the final netlist with
its RTL, the register port bench on its RTL (21 passed), floorplan check (41 passed, 600
spare cells with every input tied low, 60 of them flops), floorplan comparison with the
base (same floorplan), pin order, current density (711,033 segments and vias within the
limit), and both antenna decks (0 cells flagged). The clock comparison failed as described
above.

What is open
============

- ``che_lp:goals:power_mw``: 36.74 mW against at most 35.0 mW, as in release 1.4. Stepping B
  reaches 29.71 mW at the same clock by gating in the RTL, which no power round may change.
- ``che_b_clock_skew``: stepping B's port skews and one crossing skew a few picoseconds above
  the base's, every one within 150 ps.
- The pin order's acceptance by the joint detector's owner.
- 450 compare points of stepping B's rtl check (448 of the base's) rest on random cycles;
  LANES = 3 has bench runs only.
- The timing rounds size cells only; the round stage's buffering path is untried.
- The release run leaves out the kit's extra DRC rules; the record run ran them on all five
  revisions.
- Sign-off's DRC reports that metal density was not checked, and it takes the SRAMs as the
  kit's black boxes.
- The locked cell ceiling of 64,000 is not the requirement's estimate of about 32,000 cells;
  the block is 65,495 placed cells (71,728 for stepping B), as the specification's section
  Size explains.
