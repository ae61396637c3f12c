===========
Release 1.6
===========

Release 1.6 adds stepping B1 (``che_b1``), stepping B with the ID 0x434845B1, made by a
metal-only change on stepping B's spare cells (runs/che_b1_eco.rst). Release 1.6 is commit
79cf548. ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of it gave SIGNOFF
PASS for che, che_eco, che_128, che_b and che_b1, and SIGNOFF FAIL for che_lp on its
listed power goal alone (see Release run below).

Record run
==========

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 4775721 rebuilt all six
revisions from the RTL and took 173 minutes (release 1.5's took 129)::

  SIGNOFF PASS che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS che_eco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS che_128: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN che_lp (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS che_b: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS che_b1: 30 passed; not applicable: rebuilt, levels, faults, record
  signoff-base: 8 passed, 0 failed
  signoff-eco: 6 passed, 0 failed
  signoff-antennas: 2 passed, 0 failed
  signoff-speed-steps: 9 passed, 0 failed
  signoff-speed-antennas: 2 passed, 0 failed
  signoff-lp-steps: 9 passed, 0 failed
  signoff-lp-antennas: 2 passed, 0 failed
  signoff-che-b-steps: 11 passed, 1 failed
  signoff-che-b-antennas: 2 passed, 0 failed
  signoff-che-b1-steps: 14 passed, 1 failed
  signoff-che-b1-antennas: 2 passed, 0 failed

make exits with 2. The two failed steps are the clock comparisons of steppings B and B1
(``che_b_clock_skew`` and ``che_b1_clock_skew`` in signoff/pending). The low-power layout
stays open on its listed power goal. The log also holds ``SIGNOFF FAIL che_128 ...
failed: slack``, the timing run of round 1's start at 128 MHz, as in earlier releases.

runs/signoff.csv gained stepping B1's 14 rows and nothing else, so every figure of the
other five revisions is unchanged. The run rebuilt the same layouts as release 1.5 (DEF
SHA-256: base a1db6b26..., speed grade round 2 d639a536..., low-power round 1
5c6a57f1..., stepping B 537138a6...) and stepping B1's as in its run record
(e7fcc237...). Stepping B1's phase (its sign-off run, own steps and antenna decks) took
about 75 minutes after stepping B's. The frozen RTL, stepping B's RTL and their builds are
byte-equal to release 1.5's, since stepping B1's patches apply only to copies in
build/che_b1.

First release run
=================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of d1bfff2, the commit that
holds the record's runs/signoff.csv, took 149 minutes::

  SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS che_eco: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS che_128: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL che_lp (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
  SIGNOFF PASS che_b: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS che_b1: 31 passed; not applicable: rebuilt, levels, faults
  signoff-che-b1-steps: 13 passed, 2 failed

Sign-off's run of stepping B1 signed the record's layout (its report names final.def
e7fcc237...) and its record check passed on every revision. Two of stepping B1's own
steps failed. One is the listed clock comparison. The other is the timing of the changed
paths, which found none of the stepping's new nets::

  eco_b1_id_read                           net   slow_1p08V_125C  absent             absent

The cause was the equivalence step. It runs a sub-make with the build folder set to
stepping B1's, so that the stepping's RTL is synthesized with stepping B's settings. Since
bf62aaf that sub-make leaves out the rules of the metal-only change, so its only rule for
the final netlist was the base's layout rule. In the clean build the stage digests of
that rule did not exist, and the sub-make laid stepping B1's netlist out anew in
build/che_b1 (floorplan to routing), over the change's final files. Every own step after
it read that layout. The equivalence, pin order, floorplan, scan shift and four-state steps
passed on it. The mask comparison found 19 masks different from stepping B's, but it only
printed its count::

  compare_masks: 19 of 35 masks differ: Activ.drawing, GatPoly.drawing, Cont.drawing, Metal1.drawing, ...

The record run, at 4775721, came before bf62aaf and is not affected. The antenna decks,
the current-density check, the views and the clock comparison ran before the equivalence
step, on the change's layout.

79cf548 fixes both faults. The equivalence step's sub-make takes the final netlist as made
(``make -o``). The mask comparison fails when a mask outside Metal1, Via1, Metal2, Via2 and
Metal3 differs. It was seen failing on the moved cell (8 masks outside the five) and on
the first release run's GDS (14 masks outside), and passing on the change's GDS. This run
is not the release run.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 79cf548 rebuilt all six
revisions from the RTL and took 140 minutes, 23 more than release 1.5's release run::

  SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS che_eco: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS che_128: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL che_lp (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
  SIGNOFF PASS che_b: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS che_b1: 31 passed; not applicable: rebuilt, levels, faults
  signoff-base: 8 passed, 0 failed
  signoff-eco: 6 passed, 0 failed
  signoff-antennas: 2 passed, 0 failed
  signoff-speed-steps: 9 passed, 0 failed
  signoff-speed-antennas: 2 passed, 0 failed
  signoff-lp-steps: 8 passed, 1 failed
  signoff-lp-antennas: 2 passed, 0 failed
  signoff-che-b-steps: 11 passed, 1 failed
  signoff-che-b-antennas: 2 passed, 0 failed
  signoff-che-b1-steps: 14 passed, 1 failed
  signoff-che-b1-antennas: 2 passed, 0 failed

The record check passed 16 of 16 items on every revision, so every figure matches
runs/signoff.csv. Stepping B1's frozen check passed on all 14 items: base_layers,
clock_tree, ports, pins, pin_order, outline and the held layers Metal4, Metal5,
TopMetal1, TopMetal2, Via3, Via4, TopVia1 and TopVia2. make exits with 2. The failed own
steps are the listed ones: the low-power layout's sign-off run (its power goal) and the
clock comparisons of steppings B and B1. The DEFs are the record run's (base a1db6b26...,
speed grade d639a536..., low-power layout 5c6a57f1..., stepping B 537138a6..., stepping
B1 e7fcc237...), and build/che_b1 holds no layout stage but the change's own. The mask
comparison and the changed-path timing gave the record's figures::

  compare_masks: 5 of 35 masks differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing
  compare_masks: PASS every differing mask is one of Metal1.drawing, Via1.drawing, Metal2.drawing, Via2.drawing, Metal3.drawing
  worst setup 3.5631 ns, worst hold 0.2379 ns on the changed paths

Targets, stepping B1
====================

Figures from the record run, which the release run matched. The other revisions' figures
are release 1.5's (runs/release_1.5.rst), which both runs of release 1.6 matched too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Stepping B
     - Stepping B1
   * - Slot time (at most 34,000 cycles)
     - 24,084
     - 24,084
   * - Setup, slow corner, 8.6806 ns
     - +0.598 ns
     - +0.598 ns
   * - Hold, both corners
     - +0.117 ns
     - +0.117 ns
   * - Power at the workload (at most 34.0 mW)
     - 29.710 mW
     - 29.710 mW
   * - Cells
     - 71,728 placed, 600 spares
     - the same cells, 11 spares in use
   * - Frozen against stepping B's routed database
     - (against the base's: ports, pins, pin order, outline)
     - base_layers, clock_tree, ports, pins, pin order, outline and the layers from Via3 up: 0 changes; 26 nets rerouted
   * - DRC, LVS, routing, antennas
     - clean
     - clean, stricter deck and long-wire probe 0
   * - Equivalence
     - final netlist against its RTL
     - final netlist against its resynthesized RTL and that RTL
   * - Clock comparison with the base
     - port skews above the base's, open
     - stepping B's figures within 2 ps, open

Changed masks
=============

Against stepping B's GDS, five masks differ: Metal1 (only in Via1 pads), Via1, Metal2,
Via2 and Metal3 (``make che-b1-masks``; the table is in runs/che_b1_eco.rst). The other
30 layers of the GDS are stepping B's. Since 79cf548 the step fails when any other mask
differs.

Open
====

- ``che_b_clock_skew`` and ``che_b1_clock_skew``, and ``che_lp:goals:power_mw``, as
  listed in signoff/pending.
- The items that release 1.5 lists as open.
