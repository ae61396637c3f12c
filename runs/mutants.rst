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
antenna in ``che_levinson.sv``. Index 36 needs 2^36 <= R(0) < 2^37 and index 38
needs R(0) = 2^38, which only a TD-SCDMA window of full-scale samples with every
tap removed reaches (a GSM window stays below 2^36). The case td_fullscale_ant1,
run in td_modes after td_fullscale, holds antenna 0 at levels of +-20000 (R(0) =
102,400,000,000, index 36) and antenna 1 at full scale (R(0) = 2^38, index 38). A
model test asserts both indices, and a probe bound into the unit in a bench build
printed them from the RTL.

Bit 3 of the index constant was inverted by hand in a copy of the unit for index
36 of antenna 0 and index 38 of antenna 1. The td_modes run failed on both, on
records of td_fullscale_ant1; without the new case both passed. The sign-off draw
has no mutant on either index, so its figures stay 27 of 30 and 18 of 20 with the
survivors 6, 15, 19, 108 and 109. Other indices are still reached by no case:
17, 18, 25 to 27, 30, 31, 33, 35 and 37 on antenna 0, and 0 to 11, 15, 16 and 36
on antenna 1. No drawn mutant lies on them, but a different draw could.
