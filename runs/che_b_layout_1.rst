===============================
Stepping B, first layouts
===============================

Stepping B (``make che-b``) was synthesized from the frozen RTL with
``eco/che_b/rtl.patch`` and laid out on the base's floorplan at 115.2 MHz
(synthesis to GDS in about 1.5 to 3 minutes on 4 threads). Four layouts were
judged with sign-off's power check (``signoff run signoff/che_b.toml --only
parasitics,slack,electrical,power``) or a full sign-off run (``make
signoff-che-b-run``), from the working tree of commits cc90da7 and 0892508.
None of these runs is the release record: runs/signoff.csv has no row for
che_b yet.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Layout
     - Power, mW
     - Setup, ns
     - Hold, ns
     - Outcome
   * - 115.2 MHz revision (base's routed database)
     - 36.859
     - +0.841
     - +0.073
     - the start (runs/power/gating.rst)
   * - 1: first patch
     - 29.159
     - +0.641
     - +0.0085
     - 120 spare inverters lost, tree 0.30 ns early
   * - 2: spare fix, tree raised, response registers ungated
     - 29.529
     - +0.632
     - +0.094
     - insertion within limits; port skew unchanged
   * - 3: response gate back, full run
     - 29.059
     - +0.476
     - -0.0083
     - FAIL slack (hold), ERROR rtl
   * - 4: code store per word, hold margin 0.2 ns, full run
     - 29.710
     - +0.598
     - +0.117
     - 29 passed; mutants (an empty pending row) and record failed

Layout 1
========

The tie-cell pass of the placement stage takes the buffers and inverters
behind each tie cell out, and took the 120 spare inverters with them. The
placement and route stages now leave cells named ``spare_*`` alone. The
rebuilt tree reached every sink about 0.3 ns earlier than the base's tree
(core_clk mean 1.810 against 2.109 ns at the slow corner), more than the
0.174 ns that the drop-in rule allows.

Layout 2
========

The tree stage now adds buffers at core_clk's root until its mean arrival
over all sinks reaches the base's 2.066 ns at the slow corner on placement
parasitics (``insertion_targets`` in flow/che_b.tcl), and balances the
other clocks to it at their crossings::

    cts: core_clk mean arrival 1.687 ns, the base's 2.066 ns
    ...
    cts: core_clk mean arrival 2.138 ns, the base's 2.066 ns

The response registers were taken off their gate to test whether they
caused the larger port skew of axil_clk (44 ps at the slow corner against
the base's 13 ps). They did not (45 ps), so the gate went back.

Layout 3
========

The full run failed two checks::

    fail hold/func/fast_1p32V_m40C: -0.008296 ns (at least 0),
      u_estimator.out_din0[27]$_DFFE_PP0P_/Q to u_out0.u_macro/A_DIN[27]
    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The OUT write data registers now sit behind their own gate, whose delay
takes hold slack from the SRAM's data pin, and the stepping's hold margin
became 0.2 ns. The code store, written as an unpacked array of words, was
read as a memory by the rtl check; it is now one register per word, joined
into a packed array.

Layout 4
========

Every check of the full run passed but two. The mutant bar was met (the
run set mutants 12, 18 and 103 aside by rule, each only touching an SRAM's
idle pins or unused reads), so the pending row written after the CI-style
run of layout 2 had nothing under it and was removed. The record check
needs a run with ``--record``. DRC, LVS, IR drop (both rails), the
frozen check against the base's routed database, and both antenna decks
(``make signoff-che-b-antennas``: strict deck and long-wire probe, 0 cells
flagged) passed. The own checks on this layout: scan shift through all 8
chains (10 passed), four-state run on RTL and netlist (11 passed),
equivalence of the final netlist with the stepping's RTL (exit 0), the
register port bench on the stepping's RTL (21 passed), floorplan check
(41 passed), floorplan comparison with the base (same floorplan), pin order.
The current-density check and ``make che-b-power`` were not run on this
layout.

Power by group at sign-off, from the figures of the two runs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group, mW
     - 115.2 MHz revision
     - Stepping B, layout 4
   * - clock network
     - 7.446
     - 5.946
   * - registers
     - 16.170
     - 10.175
   * - combinational
     - 5.491
     - 5.835
   * - SRAMs with the added access power
     - 7.752
     - 7.755
   * - total
     - 36.859
     - 29.710

The registers saved 6.0 mW, as the gating analysis estimated for them
alone (6.05 mW), and the clock network 1.5 mW. The 600 spare cells take
10,233 um² and draw 0.13 uW of leakage.

The own clock check (``make clock-latency``) on layout 4 finds the mean
insertion delay of every clock within 0.02 to 0.14 ns of the base's at all
three corners. Its strict skew rule misses, as listed in signoff/pending:

::

    slow_1p08V_125C  port_skew      axil_clk           0.0127   0.0572  MISS
    typ_1p20V_25C    crossing_skew  axil_clk>core_clk  0.0629   0.0689  MISS
    slow_1p08V_125C  liberty min_tree dfe_clk          1.4241   1.6486  MISS

Every skew is within 150 ps. The Liberty views of the stepping give core_clk
tables on other slew points than the base's, which the check does not
compare. The LEF equals the base's but for the pins' antenna figures.

Port skew after layout 4
========================

The clock report now writes the arrival at every port register with its leaf
driver (``build/che_b/clock_tree/*_port_sinks.tsv``). At the slow corner the
87 axil_clk port registers sit on 22 leaf nets at three depths: the response
registers behind the response gate from 2.198 to 2.211 ns, the slave's
registers on ungated leaves from 2.212 to 2.238 ns, and irq alone at
2.255 ns. The base had 235 axil_clk leaves, because its 1,024 code bits had
no gate, and its port registers came within 13 ps. In the stepping the code
store stands behind 32 word gates, axil_clk has 27 leaves, and the tree
builder balances all sinks of the clock rather than the port registers.

The tree builder's level balancing was tried on layout 4's placement as a
second attempt. The layout tool reports that it always balances branches
behind gates, and the tree came out the same (the same clock tree DEF,
SHA-256 bb51752f...). With the response registers off their gate (layout 2)
the port skew did not fall either, so ``che_b_clock_skew`` stays listed.
