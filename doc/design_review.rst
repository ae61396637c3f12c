=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Rows R1 to R12 come from that review and rows S1 to S5 from a second
reading of the plan. Rows F1 to F5 come from the review of the one
architecture change after the RTL freeze, the fit of both antennas side by
side, and its cause. Every fault was fixed in the plan before the RTL was
written, and the specification describes the fixed design. The fix of R9
did not bring the block down to the requirement's estimate of about
32,000 cells, as the specification's section Size explains. Rows T1 and
T2 come from reading the register port's RTL against the testbench. They
are cases that no run offered. The RTL needed no change, and the interface
now states the behaviour that the register port bench checks. Rows B1 to
B6 come from the review of stepping B's plan against the released design and
its power breakdown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - GSM. A GMSK sample carries a rotation of j^n. A real pseudo-inverse
       applied to the raw samples of a one-path channel (h = 1) gives taps
       of 0.09, 0.56, 0 and 0.25 instead of 1, 0, 0 and 0, and the rebuild
       fails the same way.
     - serious
     - The lanes multiply GSM sample n by j^-n, and the residual unit reads
       the samples through the same derotation, so the pseudo-inverse stays
       real.
     - bench run gsm (rotated one-path and multipath channels, every TSC)
   * - R2
     - Taps rounded at a fixed scale while the input shift is
       programmable. At SHIFT 6 instead of 5 the taps are halved, the
       rebuild subtracts half the signal, and lag 0 is all signal.
     - serious
     - Taps are rounded at 18 - SHIFT bits, with SHIFT taken at slot start,
       so they are in sample units at every shift.
     - bench run td_modes (one window at SHIFT 5 and 6, each record checked
       against the model)
   * - R3
     - Windows closer than about 17,300 cycles. The next slot's correlation
       reads CAP port B in 129 of 130 cycles while the rebuild reads the
       other bank through the same port.
     - serious
     - The next slot starts after the residual unit has read the last
       sample, and the bank is released then. Back to back a slot holds the
       port for about 20,640 cycles at LANES = 2.
     - bench run workload (windows arriving during the rebuild), with the
       one-user-per-port assertions in rtl/che.sv
   * - R4
     - dfe_rst_n alone while the core reads bank 0. Both banks were freed,
       a new window was written into bank 0 under the running slot, and the
       late acknowledge freed it unprocessed. A reset at beat 100 of 144
       left a 44-beat window over stale data.
     - blocker
     - After a dfe reset the capture side holds a bank until the core's
       busy and ack for it are both low. Cut windows and windows shorter
       than OFFSET + 128 (OFFSET + 26 in GSM) are dropped and counted.
     - bench runs reset_dfe and windows
   * - R5
     - START passed as a toggle. core_rst_n alone cleared the core's copy
       and the command ran again after release. axil_rst_n alone cleared
       the toggle asynchronously, and the core ran a command that software
       never wrote.
     - serious
     - START is a request level that the core acknowledges. Registers that
       feed another domain are reset on their own clock edge, and a reset
       of either side cancels a pending START.
     - bench runs reset_core and reset_axil (after a START and mid-slot,
       with an access in the first cycle after release)
   * - R6
     - The codes are axil_clk registers read for about 13,000 cycles of a
       slot. axil_rst_n at slot cycle 5,000, or a code write during a slot,
       changed the chips in mid-pass.
     - serious
     - The core copies the 128 chips of the selected code at slot start
       with the other settings.
     - bench runs td_modes (code writes during a slot) and reset_axil
   * - R7
     - core_rst_n at word 100 of a 266-word record. m_axis_tvalid falls
       without tlast, and the joint detector joins the stub to the next
       record.
     - serious
     - core_rst_n must be asserted together with the joint detector's input
       reset, and no word of a cut record is sent after release. The
       integration notes repeat the rule.
     - bench run reset_core (mid-record with tready low)
   * - R8
     - Both banks full while the joint detector stalls, then core_rst_n. The
       core cannot tell which window is older and may send slot N + 1
       before slot N.
     - minor
     - A 2-bit sequence number crosses with the window length, and after a
       core reset pending windows are taken oldest first.
     - bench run reset_core (both banks full, the older window in each bank
       in turn)
   * - R9
     - Cell estimate. 28 multipliers of at least 630 cells each (the PDK
       has no full-adder cell) put LANES = 2 near 40,000 cells and
       LANES = 3 above 41,000, so no lane count met both 32,000 cells and
       34,000 cycles.
     - serious
     - The lanes' multipliers are the only multipliers, and the residual
       lags and the fit borrow them. The trial synthesis still found
       51,601 cells at LANES = 2 (about 950 cells per multiplier), so the
       block exceeds 32,000 cells. LANES = 2 is kept because LANES = 3 lies
       further from it.
     - the trial synthesis run (runs/trial_synthesis.rst), cells by unit and
       the lane count
   * - R10
     - The outline gave 56% with no room for macro keep-outs. With 20 um
       keep-outs the placer saw 62%, with 40 um 71%.
     - serious
     - Start utilization counts the core area left after the macros and
       their 20 um keep-outs, which gives the frozen RTL a core of 2,020.80
       by 1,262.52 um at 56.05%.
     - scripts/check_floorplan.py (start utilization, aspect ratio,
       keep-outs)
   * - R11
     - A base closed at 8.98 ns leaves its multiply-accumulate cones between
       0 and 0.29 ns of slack. At 8.68 ns about 320 accumulator endpoints
       fail, more than the 2% of instances that one ECO round may resize.
     - serious
     - Synthesis works against 8.68 ns, and the routed base is closed and
       signed off at 111.36 MHz. Placement, the clock tree and routing
       repair at 111.36 MHz instead of 115.2 MHz and report both clocks.
       With repair at 115.2 MHz in every layout stage the base met
       115.2 MHz with 0.84 ns to spare (ECO round 0), so the second
       revision had nothing to change and was no database of its own. The
       requirement closes the base at 111.36 MHz and makes the raise by ECO
       rounds on its routed database. Repaired at 111.36 MHz, the base
       still meets 115.2 MHz as routed, so no round is made and the second
       revision signs the base's routed database with the 115.2 MHz
       constraints. The frozen check and the round limits apply from the
       first round that edits it.
     - setup at both clocks after placement, after the clock tree and after
       routing in the run record of the closed base, and the second
       revision's sign-off in the release record
       (runs/base_closure.rst), and the records of the ECO rounds
       (runs/eco). The flow's reports give core_clk setup of +1.06 ns at
       111.36 MHz and +0.77 ns at 115.2 MHz after routing (flow
       extraction, slow corner).
   * - R12
     - Clock gates that synthesis infers map to sg13g2_lgcp_1, which has no
       test pin. In shift a gate whose enable is 0 stops its flops and
       breaks the chain.
     - minor
     - Every clock gate is sg13g2_slgcp_1 with SCE on scan_en, inferred
       gates included.
     - scripts/check_floorplan.py (clock gate cells and their SCE pins),
       and the scan shift simulation (tests/scan) through every chain of
       the routed netlist
   * - S1
     - The GSM residual took samples 0 to 25. Samples 0 to 6 depend on the
       unknown data symbols ahead of the training sequence, so the residual
       held signal and the whitening fit would whiten the signal.
     - serious
     - The pseudo-inverse works on samples 7 to 22 and the residual and
       lags on samples 7 to 25, as the interface states.
     - bench run gsm (random data symbols ahead of the training sequence)
   * - S2
     - A mode written during a slot reached the previous slot's record,
       because every stage read one shared set of slot registers, which the
       next slot start overwrote while the record was being finished.
     - serious
     - The estimator's slot registers, the residual and fit stage and the
       output stage each keep their own copy of the settings they use.
     - bench run td_modes (mode and settings written during a slot)
   * - S3
     - dfe_rst_n alone while a complete window waited for the core. The
       reset cleared the request, and the window was lost.
     - serious
     - The core copies the length, records the order and raises busy as
       soon as it sees a request, so the window survives a dfe reset that
       clears the request.
     - bench runs reset_dfe and reset_random
   * - S4
     - After a dfe reset the rest of a cut packet was accepted as a whole
       window.
     - serious
     - s_axis_tuser marks the first beat of a window, and the capture side
       discards beats until one carries it.
     - bench runs reset_dfe and windows
   * - S5
     - Paths between core_clk and axil_clk had no allowance for skew
       between the two clock pins, so skew at the top could break setup or
       hold at the crossing registers.
     - serious
     - 150 ps is added to the setup and hold uncertainty between the two
       clocks, and the integration notes state the limit.
     - the functional and shift-mode constraints, and the whole sign-off
       run of the routed base (runs/route.rst), whose slack check passes
       with them in both modes at every corner
   * - F1
     - Both antennas' lags are complete at the same cycle, and the
       Levinson-Durbin unit fitted antenna 1 after antenna 0, so the
       record's last fit word was written 227 cycles after the last lag,
       against the requirement's 120.
     - serious
     - One order sequence drives a datapath for each antenna, each on the
       two multipliers of its own antenna in lanes 0 and 1. The last fit
       word is written 116 cycles after the last lag.
     - an assertion in che_fit that fails any bench run in which the write
       comes later than 120 cycles (it failed every run of the previous
       RTL, runs/rtl_freeze.rst)
   * - F2
     - The second datapath adds 2,916 cells and 433 flops, so on the
       outline fixed at the first freeze the start utilization was 59.70%
       against the requirement's 56%.
     - serious
     - The outline is fixed again at the freeze of 21f6e71 from its
       951,105 um2 of cells with scan flops, a core of 2,020.80 by
       1,262.52 um inside a die of 2,030.40 by 1,277.64 um (2,594,120 um2),
       which the locked die-area goal holds. The start utilization is
       56.05%.
     - scripts/check_floorplan.py (start utilization, 56% within 1 point)
   * - F3
     - The specification gave an order's limit as 30 cycles. Normalization,
       store and write take 20 cycles, so an order of 30 cycles would put
       the last write at 140.
     - minor
     - The specification states 25 cycles as the limit of an order.
     - the assertion in che_fit
   * - F4
     - The specification placed the Levinson-Durbin unit between OUT0 and
       OUT1. That pocket holds about 147,000 um2, too little for 6,027
       cells, and the unit is placed between the island and OUT1.
     - minor
     - The specification describes the placement as built. The paths from
       lane 1 to the unit have +1.04 ns or more at 8.6806 ns.
     - the worst paths of the closed base (runs/base_closure.rst)
   * - F5
     - No case has one antenna with R(0) = 0 and the other not, so the
       zero-word store of one antenna beside a live fit is untested.
     - minor
     - Cases with either antenna's residual zero (td_zero_ant0,
       td_zero_ant1) join the bench.
     - bench run td_modes, each record against the model
   * - B1
     - An enable on a lane's operand register holds it while no select is
       set, where the frozen RTL loads it every pipeline clock. A proof
       register by register against the frozen RTL finds a counterexample
       in every state in which the two registers differ, so such a proof
       cannot succeed for any added enable.
     - serious
     - The stepping's final netlist is proved equivalent to the stepping's
       own RTL. Function at the ports rests on the locked testbench, which
       runs unchanged on that RTL and on both of its netlists.
     - make che-b-equivalence; sign-off's bench, gatesim, equiv and rtl
       checks of che_b (release 1.5)
   * - B2
     - CODE, CONFIG, THRESHOLD and CTRL are reset on their own clock edge.
       With an enable made of writes alone, axil_rst_n gives them no edge,
       and the bench's reset_axil run fails. start_req, recomputed every
       cycle, would stay high after its acknowledge, so the next START is
       lost and a core reset no longer cancels it.
     - serious
     - Every added enable includes its domain's synchronous reset and every
       other condition under which the register's next state differs from
       its value.
     - bench runs reset_axil, reset_core, reset_random and axil on the
       stepping's RTL and both netlists (sign-off of che_b)
   * - B3
     - The revision's 36.86 mW includes 5.42 mW of SRAM access power that
       the project's configuration adds. A configuration without it reads
       31.44 mW for the unchanged design and meets 34.0 mW with no saving.
     - serious
     - The locked limits hold the five per-macro additions at 115.2 MHz,
       and no configuration can set another value.
     - sign-off's lock check; runs/power/che_b.rst shows the same 5.423 mW
       in both columns
   * - B4
     - The units' own gates already exist and the workload idles only about
       4% of the time between slots, so much of the saving first counted is
       already taken.
     - risk
     - Each lever was estimated from sign-off's power per instance before
       the patch, and the estimates had to reach the goal (runs/power/
       gating.rst, 6.05 mW from the registers).
     - the gating analysis (make gating); stepping B at 29.71 mW, the
       registers 5.92 mW lower
   * - B5
     - A new gate level adds 0.33 to 0.44 ns of clock-to-gated-clock delay
       at the slow corner, and the tree builder shifts the earlier of the
       two synchronous clocks to balance their crossing. No sign-off check
       sees the block's changed insertion delay, which the top balances
       against.
     - serious
     - The tree stage raises core_clk's mean insertion delay to the base's.
       An own check holds the mean insertion of every clock at every corner
       within 2% of the core_clk period of the base's, and the skew at the
       ports and the crossing within the base's figures and 150 ps.
     - make clock-latency, seen failing on a changed constraint; the
       insertion passes, and after the stepping's round of clock edits so
       do the port and crossing skews but dfe_clk's port skew at two
       corners, which stays open with core_clk's tree paths in the timing
       models as che_b_clock_skew in signoff/pending
   * - B6
     - CI's bench run of the stepping needs the patched RTL, which exists
       only after make has applied the patch.
     - minor
     - Every check that reads the stepping's RTL depends on make's copy in
       build/che_b/rtl.
     - make ci on a clean checkout (che-b-ci, che-b-early, che-b-axil)
   * - T1
     - A write offered to the register port one axil_clk cycle after the
       idle port has chosen a read (in the cycle in which s_axil_arready is
       1), or one cycle after the read is accepted. No run offered it, and
       the interface said that a read is accepted only while no write is
       pending, which does not hold in this case.
     - minor
     - None needed, the RTL is correct. The read goes first and returns the
       value from before the write, and the write follows. Channel
       estimator interface, section Register port, now gives the order by
       axil_clk edges.
     - the register port bench (tests/axil/axil_port_tb.sv, make
       axil-port-sim), with the write 0, 1 and 2 cycles after the read to
       THRESHOLD, CODE, GRAM and PINV, and at random lags in random traffic
   * - T2
     - No run checked the axil_clk edge at which the register port first
       answers after axil_rst_n is released. The interface said "within 4
       axil_clk cycles" without the edge it counts from, or whether a ready
       output or an accepted transfer is meant.
     - minor
     - None needed, the RTL is correct. Channel estimator interface, section
       Resets, now counts edges from the first one after the release. The
       ready outputs are 0 through edge 4, and a request pending at edge 4
       is accepted exactly at edge 5.
     - the register port bench (make axil-port-sim), with power-on and three
       releases at random phases, a write, a read or both held across each,
       and a monitor of the ready outputs and transfers against the edges
       of every release

The testbench (tb/che_tb.sv) has ten runs: workload, gsm, td_modes,
reset_dfe, reset_core, reset_axil, reset_random, axil, backpressure and
windows. Together they cover 99.5% of the RTL lines and 99.1% of its
branches. The mutation check finds 27 of 30 mutants (the bar is 26) and 18 of
20 in the control logic (the bar is 14), as runs/mutants.rst records.

Stepping B1
===========

Rows E1 to E5 come from the review of stepping B1's plan, a metal-only
change of stepping B's routed layout on its spare cells that sets the ID to
0x434845B1, against stepping B's database and the project's checks.

.. list-table:: Stepping B1
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new decode loads access_addr[12:2] and access_valid, whose
       buffer trees run across the register bank. A timing round destroys
       and reroutes each touched net, which drops the net's Metal4 and
       Metal5 segments and moves its neighbours and the clock trunks, so
       the frozen check fails on Metal4, Via3 and Metal5.
     - blocker
     - Every existing wire stays, except the pieces cut to free a
       reconnected pin. New branches on Metal1 to Metal3 tap a net where
       it already runs on those layers, and they are routed with all other
       nets held as special wiring and spliced back. A fallback to Metal4
       would be a stated change of the frozen layers.
     - sign-off's frozen check (base_layers, clock_tree and the held
       layers) on stepping B1's final layout, and the run record's list of
       changed masks (runs/che_b1_eco.rst)
   * - E2
     - Bits 4, 5 and 7 of the ID are 0 in stepping B, so no logic exists
       for them. The change needs the decode of a valid access of offset
       0x000 ORed into the D pins of three read data flops, which also
       load on memory reads and writes. Spare gates and tie cells alone
       cannot do it, and a decode without the valid term fails equivalence
       on the flops' next state.
     - serious
     - The D pins of the changed flops are reconnected by name, and the
       decode takes new taps on existing nets. The decode includes the
       valid term. dont_touch is lifted from the edited spare cells alone.
     - sign-off's equivalence check against stepping B1's RTL synthesized
       anew (make che-b1-synth); the edit file eco/che_b1/edits.tsv
       (instance, pin, net)
   * - E3
     - The four-state run (tests/xprop/xprop_tb.sv) and the register port
       bench (tests/axil/axil_port_tb.sv) had the ID 0x43484501 built in,
       so both fail on stepping B1, and with the new value built in they
       would fail on every other level.
     - serious
     - Each bench takes the level's ID from make as +expected_id and fails
       a run without it. make passes 43484501 for che, che_eco, che_128,
       che_lp and che_b, and 434845B1 for che_b1. The register port bench
       reads the ID in every run, where its random traffic read it only by
       chance.
     - make axil-port-sim, che-b-axil and che-b1-axil; make xprop-sim,
       che-b-xprop and che-b1-xprop (make xprop-rtl runs the RTL alone);
       each bench seen failing on stepping B1's RTL with 43484501 and
       without an ID
   * - E4
     - No diode can be added, and the clusters hold none. A Metal3 branch
       tapped onto a net that reaches its driver only through Metal4 or
       Metal5 leaves the spare input unprotected while Metal3 is etched.
     - serious
     - Each branch taps its net where the net reaches the driver on Metal1
       to Metal3, and stays within the antenna ratio limit of the spare
       input that it drives.
     - sign-off's antenna check, the stricter antenna deck and the
       long-wire probe on stepping B1's GDS
   * - E5
     - Stepping B1's clock tree is stepping B's, so its clock comparison
       with the base fails as stepping B's does, and the release run grows
       by about an hour.
     - minor
     - The misses are listed for stepping B1 as for stepping B, and the
       release schedule allows the extra hour.
     - signoff/pending; the release record's run times

Reset assertions near other activity
====================================

Rows G1 to G3 come from asserting each reset close to other activity, which
every revision's RTL allowed after release 1.6. Row G4 is a fault of G2's
fix, seen with two windows dropped together. The RTL of every revision was
changed for each, and every revision was laid out again.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - dfe_rst_n asserted just before a dfe_clk edge while a window is
       written into bank 1 and bank 0 waits for the core. The bank and beat
       count clear at once, so CAP port A's address moves toward bank 0
       word 0 while the enable falls several gates later, and the waiting
       window can lose a sample. core_rst_n just before the edge that takes
       a host write to GRAM or PINV moves the address, data and mask with
       the enable, so a word that the host did not address can change.
     - serious
     - Every register behind an address, data, mask or enable pin of CAP,
       GRAM and PINV resets on a clock edge. An assertion can then only
       take an enable low at once.
     - make reset-memory-pins on the synthesized netlist (CI) and on every
       final netlist, seen failing on the RTL before the change and on a
       copy with the capture's window state reset asynchronously
       (make reset-memory-pins-broken)
   * - G2
     - core_rst_n asserted 3 to 5 core_clk cycles after the last beat of a
       GSM window of 5 beats with OFFSET 20. The drop is counted when it is
       decided, the reset clears ack before the capture side has taken it,
       and the window is dropped and counted again after the release.
     - minor
     - A drop counts when the core sees the capture side lower the
       window's request after the drop's ack. A reset before that point
       counts it once after the release, or not at all.
     - make reset-sweep-sim, at LANES = 2 and 3, on every RTL (CI)
   * - G3
     - core_rst_n asserted within one core_clk cycle after the last word
       of a record is taken on an axil_clk edge. The reset cuts the
       two-cycle event pulse before the register bank samples it, so
       SLOTS_DONE, RECORD_DONE and irq miss the record.
     - minor
     - A core reset stops new events but lets a begun pulse run its two
       cycles, and the slot cycle count holds until it is taken.
     - the same sweep, across the last word and across the slot cycles
       event, on both pairings of core_clk and axil_clk
   * - G4
     - Two GSM windows of 5 beats wait with ENABLE 0, and ENABLE or START
       is then written. The two drops are decided two cycles apart, but the
       capture side can take both acks at one dfe_clk edge, so the core sees
       both requests fall in one cycle and DROP_SHORT rises by 1 (at about
       two thirds of the dfe_clk phases). Two windows of 260 beats do the
       same to DROP_LONG.
     - minor
     - The core decides no drop while an earlier drop waits for its
       request to fall, so two drops count at least two cycles apart.
     - the same sweep, with both windows of each kind dropped on ENABLE
       and on START at 32 dfe_clk phases, on both pairings of core_clk and
       axil_clk
