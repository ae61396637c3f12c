===========
Release 1.4
===========

Release 1.4 is commit 95f5125. ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of it rebuilt all four revisions from the RTL and took 85 minutes::

  SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS che_eco: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS che_128: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL che_lp (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
  signoff-base: 8 passed, 0 failed
  signoff-eco: 6 passed, 0 failed
  signoff-antennas: 2 passed, 0 failed
  signoff-speed-steps: 9 passed, 0 failed
  signoff-speed-antennas: 2 passed, 0 failed
  signoff-lp-steps: 8 passed, 1 failed
  signoff-lp-antennas: 2 passed, 0 failed

make signoff therefore exits with 2. The log also holds ``SIGNOFF FAIL che_128 ... failed:
slack`` from ``make speed``: that is the timing run of round 1's start, the routed base at
128 MHz (-0.0008 ns), as in release 1.3.

The base, the 115.2 MHz revision and the 128 MHz speed grade are signed off. The low-power
layout ``che_lp`` is not: its power at the workload is 36.742 mW against the goal of at most
35.0 mW. That goal stands in ``signoff/pending`` with its figure and cause, and with
``--release`` nothing may stay open, so its goals check fails::

  FAIL  goals        8 of 9 items passed, 0 s
          fail power_mw: 36.742 (at most 35) [open: 36.74 mW after power round 1, ...]

Every other check of ``che_lp`` passed, its frozen check of round 1 against the base and its
record check too, and so did its own checks. ``signoff-lp-run`` is the one failed step.

The release run rebuilt the same layouts as the record run (base DEF SHA-256 a1db6b26...,
speed grade round 2 d639a536..., low-power round 1 5c6a57f1...), and its record check
compared every revision with ``runs/signoff.csv`` from the record run at d9d3514.

Changes since release 1.3
=========================

- The low-power layout of the 115.2 MHz revision: one power-recovery ECO round on the
  base's routed database, its own sign-off configuration ``signoff/che_lp.toml`` with the
  locked ``signoff/che_lp.limits.toml``, views and own checks (runs/power/breakdown.rst,
  runs/eco/che_lp_round_1.rst).
- The round stage extracts in OpenROAD from the DEF, as sign-off does. The layout tool's
  extractor had read 0.108 ns less setup slack at the slow corner on the routed base; the
  gap is now -0.001 ns. The rounds' edits were already chosen on sign-off's parasitics, but
  the layout tool's extraction also dropped the router's patches on the whole database, so
  the speed grade's round DEFs changed (round 2 d639a536... instead of 910b993d...) with
  the same edits, and its figures are this run's.
- The own current-density check runs on every revision, each on its own sign-off run's
  drop results.
- ``make signoff`` runs the rounds of the speed grade and then of the low-power layout beside
  the first two sign-off runs, and the last two sign-off runs side by side after them, so
  that no more than two whole sign-off runs share the machine's 48 GB.

The round
=========

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 14 14 12

   * - Round
     - Edits
     - Resized, added, removed, moved
     - Power before, after
     - Setup after
     - Hold after (fast)
   * - 1, from the base
     - 1,923 cells sized down along every path with more than 0.3 ns of setup slack
     - 1,923, 0, 0, 0
     - 36.859, 36.742 mW
     - +0.266 ns
     - +0.0825 ns

Round 2's edit as a trial on round 1 sizes no cell, since round 1's worst path lies under the
guard band, so the series stops after round 1.

Power by group, before and after
=================================

Sign-off's power per instance, grouped as in the breakdown, mW.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - 115.2 MHz revision
     - Low-power layout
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
   * - repair buffers and remapped logic
     - 1.340
     - 1.272
     - -0.068
   * - SRAMs, with the access power added per macro
     - 7.752
     - 7.748
     - -0.004
   * - total
     - 36.859
     - 36.742
     - -0.117

Targets
=======

Figures of the record run at d9d3514, which the release run's record check matched
within 2%, unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 18 15 15 15 15

   * - Target
     - Specification
     - Base, 111.36 MHz
     - 115.2 MHz revision
     - 128 MHz grade
     - Low-power layout
   * - Slot time (``bench_slot_cycles``)
     - at most 34,000 cycles
     - 24,087 (216.3 us)
     - 24,084 (209.1 us)
     - 24,084 (188.2 us)
     - 24,084 (209.1 us)
   * - Setup, slow corner, 5% OCV, 3% uncertainty
     - slack >= 0; >= 0.25 ns for the low-power layout
     - +1.132 ns at 8.9799 ns
     - +0.841 ns at 8.68055 ns
     - +0.075 ns at 7.8125 ns
     - +0.266 ns at 8.68055 ns
   * - Hold, every mode, slow and fast
     - slack >= 0
     - +0.073 ns
     - +0.073 ns
     - +0.073 ns
     - +0.083 ns
   * - Longest set_max_delay
     - 8.0 ns; 7.5 ns for the grade
     - 8.0 ns
     - 8.0 ns
     - 7.5 ns
     - 8.0 ns
   * - Port budgets, both modes
     - 45% and 40% of the period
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
   * - Static IR drop
     - 3% per net
     - 0.040% (0.48 mV)
     - 0.041% (0.50 mV)
     - 0.046% (0.55 mV)
     - 0.042% (0.50 mV)
   * - Current density, worst ratio to the LEF limit (own check)
     - at most 1
     - 0.24
     - 0.24
     - 0.27
     - 0.24
   * - Power at the workload
     - at most 35.0 mW for the low-power layout
     - 35.6 mW (SRAMs 7.50 mW)
     - 36.9 mW (SRAMs 7.75 mW)
     - 40.9 mW (SRAMs 8.60 mW)
     - 36.74 mW (SRAMs 7.75 mW), open
   * - Clock skew, latency, slew at typical, port skew
     -
     - 0.243 ns, 2.161 ns, 65 ps, 0.055 ns
     - the same
     - 0.243 ns, 2.161 ns, 65 ps, 0.056 ns
     - 0.245 ns, 2.165 ns, 65 ps, 0.056 ns
   * - Placed cells, cell area
     -
     - 65,495, 1,037,634 um2
     - the same
     - 65,495, 1,037,737 um2
     - 65,495, 1,030,505 um2
   * - Round limits and counts (resized, added, removed, moved)
     - 2% resized, 400 added, 1,000 moved; power rounds 10%, 100, 0, 1,000
     -
     - no round
     - 9, 0, 0, 4 (round 2)
     - 1,923, 0, 0, 0 (round 1)
   * - DRC with the kit's extra rules (862), LVS, router
     - clean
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
   * - At 111.36 MHz
     -
     -
     -
     - +1.211 ns on the flow's nominal parasitics
     - +0.557 ns and 35.53 mW under the base's configuration

What is open
============

- ``che_lp:goals:power_mw``: 36.74 mW against at most 35.0 mW. The registers, the clock
  network and the SRAMs, which a power round keeps, draw 31.4 of the 36.86 mW. The layout
  tool's power recovery, the project's sizing down by slack and the removal of repair buffers
  were tried; sizing recovers about 0.1 mW, with or without timing, and buffer removal raises
  the power (runs/power/breakdown.rst).
- The pin order's acceptance by the joint detector's owner.
- 448 compare points of the rtl check rest on random cycles; LANES = 3 has bench runs only.
- The timing rounds size cells only; the round stage's buffering path is untried.
- The release run leaves out the kit's extra DRC rules; the record run ran them on all four
  revisions.
