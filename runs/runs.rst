====
Runs
====

One row for each run that decided something. Slack is at the slow corner
(slow_1p08V_125C) with 5% OCV and 3% setup uncertainty, and with ideal clocks
before the clock tree. Area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 16 10 10 8 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `Trial synthesis <trial_synthesis.rst>`_
     - synthesis
     - +0.23 at 8.6806 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 786,358 (51,601 cells)
   * - `First placement <placement.rst>`_, kit LEF
     - placement
     - +0.35 at 8.6806, +0.39 at 8.9799
     - 0
     - not timed
     - 0.098
     - not routed
     - 892,249
   * - `Placement <placement.rst>`_, ready outputs fixed
     - placement
     - +0.88 at 8.6806, +1.17 at 8.9799
     - 0
     - -0.689 (slow)
     - 0.099
     - not routed
     - 933,281 (57,525 cells)
   * - `Routed base <route.rst>`_, first whole sign-off
     - GDS, sign-off
     - +1.123 at 8.9799 (sign-off), +0.88 at 8.6806 (flow)
     - 0
     - +0.061 (fast)
     - 19 edges over reduced capacity, none over tracks
     - 0
     - 989,460 (63,429 cells)
   * - `Routed base <route.rst>`_, sign-off with --record
     - SIGNOFF PASS
     - +1.123 at 8.9799
     - 0
     - +0.061 (fast)
     - as above
     - 0
     - 989,458 (63,423 cells)
   * - Placement of the frozen RTL, periods rounded apart (placed.log, not kept)
     - placement
     - -2.61 at 8.6806 (no common edge with axil_clk)
     - -1,074
     - not timed
     - 0.187 (timing-driven pass)
     - not routed
     - not recorded
   * - `First sign-off of the frozen RTL <base_closure.rst>`_, commit c296357
     - GDS, SIGNOFF FAIL (electrical, stopped before drc)
     - +0.60 at 8.68055, +0.89 at 8.9799 (flow)
     - 0
     - +0.10 (fast, flow)
     - 252 tracks over reduced capacity, none short of tracks
     - 0
     - not recorded
   * - `Closed base <base_closure.rst>`_, make signoff at 6078bbc with --record
     - SIGNOFF PASS
     - +1.135 at 8.9799
     - 0
     - +0.113 (fast)
     - 132 tracks on 109 edges over reduced capacity, none short of tracks
     - 0
     - 1,048,787 (67,101 cells)
   * - `ECO round 0 <eco/round_0.rst>`_, the same run
     - SIGNOFF OPEN (frozen and cell-count goals, tool items)
     - +0.844 at 8.68055
     - 0
     - +0.113 (fast)
     - unchanged
     - 0
     - 1,048,787 (67,101 cells)
   * - `Release 1.0 <release_1.0.rst>`_, make signoff at 126f0c8 with --release
     - che SIGNOFF PASS, che_eco SIGNOFF FAIL (frozen, goals)
     - +1.135 at 8.9799, +0.844 at 8.68055
     - 0
     - +0.113 (fast)
     - as the closed base
     - 0
     - 1,048,787 (67,101 cells)
   * - `Closed base <base_closure.rst>`_ on the new outline, repaired at 111.36 MHz, make signoff at 5d73c4a with --record
     - SIGNOFF PASS
     - +0.888 at 8.9799, +0.598 at 8.68055
     - 0
     - +0.094 (fast)
     - 48 tracks on 43 edges over reduced capacity, none short of tracks
     - 0
     - 1,045,084 (66,274 cells)
   * - `ECO round 0 <eco/round_0.rst>`_, the same run
     - SIGNOFF OPEN (frozen and cell-count goals: no round needed)
     - +0.598 at 8.68055
     - 0
     - +0.094 (fast)
     - unchanged
     - 0
     - 1,045,084 (66,274 cells)
   * - `Release 1.1 <release_1.1.rst>`_, make signoff at df96704 with --release
     - che SIGNOFF PASS, che_eco SIGNOFF FAIL (frozen, goals)
     - +0.888 at 8.9799, +0.598 at 8.68055
     - 0
     - +0.094 (fast)
     - as the closed base
     - 0
     - 1,045,084 (66,274 cells)
   * - `Tie nets regrouped <tie_cells.rst>`_ after legalization, make signoff at f8fd611 with --record
     - che SIGNOFF PASS, che_eco SIGNOFF PASS (the base's database at 115.2 MHz); the own long-wire antenna probe failed on s_axis_tuser
     - +1.108 at 8.9799, +0.817 at 8.68055
     - 0
     - +0.058 (shift, fast)
     - as the closed base
     - 0 (with the kit's extra rules)
     - 1,037,483 (65,498 cells)
   * - `Port diodes <release_1.2.rst>`_ side by side in each row, layout check on the flow's database
     - sign-off slack, electrical, placement and antenna passed
     - +1.132 at 8.9799
     - 0
     - +0.073
     - as above
     - not run
     - 1,037,634 (65,495 cells)
   * - `Release 1.2 <release_1.2.rst>`_, make signoff at 3af4529 with --release
     - che SIGNOFF PASS, che_eco SIGNOFF PASS, every own check passed
     - +1.132 at 8.9799, +0.841 at 8.68055
     - 0
     - +0.073 (fast)
     - as the closed base
     - 0
     - 1,037,634 (65,495 cells)
   * - `Faster clocks <paths/faster_clocks.rst>`_, the release's routed base timed by the flow
     - timing only
     - +0.333 at 8.1380, +0.017 at 7.8125 (flow's parasitics); -0.002 at 7.8125 on sign-off's
     - 0; -0.002 on sign-off's (1 endpoint)
     - +0.094 (fast)
     - n/a
     - n/a
     - as release 1.2
   * - `Release 1.2 <release_1.2.rst>`_ layout, make signoff at 3af4529 with --record
     - che SIGNOFF PASS, che_eco SIGNOFF PASS, every own check passed
     - +1.132 at 8.9799, +0.841 at 8.68055
     - 0
     - +0.073 (fast)
     - as the closed base
     - 0 (with the kit's extra rules)
     - 1,037,634 (65,495 cells)
   * - `128 MHz round 1 <eco/che_128_round_1.rst>`_, three cells sized on the release's routed base
     - round routed, sign-off timing passed; a whole sign-off of round 1 as the last round passed 30 checks, with no record row yet
     - +0.0585 at 7.8125 (from -0.0008)
     - 0
     - +0.073 (fast)
     - n/a
     - 0 (router, and sign-off DRC with the kit's extra rules)
     - 1,037,650 (65,495 cells)
   * - `128 MHz round 2 <eco/che_128_round_2.rst>`_, nine cells sized on round 1
     - round routed, sign-off timing passed
     - +0.0753 at 7.8125
     - 0
     - +0.073 (fast)
     - n/a
     - 0 (router); 0 in the record run's DRC with the kit's extra rules
     - 1,037,737 (65,495 cells)
   * - `Release 1.3 <release_1.3.rst>`_ record, make signoff at 8019a15 with --record
     - stopped: the speed grade's steps failed on a round digest that two makes wrote at once
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Release 1.3 <release_1.3.rst>`_ record, make signoff at 91b8f9f with --record
     - che and che_eco SIGNOFF PASS; che_128's sign-off run was killed when three runs at once ran out of memory, and passed when run again alone in the same checkout
     - +1.132 at 8.9799, +0.841 at 8.68055, +0.075 at 7.8125
     - 0
     - +0.073 (fast)
     - as the closed base
     - 0 on all three (with the kit's extra rules)
     - 1,037,634 (base), 1,037,737 (128 MHz grade)
   * - `Release 1.3 <release_1.3.rst>`_, make signoff at dd265cd with --release, 65 min
     - che, che_eco and che_128 SIGNOFF PASS, every own check passed
     - +1.132 at 8.9799, +0.841 at 8.68055, +0.075 at 7.8125
     - 0
     - +0.073 (fast)
     - as the closed base
     - 0
     - 1,037,634 (base), 1,037,737 (128 MHz grade)
   * - `Power breakdown <power/breakdown.rst>`_ of the 115.2 MHz revision, and the trials on the base
     - sign-off timing, electrical and power run of the routed base; trials stop before routing
     - +0.841 at 8.68055
     - 0
     - +0.073 (fast)
     - as the closed base
     - n/a
     - 1,037,634 (65,495 cells); 36.86 mW at the workload
   * - `Low-power round 1 <eco/che_lp_round_1.rst>`_, first build, 2,040 cells sized down
     - full sign-off run: electrical failed (3 PINV data pins at 0.658 ns against 0.595 ns) and the power goal
     - +0.277 at 8.68055
     - 0
     - +0.081 (fast)
     - n/a
     - 0 with the kit's extra rules
     - 36.737 mW
   * - `Low-power round 1 <eco/che_lp_round_1.rst>`_, 1,923 cells sized down, SRAM drivers kept
     - round routed, sign-off timing, electrical and power passed, power goal open
     - +0.266 at 8.68055
     - 0
     - +0.0825 (fast)
     - n/a
     - 0 (router)
     - 36.742 mW
   * - `Release 1.4 <release_1.4.rst>`_ record, make signoff at d9d3514 with --record, 88 min
     - che, che_eco and che_128 SIGNOFF PASS, che_lp SIGNOFF OPEN (power goal), every own check passed
     - +1.132 at 8.9799, +0.841 at 8.68055, +0.075 at 7.8125, +0.266 at 8.68055
     - 0
     - +0.073 (fast); +0.083 for che_lp
     - as the closed base
     - 0 on all four (with the kit's extra rules)
     - 1,037,634 (base), 1,037,737 (128 MHz grade), 1,030,505 (low-power layout)
   * - `Release 1.4 <release_1.4.rst>`_, make signoff at 95f5125 with --release, 85 min
     - che, che_eco and che_128 SIGNOFF PASS, che_lp SIGNOFF FAIL on its open power goal alone; every own check passed
     - +1.132 at 8.9799, +0.841 at 8.68055, +0.075 at 7.8125, +0.266 at 8.68055
     - 0
     - +0.073 (fast); +0.083 for che_lp
     - as the closed base
     - 0
     - 1,037,634 (base), 1,037,737 (128 MHz grade), 1,030,505 (low-power layout)
   * - `Stepping B, layout 4 <che_b_layout_1.rst>`_
     - sign-off, 115.2 MHz
     - +0.598
     - 0
     - +0.117
     - 0
     - 0
     - 1,105,600
   * - `Release 1.5 <release_1.5.rst>`_ record, make signoff at f96f690 with --record, 129 min
     - che, che_eco, che_128 and che_b SIGNOFF PASS, che_lp SIGNOFF OPEN (power goal); own checks passed but stepping B's clock comparison
     - +1.132 at 8.9799, +0.841 at 8.68055, +0.075 at 7.8125, +0.266 and +0.598 at 8.68055
     - 0
     - +0.073 (fast); +0.083 for che_lp, +0.117 for che_b
     - as the closed base; che_b as its layout 4
     - 0 on all five (with the kit's extra rules)
     - 1,037,634 (base), 1,037,737 (128 MHz grade), 1,030,505 (low-power layout), 1,105,567 (stepping B)
   * - `Release 1.5 <release_1.5.rst>`_, make signoff at 5bde3d5 with --release, 117 min
     - che, che_eco, che_128 and che_b SIGNOFF PASS (record check passed), che_lp SIGNOFF FAIL on its open power goal alone; own checks passed but stepping B's clock comparison
     - the same as the record
     - 0
     - the same as the record
     - as the record
     - 0
     - the same as the record
   * - `Stepping B1, metal-only change <che_b1_eco.rst>`_, working tree of 4775721
     - sign-off, 115.2 MHz: 30 passed, record open
     - +0.598
     - 0
     - +0.117
     - 0 in the change's own global route (26 nets on Metal2 and Metal3)
     - 0
     - 1,105,567 (stepping B's cells, 11 spares in use)
   * - `Release 1.6 <release_1.6.rst>`_ record, make signoff at 4775721 with --record, 173 min
     - che, che_eco, che_128, che_b and che_b1 SIGNOFF PASS, che_lp SIGNOFF OPEN (power goal); own checks passed but the steppings' clock comparisons
     - as release 1.5; +0.598 at 8.68055 for che_b1
     - 0
     - as release 1.5; +0.117 for che_b1
     - as the record of release 1.5
     - 0
     - as release 1.5; 1,105,567 (stepping B1)

   * - `Release 1.6 <release_1.6.rst>`_ first release run, make signoff at d1bfff2 with --release, 149 min
     - che, che_eco, che_128, che_b and che_b1 SIGNOFF PASS (record check passed), che_lp SIGNOFF FAIL on its open power goal alone; stepping B1's own steps after its equivalence step read a layout that the step's sub-make had made anew, and its changed-path timing failed; not the release run
     - the same as the record
     - 0
     - the same as the record
     - as the record
     - 0
     - the same as the record
   * - `Release 1.6 <release_1.6.rst>`_, make signoff at 79cf548 with --release, 140 min
     - che, che_eco, che_128, che_b and che_b1 SIGNOFF PASS (record check passed), che_lp SIGNOFF FAIL on its open power goal alone; own checks passed but the steppings' clock comparisons
     - the same as the record
     - 0
     - the same as the record
     - as the record
     - 0
     - the same as the record
   * - `Reset mends <reset_mends.rst>`_, working build of 4e55109 to 3b2cfc8
     - every revision laid out again; stepping B1 signed in the working build but for its record
     - base +0.21 at 8.6806 on the flow's parasitics; 128 MHz rounds from -0.660 to -0.017 at 7.8125
     - -0.017 at 7.8125 (128 MHz grade)
     - +0.102
     - 0
     - 0
     - 1,039,221
   * - `Record run <reset_mends.rst>`_, make signoff at 924fdd2 with --record, 176 min
     - che, che_eco, che_b and che_b1 SIGNOFF PASS; che_128 SIGNOFF OPEN on its listed slack; che_lp SIGNOFF FAIL on goals and frozen, listed since
     - +0.472 at 8.9799 (base), +0.182 at 8.6806 (che_eco), +0.797 (che_b, che_b1)
     - 0 but che_128
     - +0.102 (base), +0.055 (che_b)
     - 0
     - 0
     - 1,039,221 (base)
   * - `Drop counting mend <drop_count.rst>`_, working build of fdac857 to 702369d
     - every revision laid out again; 128 MHz rounds from -0.057 to +0.052 at 7.8125; setup margin trials at 0.3, 0.6 and 1.0 ns not taken
     - base +0.785 at 8.6806 on sign-off's parasitics; +0.052 at 7.8125 (128 MHz grade)
     - 0
     - +0.065
     - 0
     - 0
     - 1,041,161
   * - `Record run <drop_count.rst>`__, make signoff at 702369d with --record, 199 min
     - che, che_eco, che_128, che_b and che_b1 SIGNOFF PASS; che_lp SIGNOFF OPEN on its listed power goal
     - +1.076 at 8.9799 (base), +0.785 at 8.6806 (che_eco), +0.052 at 7.8125 (che_128), +0.280 (che_lp), +0.845 (che_b, che_b1)
     - 0
     - +0.065 (base), +0.153 (che_b)
     - 0
     - 0
     - 1,041,161 (base)
   * - `Stepping B clock edits <che_b_clock_edits.rst>`_, trials and working build of 8ce5d36 to 1725e4e
     - stepping B with two rounds of clock edits on its routed layout; ten trial rounds, and the tree builder's skew limit tried at the tree stage
     - +0.845 at 8.6806 (che_b, sign-off's slack check)
     - 0
     - +0.153
     - 0 (stepping B's route as before)
     - not run in the working build
     - 1,095,780 (stepping B)
   * - `Record run <che_b_clock_edits.rst>`__, make signoff at 1725e4e with --record, 162 min
     - che, che_eco, che_128, che_b and che_b1 SIGNOFF PASS; che_lp SIGNOFF OPEN on its listed power goal
     - +1.076 at 8.9799 (base), +0.785 at 8.6806 (che_eco), +0.052 at 7.8125 (che_128), +0.280 (che_lp), +0.845 (che_b, che_b1)
     - 0
     - +0.065 (base), +0.153 (che_b)
     - 0
     - 0
     - 1,041,161 (base), 1,095,780 (che_b)
