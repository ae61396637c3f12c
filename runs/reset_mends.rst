=========================================
Reset mends and the layouts made again
=========================================

Three faults appeared when a reset is asserted close to other activity, in logic that
every revision carries. The RTL was mended at 4e55109 (stepping B's patch with it), and
every revision was laid out again from that RTL. The figures below come from the working
build of commits 4e55109 to 3b2cfc8, one stage at a time.

Faults
======

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Fault
     - Cause
     - Mend
   * - A memory write moved by an asynchronous reset assertion (design review G1)
     - The registers behind CAP port A's address and enable, the estimator's and the
       residual unit's CAP port B, GRAM and PINV addresses, and the sequencer's mem_issue,
       which gates GRAM's and PINV's address, data and mask, were cleared asynchronously.
       An assertion just before a clock edge moved address pins while the enable fell
       several gates later.
     - Those registers, the capture side's window state and its synchronizer of ack and
       busy reset on a clock edge. core_seen still takes s_axis_tready and the enable low
       at once.
   * - A dropped window counted twice (G2)
     - The sequencer counted a drop when it decided it. A core reset cleared ack before the
       capture side took it, so the window was found, dropped and counted again.
     - A drop counts when the core sees the capture side lower the request after the
       drop's ack. The request synchronizer resets on a clock edge, so an assertion never
       shows a hand-off that did not happen.
   * - Core events lost at core_rst_n (G3)
     - event_last was cleared asynchronously and event_pulse on the first edge of the
       reset, so a pulse that began on an axil_clk edge lasted one core_clk cycle and the
       register bank missed it.
     - The event registers have no reset but a gate that stops new events in reset, and
       slot_cycles has no reset.

Checks
======

``make reset-memory-pins`` (scripts/reset_memory_pins.py) traces every asynchronous reset
through logic to each input pin of CAP0, CAP1, GRAM and PINV in the functional mode::

  0301503, synthesized netlist   reset_memory_pins: FAIL 251 of 1050 memory input pins
  4e55109, synthesized netlist   reset_memory_pins: PASS 1050 memory input pins, ...
  broken copy (window state reset asynchronously again, make reset-memory-pins-broken)
                                 reset_memory_pins: FAIL 22 of 1050 memory input pins

The 251 pins of 0301503 were CAP port A's address and both enables, CAP port B's
address, GRAM's and PINV's address, data, mask and read enable. ACC and OUT are left out:
they hold only the work of slots in progress, which a core reset abandons.

``make reset-sweep-sim`` (tests/resets/reset_sweep_tb.sv) sweeps core_rst_n in eighths of a
core_clk cycle across a short GSM window's hand-off (eight dfe_clk phases, both pairings of
axil_clk with core_clk), across a record's last word and across the slot cycles event:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - LANES = 2
     - LANES = 3
   * - 0301503
     - 3,006 passed, 120 failed (112 drops counted twice, 8 records not counted)
     - the same
   * - 4e55109, and stepping B's and B1's RTL
     - 3,126 passed, 0 failed (10 s)
     - 3,126 passed, 0 failed (9 s)

After the mend a drop that a core reset meets is counted once, except from about T+4 to
T+18 core_clk cycles after the window's last beat (the span moves with the dfe_clk phase),
where the capture side has taken the ack but the core has not seen the request fall, and
the count is lost. The locked bench passes on the mended RTL (bench_slot_cycles 24,087) and
on stepping B's (24,084). Synthesis gives 54,828 standard cells for the base (54,942
before), 55,016 for stepping B (55,208) and 55,053 for stepping B1 (55,026).

Scan stitching and the crossings check
======================================

The first layout of stepping B from the mended RTL failed sign-off's crossings check on
stepping B1 (6 of 7)::

  fail synchroniser/u_capture.capture_active: u_sequencer.bank_busy[1] to
  u_capture.u_bank_sync.sync_stage[3]: stage 1 of 2 (u_capture.u_bank_sync.sync_stage[3])
  must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0,
  u_capture.u_bank_sync.sync_stage[7]

With the synchronizer reset on a clock edge, each stage's D comes from an OR gate inside
the synchronizer. The scan stitcher took the first stage for an inner stage, since its
driver lay inside the synchronizer, and did not keep the second stage behind it, so a chain
left that first stage for a lockup latch. flow/scan.tcl (29cc72f) now looks through that
gate. Crossings pass 7 of 7 on the base and on stepping B laid out again, and the chain
order changed, so both layouts changed with it.

Layouts
=======

Base: synthesis to GDS in about 3 minutes on four threads, 8 chains of 954 to 955 flops, 2
lockup latches. The flow's own timing after routing gives +0.50 ns at 111.36 MHz and
+0.21 ns at 115.2 MHz at the slow corner.

128 MHz speed grade: the new base starts at -0.660 ns on sign-off's parasitics at 128 MHz
(318 endpoints), where the base of release 1.6 missed by 0.0008 ns. Rounds of sizing up on
sign-off's parasitics of their start (``eco/che_128/round_N.tcl``):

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
     - -0.660 ns
     - lane 1 antenna 1 product_ii[30] (318 miss)
   * - 1
     - 0.05 ns
     - 566
     - 245
     - -0.169 ns
     - Levinson-Durbin sum_i[1][34] (18 miss)
   * - 2
     - 0.1 ns
     - 162
     - 82
     - -0.076 ns
     - lane 1 antenna 0 product_qq[30] (4 miss)
   * - 3
     - 0.1 ns
     - 39
     - 23
     - -0.053 ns
     - the same (3 miss)
   * - 4
     - 0.15 ns
     - 116
     - 64
     - -0.017 ns
     - Levinson-Durbin sum_q[0][34] (1 miss)
   * - trial 5
     - 0.15 ns
     - 46
     - 26
     - -0.031 ns
     - the same

Hold stays at +0.283 and +0.102 ns. Each round is within the round limits (2% of 65,495
instances is 1,310). The fifth round lost ground and is kept as a trial
(eco/che_128/trials/round_5.tcl). The one endpoint left is a lane product of the south
channel into the Levinson-Durbin unit at the east, whose cells are at their largest drive,
so the speed grade stays open in signoff/pending at -0.017 ns; buffering that route is the
next attempt. A first layout of the base from the mended RTL, before the scan stitching
change, had started at -0.107 ns and met 128 MHz after two rounds (+0.067 ns): the
placement, not the mend, sets the start.

Stepping B1: stepping B's new layout has its spare clusters elsewhere, and release 1.6's
edit list names nets that no longer exist, so the list was written again
(eco/che_b1/edits.tsv). Cluster 55, at x 1,012 to 1,032 um and y 242 to 257 um, lies
between the read-data flops (x 1,078 um, y 284 to 336 um) and the register bank's address
decodes (x 998 to 1,007 um, y 295 to 333 um), which give access_addr[6:2], [9:6] and [12:10]
all 0. Eight of its ten spares take the change: a nand2, the mux2 and the a21o for the
decode, the xor2 for bit 4, and a nor2 and an inverter each for bits 5 and 7, behind the
hold delay cells that drive their D pins. Every tie net of the cluster keeps at least one
pin (a first list on cluster 56 of the first layout freed a whole tie net, which left the
splice without a route for it). ``scripts/eco_logic.py`` with the edits finds no next state
that differs from stepping B1's synthesized netlist. The change cut 104 pieces from 6 nets,
routed 8 new nets, 3 tie nets and 7 taps on Metal2 and Metal3, with check_wiring 0 faults
and 0 antenna violations; its own routing session reports 40 markers, which are artifacts
of the held wires, as in release 1.6. A working sign-off run of stepping B1 (``make signoff-che-b1-run``) passed
30 checks, frozen (14 of 14), crossings, routing, DRC, LVS, equiv and rtl among them, and
failed only the record, whose figures are release 1.6's::

  SIGNOFF FAIL che_b1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The 128 MHz miss stood in signoff/pending during the first record run at 3b2cfc8, and
sign-off's timing run of the base reported its slack check as open. scripts/eco_gain.py,
which reads that report before each round, took open for a check that had not run and
stopped the rounds, so that run was stopped by its id after its first phase. 924fdd2 lets
the script take open as it takes fail.

Record run
==========

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 924fdd2 rebuilt all six
revisions from the RTL. It rebuilt the same layouts as the working build (DEF SHA-256:
base 7466e9c2..., stepping B 2165c0e8..., stepping B1 5171db39...)::

  SIGNOFF PASS che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS che_eco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN che_128 (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
  SIGNOFF FAIL che_lp (not signed off): 28 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS che_b: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS che_b1: 30 passed; not applicable: rebuilt, levels, faults, record
  signoff-base: 9 passed, 0 failed
  signoff-eco: 6 passed, 0 failed
  signoff-speed-steps: 10 passed, 0 failed
  signoff-lp-steps: 8 passed, 2 failed
  signoff-che-b-steps: 13 passed, 1 failed
  signoff-che-b1-steps: 16 passed, 1 failed

The low-power layout failed where the run was first seen: its round made no edit (the
base has +0.182 ns of setup slack at 115.2 MHz, below the round's 0.3 ns band), so its
frozen check has no round to compare, its setup slack is below its own 0.25 ns band and
its power is the revision's 36.36 mW. These three stand in signoff/pending since c37e5b7;
the run's verdict predates them. Its own steps failed on its sign-off run and on the gain
check of a round with no gain. Stepping B's own clock comparison missed 9 items: port
skews 1 to 11 ps above the base's, and the base's own core_clk to axil_clk crossing skew
(183 ps at the slow corner, 163 ps at the typical) above the 150 ps that the check holds
both to, and stepping B1's, on the same tree, missed the same. Stepping B1's mask
comparison and changed paths (picture runs/che_b1_change.png)::

  compare_masks: 5 of 35 masks differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing
  compare_masks: PASS every differing mask is one of Metal1.drawing, Via1.drawing, Metal2.drawing, Via2.drawing, Metal3.drawing
  worst setup 3.4489 ns, worst hold 0.2535 ns on the changed paths
  8 of 600 spare cells used, in 1 of 60 clusters; the other 59 clusters are whole

The run took 176 minutes, and make exits with 2 for the listed items. runs/signoff.csv
holds its figures. Every antenna pair passed 2 of 2. The kit's 862 DRC rules ran on every revision
with 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - che
     - che_eco
     - che_128
     - che_lp
     - che_b
     - release 1.6's che / che_b
   * - Setup slack, slow corner
     - +0.472 ns
     - +0.182 ns
     - -0.017 ns
     - +0.182 ns
     - +0.797 ns
     - +1.132 / +0.598 ns
   * - Hold slack
     - +0.102 ns
     - +0.102 ns
     - +0.102 ns
     - +0.102 ns
     - +0.055 ns
     - +0.073 / +0.117 ns
   * - Power at the workload
     - 35.15 mW
     - 36.36 mW
     - 40.45 mW
     - 36.36 mW
     - 29.35 mW
     - 35.64 / 29.71 mW
   * - Placed cells
     - 65,709
     - 65,709
     - 65,709
     - 65,709
     - 70,734
     - 65,495 / 71,728
   * - Static IR drop
     - 0.059%
     - 0.061%
     - 0.068%
     - 0.061%
     - 0.044%
     - 0.040 / 0.032%
