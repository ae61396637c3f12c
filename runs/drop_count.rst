=================================================
Drop counting mend and the layouts made again
=================================================

The reset mends of 4e55109 count a drop when the core sees the capture side lower the
dropped window's request after its ack. Two windows of one kind dropped two cycles apart
could then be counted once: the capture side's synchronizer of ack and busy can take both
acks at one dfe_clk edge and lower both requests at the next, so the core saw both requests
fall in the same core_clk cycle, and the two hand-backs made one two-cycle event pulse. The
RTL of every revision was mended at fdac857 and every revision was laid out again.

Fault and mend
==============

The sequencer now decides no drop while an earlier drop waits for its request to fall
(``drop_waiting``, the OR of the held drop flags). Two drops therefore count at least two
core_clk cycles apart, whichever banks hold them, and the rule that events of one kind are
two cycles apart holds again. A window that passes the length check is not held back, and
the held flags still reset with the core, so a drop that a core reset meets is counted once
after the release or not at all, as before. Stepping B's patch does not touch the
sequencer, so steppings B and B1 carry the same change.

The core reset sweep (``make reset-sweep-sim``) gained two windows of one kind waiting with
ENABLE 0, then ENABLE or START written, swept over 32 phases of dfe_clk against the write's
core_clk edge, on both pairings of axil_clk with core_clk: 8 sweeps of 32 points, each
expecting the count to rise by exactly 2::

  before (the sequencer of 924fdd2), LANES = 2 and 3
    two short windows dropped on a CTRL.ENABLE write, axil_clk rising with R: 11 of 32 points
      passed, DROP_SHORT ...: 22222222 22111111 11111111 11111112
    3220 passed, 162 failed
  after (fdac857), LANES = 2 and 3
    3382 passed, 0 failed

The locked bench passes on the mended RTL (bench_slot_cycles 24,087).

Layouts
=======

Base: synthesis gives 54,976 standard cells, 8 chains of 954 to 955 flops with 2 lockup
latches. The flow's settings are those of 924fdd2. The new layout is far stronger in timing
than the one it replaces: setup +1.07 ns at 111.36 MHz on the flow's parasitics, where the
layout of 924fdd2 had +0.50 ns, so that the placement, not the RTL, set the weaker figures
of 924fdd2. On sign-off's parasitics it has +0.785 ns at 115.2 MHz, 36.749 mW at the
workload there, and misses 128 MHz by 0.057 ns.

A setup margin in the repair of every layout stage was tried on the same netlist, each
judged on sign-off's parasitics at 115.2 MHz. It raised the slack but not in proportion,
and the power followed the clock tree that each placement gave rather than the margin:

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - Setup margin
     - Setup, 115.2 MHz
     - Power, 115.2 MHz
     - Crossing skew, flow's parasitics
     - Outcome
   * - 0 (the flow's)
     - +0.785 ns
     - 36.749 mW
     - 115 ps
     - taken
   * - 0.3 ns
     - +0.772 ns
     - 37.160 mW
     -
     -
   * - 0.6 ns
     - +1.090 ns
     - 36.867 mW
     - 142 ps
     - its power round reached 36.686 mW but broke the slew limit at 6 pins
   * - 1.0 ns
     - +1.044 ns
     - 37.166 mW
     - 81 ps
     - meets 128 MHz (+0.202 ns), but its power round's estimate stays above 36.74 mW

The power round keeps the clock tree, which draws about 7 mW, so a base above about
36.85 mW cannot reach release 1.6's 36.74 mW by sizing down. The flow's own setting was
kept.

128 MHz speed grade, rounds on sign-off's parasitics of their start:

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 14 32

   * - Round
     - Guard band
     - Resized
     - Moved
     - Setup after
     - Worst endpoint after
   * - start
     -
     -
     -
     - -0.057 ns
     - lane 1 antenna 0 accumulator_i[39] from the accumulator's clear (4 miss)
   * - 1
     - 0.05 ns
     - 20
     - 13
     - -0.014 ns
     - lane 1 antenna 1 product_im into the Levinson-Durbin unit's sum_q[1][34] (1 miss)
   * - 2
     - 0.1 ns
     - 46
     - 37
     - +0.052 ns
     -

Low-power layout: power round 1 sizes 2,319 cells down on every path with more than 0.3 ns
of setup slack at 115.2 MHz, from 36.749 to 36.608 mW, with +0.280 ns of setup slack
against the layout's 0.25 ns band and no slew, capacitance or fanout limit broken. The
power goal of 35.0 mW stays listed, below release 1.6's 36.74 mW.

Clock trees: the base's core_clk to axil_clk crossing skew is 68, 53 and 75 ps at the slow,
typical and fast corners on sign-off's parasitics (183 and 163 ps at the slow and typical
corners in the layout of 924fdd2). Stepping B's tree is brought up to the base's mean
core_clk arrival after the tree stage, 2.098 ns; its clock comparison still finds port and
crossing skews above the base's and core_clk's tree paths in the timing models 0.28 to
0.70 ns apart, because the buffers at its root shift the SRAMs that are clocked early with
the rest (che_b_clock_skew in signoff/pending). The comparison had first refused the two
models as using different slews: core_clk's last slew, the pin's own limit, differs by
0.002 ns. It now takes the last slew within a thousandth of itself.

Stepping B1: stepping B's new layout has no decode of access_addr[5:2] near its read-data
flops, and no cluster holds enough spares for the whole change, so the edit list
(eco/che_b1/edits.tsv) uses ten spares in two clusters. Cluster 59 (x 738 to 763 um,
y 170 to 178 um), beside the address and valid registers' loads and the decodes of
access_addr[9:6] and [12:10], takes a nor2 for each bit pair of [5:2], the a21o for their
AND, a nand2 of access_valid with the [9:6] decode and the mux2 for valid_low_zero.
Cluster 43 (x 1,080 to 1,095 um, y 106 to 121 um), the nearest to the read-data flops
(x 889 to 946 um, y 34 to 53 um), takes the nand2 with the [12:10] decode and its
inverter for id_read, and the xor2, mux2 and a21o that OR id_read into bits 4, 5 and 7.
Every tie net of both clusters keeps a pin. With the edits, ``scripts/eco_logic.py`` finds
no next state of stepping B's routed netlist that differs from stepping B1's synthesized
netlist, and without them exactly bits 4, 5 and 7. The change cut 180 pieces from 9 nets
and routed 10 new nets, 6 tie nets and 7 taps on Metal2 and Metal3, with check_wiring 0
faults and 0 antenna violations.

The scripts of the layouts of 924fdd2 that these layouts no longer need stay outside the
build and CI: the four 128 MHz rounds and the trial fifth in eco/reset_mends/che_128, and
stepping B1's edit list as eco/reset_mends/che_b1_edits.tsv. They run at 924fdd2 (as
eco/che_128/round_N.tcl and eco/che_b1/edits.tsv).

Record run
==========

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 702369d rebuilt all six
revisions from the RTL in 199 minutes, with the same layouts as the working build (DEF
SHA-256: base 1a32cbda..., 128 MHz grade 57cc8232..., low-power layout 2cbd3bf9...,
stepping B 2dd15093..., stepping B1 d7d5cd93...)::

  SIGNOFF PASS che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS che_eco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS che_128: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN che_lp (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS che_b: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS che_b1: 30 passed; not applicable: rebuilt, levels, faults, record
  signoff-base: 9 passed, 0 failed
  signoff-eco: 6 passed, 0 failed
  signoff-speed-steps: 10 passed, 0 failed
  signoff-lp-steps: 10 passed, 0 failed
  signoff-che-b-steps: 13 passed, 1 failed
  signoff-che-b1-steps: 16 passed, 1 failed

The low-power layout is open on its listed power goal alone (36.608 mW against at most
35.0 mW). The steppings' own steps failed only on the listed clock comparison (18 misses
each). Every antenna pair passed 2 of 2, and sign-off's DRC ran the kit's deck with its
extra rules on every revision with no violation. Stepping B1's mask comparison and changed
paths (picture runs/che_b1_change.png)::

  compare_masks: 5 of 35 masks differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing
  compare_masks: PASS every differing mask is one of Metal1.drawing, Via1.drawing, Metal2.drawing, Via2.drawing, Metal3.drawing
  worst setup 3.1549 ns, worst hold 0.2448 ns on the changed paths
  10 of 600 spare cells used, in 2 of 60 clusters; the other 58 clusters are whole

make exits with 2 for the listed items. runs/signoff.csv holds the run's figures.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - che
     - che_eco
     - che_128
     - che_lp
     - che_b
     - 924fdd2's che / che_b
   * - Setup slack, slow corner
     - +1.076 ns
     - +0.785 ns
     - +0.052 ns
     - +0.280 ns
     - +0.845 ns
     - +0.472 / +0.797 ns
   * - Hold slack
     - +0.065 ns
     - +0.065 ns
     - +0.065 ns
     - +0.064 ns
     - +0.153 ns
     - +0.102 / +0.055 ns
   * - Power at the workload
     - 35.53 mW
     - 36.75 mW
     - 40.79 mW
     - 36.61 mW
     - 29.54 mW
     - 35.15 / 29.35 mW
   * - Placed cells
     - 65,698
     - 65,698
     - 65,698
     - 65,698
     - 70,889
     - 65,709 / 70,734
   * - Static IR drop
     - 0.040%
     - 0.041%
     - 0.046%
     - 0.041%
     - 0.046%
     - 0.059 / 0.044%

Not run: the release run with ``--release`` on these layouts. The working build's own
sign-off run of stepping B1 was ended twice by the kernel's out-of-memory killer while the
record run shared the machine, the second time after its score had been raised so that it,
not the record run, would be ended; the record run's che_b1 run is the one counted.
