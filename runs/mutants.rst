=======
Mutants
=======

``signoff run signoff/che.toml --only bench,mutants`` on the bench with the
GSM level and tone cases: 27 of 30 mutants over all modules caught (bar 26) and
18 of 20 in control logic (bar 14). The run before those cases caught 26 and
17, and left the two normalization encoders below as survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Outcome
   * - 24
     - ``che_levinson.sv`` bit 3 of a constant in the priority encoder
       of bitlen(R(0))
     - survived, then caught by gsm_level_10 (R(0) with bitlen 10)
   * - 96
     - ``che_reciprocal.sv`` bit 0 of a constant in q = 15 - bitlen(E)
     - survived, then caught by gsm_tone_01 (q = 8)
   * - 6
     - test pin of the residual unit's clock gate inverted
     - survives. In the functional mode the gate then never stops the
       clock. Every register behind it has its own enable, so only power
       changes.
   * - 16, 19
     - read enable of GRAM and of OUT held high during writes
     - survive. The SRAM then also drives the written word on its read
       port, which no unit reads after a write.
   * - 110
     - the dfe_clk synchronizer of core_ready loses its reset
     - survives. It is flushed by the first two dfe_clk edges of any reset,
       and the specification requires every clock to run during a reset.
   * - 111
     - the estimator's ACC request register loses its reset
     - survives. From a start of ones it writes ACC word 255 once, which
       no pass reads.

The last four are kept as listed survivors. None of them has a test that
could see it at the block's ports under the specified operating conditions.

Frozen RTL
==========

The fit of both antennas side by side (runs/rtl_freeze.rst) changed the draw. The
whole sign-off run of the closed base (runs/base_closure.rst) caught 26 of 30 and 18
of 20. Its survivors in the draw over all modules were 6, 15 and 19 above (15 is the
GRAM read enable, 16 before) and one in the fit:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Outcome
   * - 28
     - ``che_levinson.sv`` bit 3 of a constant inverted in the
       normalization index of antenna 0's R(0)
     - survived, then caught by td_fullscale, whose R(0) is 2^38 (index
       38 becomes 46). Before it the cases reached indices 0 to 35 only.

With td_fullscale and the two cases with one antenna's residual zero in the bench
run td_modes, ``signoff run signoff/che.toml --only coverage,mutants`` caught 27 of
30 and 18 of 20, with the control survivors 108 and 109 (110 and 111 above). No case
reaches index 36, or 38 on antenna 1. The release run (runs/release_1.0.rst) gave the same:
27 of 30 and 18 of 20, with survivors 6, 15, 19, 108 and 109.

Normalization indices
=====================

The index is the position of the top set bit of R(0) (bits 0 to 38), taken per
antenna in ``che_levinson.sv``. The power word of each antenna carries it as
z = index - 14 in bits 31:24, so it can be seen in every record.

Reach
-----

Every residual component lies in [-32768, 32767], so a residual sample adds at
most 2 * 2^30 = 2^31 to R(0). A TD-SCDMA window has 128 residual samples and a
GSM window 19, which bounds R(0) as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mode
     - Largest R(0)
     - Indices
   * - TD-SCDMA
     - 128 * 2^31 = 2^38, with every component at -32768
     - 0 to 38
   * - GSM
     - 19 * 2^31 = 40,802,189,312, below 2^36 = 68,719,476,736
     - 0 to 35

A tap power is at most 2^31, so a THRESHOLD of 0xFFFFFFFF removes every tap and
the TD-SCDMA residual is then the window itself. Any R(0) from 1 to 2^38 is
therefore the result of a legal window on either antenna, and every index from 0
to 38 can be reached on each antenna. No index in that range is unreachable. Bit
39 of the 40-bit lag is never set, and the encoder does not look at it.

Cases
-----

Before the cases below, antenna 0 missed indices 17, 18, 25 to 27, 30, 31, 33,
35 and 37, and antenna 1 missed 0 to 11, 15, 16 and 36. Antenna 1 never ran a
weak-signal normalization, because it had no case below index 12.

The 18 gsm_level_ant1 cases are the gsm_level windows with the two antennas
swapped, and run in the gsm bench run after the tone sweep. The name gives the
bitlen of antenna 1's R(0), and antenna 0 is 17 above it (36 against 35 for
gsm_level_ant1_35). With both level sweeps, each antenna reaches indices 0 to
35. The case td_high_levels, run in td_modes after td_fullscale_ant1, holds
antenna 0 at levels of +-30000 (R(0) = 230,400,000,000, index 37) and antenna 1
at +-20000 (R(0) = 102,400,000,000, index 36). With td_fullscale (38 and 37) and
td_fullscale_ant1 (36 and 38), each antenna reaches 36 to 38. The model's own
tests assert that the cases together reach every index from 0 to 38 on each
antenna, with an empty unreachable set, and that the level sweeps give 0 to 35
and the three TD-SCDMA cases 36 to 38 on each antenna.

The bench reads z from both power words of every record that it checks against
the model, and counts an index for an antenna when the DUT's z equals the
model's. The gsm run fails unless indices 0 to 35 are counted on both antennas,
and td_modes fails unless 36 to 38 are. This needs no reference into the design,
and the case files keep their format, because the expected power words already
carry the model's index.
In a copy of the bench with gsm_level_35 in place of gsm_level_ant1_35 and
td_fullscale in place of td_high_levels, the gsm run failed on index 35 of
antenna 0, and td_modes on index 37 of antenna 0 and index 36 of antenna 1.

The new slots add 70 us of simulated time to the gsm run (492 to 562 us) and
185 us to td_modes (2,875 to 3,060 us). ``signoff run signoff/che.toml --only
bench`` passed all 15 items and took 33 s with the build, against 28 s before.
``make lanes3-sim`` passed all ten runs.

Hand-flipped index
------------------

Bit 3 of the index constant was inverted by hand in a copy of the unit, for one
index and antenna at a time, and the bench was built with that copy.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Flipped index
     - Bench
     - Outcome
   * - 36 of antenna 0, 38 of antenna 1
     - with td_fullscale_ant1
     - td_modes failed on records of td_fullscale_ant1
   * - 36 of antenna 0, 38 of antenna 1
     - without it
     - passed
   * - 5 of antenna 1 (becomes 13)
     - with the gsm_level_ant1 cases
     - gsm failed on four words of the record of gsm_level_ant1_06 (bitlen 6
       on antenna 1) and on index 5 of antenna 1 not being reached. The other
       nine runs passed.
   * - 5 of antenna 1 (becomes 13)
     - without them
     - all ten runs passed

The drawn mutant set is unchanged. With the new cases, the record run of
release 1.2 (``make signoff --record`` from a clean checkout of f8fd611) gave 27
of 30 and 18 of 20, with the same survivors 6, 15, 19, 108 and 109, and
coverage of 99.5% of lines and 99.1% of branches, as before. None of the drawn
mutants lies on an index that the new cases add.
