=================
Closed base
=================

The base at 111.36 MHz on the outline fixed again for the RTL freeze of 21f6e71. This
record covers the run of ``make signoff`` from a clean checkout of commit 5d73c4a,
with ``--record``, which rebuilt both revisions from the RTL and gave::

  SIGNOFF PASS che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN che_eco (not signed off): 28 passed; open: frozen, goals; not applicable: rebuilt, levels, faults, record
  antenna_strict: 0 violations on 0 gates, PASS
  antenna_probe: 0 cells flagged, deck check exit 0, PASS
  signoff-base: 10 passed, 0 failed
  signoff-eco: 5 passed, 0 failed

The whole make run took 1 h 57 min, the two antenna decks (1,499 s and 1,724 s on one
thread each) running one after the other behind the base's sign-off run; they now run
beside it. The routed database of this run is the start of the 115.2 MHz revision
(runs/eco/round_0.rst).

.. image:: base.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py --no-power`` from the routed DEF:
the macros, the standard cells and the signal wires, Metal5 on top.

Changes and their causes
========================

Outline. The outline had been fixed at the first freeze (f1aa664). The freeze moved to
21f6e71 for the fit-latency rule, and its 951,105 um2 of cells with scan flops read
59.70% on that outline. The outline now follows the freeze: a core of 2,020.80 by
1,262.52 um (4,210 sites, 334 rows) inside a die of 2,030.40 by 1,277.64 um,
2,594,120 um2, which the locked die-area goal holds. The floorplan stage prints::

  floorplan: core 2020.80 x 1262.52 um, cells 951105 um2, macros and keep-outs 854324 um2, start utilization 56.05%

The macros are placed by the same rules on the larger core, the pins keep their edges
and order (``doc/pin_order.csv`` regenerated, edges, order, layers and widths
unchanged), and the top's supply feed follows the die (374 VDD and 340 VSS
crossings, ``signoff/che_supply.toml``). The floorplan check passes 40 of 40.

Clock of the layout stages. Placement, clock tree and routing repaired at 115.2 MHz
before, so the routed base met 115.2 MHz with 0.84 ns to spare and the second
revision had nothing to change. They now repair at 111.36 MHz and report both clocks.
Synthesis still works against 8.68 ns, and its netlist is byte for byte the frozen
one. The flow's own reports (slow corner, core_clk)::

  place: core_clk 111.36 MHz   worst slack max 1.05
  place: core_clk 115.2 MHz    worst slack max 0.76
  cts: core_clk 111.36 MHz     core_clk 0.87
  cts: core_clk 115.2 MHz      core_clk 0.57
  global_route                 core_clk 0.95 (111.36 MHz)
  route: core_clk 111.36 MHz   core_clk 1.06, hold 0.10
  route: core_clk 115.2 MHz    core_clk 0.77

Sign-off gives +0.888 ns at 111.36 MHz and +0.598 ns at 115.2 MHz on the extracted
layout, so the base still meets the second revision's clock unchanged.

Constants. Synthesis drove the 6,443 reset pins of the flops without a reset, and the
SRAMs' tied pins, from one tie cell through a buffer tree, which repair grew to 1,274
tie cells and 1,126 buffers and inverters (17,337 um2) in the release 1.0 layout. The
placement stage now takes the trees out and gives each group of loads, split by
location within the fanout limit of 8 and 60 um of half perimeter, a tie cell of its
own at its centre::

  place: 4 tie cells and 1585 buffers behind them replaced by 1671 tie cells beside their loads

That is 1,671 tie cells and no buffers (12,127 um2). The new nets are kept out of
repair; the tie cells at SRAM pins hold up to 8 pins each instead of one. Release 1.2
forms the groups again after legalization, with the tie cell's place in the reach,
which gives 1,269 tie cells (runs/tie_cells.rst).

Port diodes. With a 1,000 um wire on every input pin, the stricter antenna deck
flagged four input buffers of the release 1.0 layout (s_axil_awaddr[11] and [4],
s_axil_wdata[28] and [11], ratios 1,123 to 1,904) and five on the new outline. The
wire from the pin reached the gate on Metal2 through Via1 alone, while the diode beside
the gate was joined only through Metal3, and the deck judges each layer on what is
joined up to it. Each port diode is now fixed on the free site nearest its pin, with
its pin across the pin's track, so the router joins it on the pin's layer first (137
of 147 ports; the other 10 reach their gate only on Metal4 or Metal5, above the
diode). ``scripts/antenna_probe.py`` (``make antenna-probe``) runs the deck with those
wires. It failed on the release 1.0 GDS (4 cells) and on the new outline before the
change (5 cells), and passes on this run's GDS. Each row offered one place only, at the
column nearest the pin, and the west pins stand closer than the rows, so the diodes of
s_axis_tvalid and s_axis_tuser stood 131 and 126 um from their pins. On the layout of
release 1.2 with regrouped tie cells the router joined s_axis_tuser's diode only on
Metal4, and the probe failed on its input buffer (ratio 646 on Metal3). Since then each
row offers eight places on either side, and every port diode lies within 10 um of its
pin (runs/release_1.2.rst).

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 base (6078bbc)
     - Closed base (5d73c4a)
   * - Start utilization
     - 59.70%
     - 56.05%
   * - Die
     - 2,489,348 um2
     - 2,594,120 um2
   * - Placed cells, cell area
     - 67,101, 1,048,787 um2
     - 66,274, 1,045,084 um2
   * - Setup at 111.36 MHz, slow
     - +1.135 ns
     - +0.888 ns
   * - Setup at 115.2 MHz, slow
     - +0.844 ns
     - +0.598 ns
   * - Hold, fast and slow
     - +0.113 and +0.357 ns
     - +0.094 and +0.167 ns
   * - Clock skew, latency, slew at typical
     - 0.262 ns, 1.873 ns, 56 ps
     - 0.240 ns, 1.901 ns, 56 ps
   * - Port skew
     - 0.092 ns
     - 0.072 ns
   * - Power at the workload
     - 35.8 mW (SRAMs 7.50 mW)
     - 35.9 mW (SRAMs 7.51 mW)
   * - IR drop
     - 0.065% (0.78 mV)
     - 0.035% (0.42 mV)
   * - Wire length
     - 3,901,246 um
     - 3,816,170 um
   * - Global route over the reduced capacity
     - 132 tracks on 109 edges
     - 48 tracks on 43 edges, none short of tracks
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Stricter antenna deck, alone and with 1,000 um wires on the inputs
     - 0, 4 cells flagged
     - 0, 0
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - Slot, both antennas
     - 24,087 cycles
     - 24,087 cycles

The own checks of ``make signoff`` passed: current density (673,574 segments and vias
within the limit), the scan shift simulation through all 8 chains, the four-state
simulation on the RTL and on the routed netlist, the floorplan check, the pin order,
the equivalence proof of the routed netlist against the RTL, and both antenna decks.

Worst paths by class
====================

Paths are timed by ``flow/report_paths.tcl`` on this run's extracted parasitics, one
session a case, and classed by ``scripts/path_classes.py``.

.. include:: paths/setup_func_slow_111.36.rst

.. include:: paths/setup_func_slow_115.2.rst

.. include:: paths/hold_func_fast.rst

.. include:: paths/hold_func_slow.rst

.. include:: paths/hold_shift_fast.rst

.. include:: paths/hold_shift_slow.rst

Not checked or open
===================

- 448 of 24,785 compare points of the rtl check (multiplier products) rest on
  20,000 random cycles, as before.
- The macros' insides are black boxes to DRC and LVS.
- LANES = 3 is simulated by ``make lanes3-sim`` only; it has no coverage, mutant,
  synthesis or timing run.
- The antenna probe stands for the top's wire; the top's own check of its GDS is
  still needed (integration notes, section Antennas).

Base of release 1.0
===================

The base at 111.36 MHz was closed again after the first routed base (runs/route.rst)
had passed sign-off with a supply fed over every pin, no protection at the block's
edge, an unasserted fit-latency rule and unread repair buffers. This record covers
the run of ``make signoff`` from a clean checkout of commit 6078bbc, with
``--record``, which gave::

  SIGNOFF PASS che: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN che_eco (not signed off): 27 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults, record
  signoff-base: 8 passed, 0 failed
  signoff-eco: 5 passed, 0 failed

The whole make run took 1 h 01 min with both revisions' sign-off side by side
(6 jobs each, at most 7.2 GB resident in one process). The longest checks were drc
(3,274 s), mutants (2,327 s), ir (1,614 s), gatesim (1,509 s) and lvs (1,463 s).
The routed database of this run is the start of the 115.2 MHz revision
(runs/eco/round_0.rst).

Changes and their causes
------------------------

Fit latency. Both antennas' lags are complete at the same cycle, and the fit ran
antenna 1 after antenna 0, so the last fit word of the record came 227 cycles after
the last lag against the requirement's 120. An assertion in ``che_fit`` now holds
every bench run to 120 cycles. It failed all ten runs of the previous RTL, and the
RTL was changed after the freeze to fit both antennas side by side (116 cycles).
runs/rtl_freeze.rst gives the figures. The added datapath raises the start
utilization to 59.70% on the fixed outline, which stands in ``signoff/pending``.

Periods. The functional constraints now take core_clk as a frequency. The first
placement of the frozen RTL missed by 2.61 ns (TNS -1,074 ns) at 115.2 MHz, because
the periods were rounded apart (8.6806 and 17.3611 ns) and the timer found no common
edge. axil_clk is now rounded and core_clk is exactly half of it (8.68055 ns at
115.2 MHz); placement then gave +0.85 ns.

Repair buffers. Placement removes rebuffer chains with over 1.0 ns of slack and
repairs again (runs/repair_buffers.rst). The first sign-off of the frozen RTL (commit
c296357) failed the electrical check on seven PINV read data pins (166.6 fF against
64 fF), because the removal had taken the buffers beside them. Rebuffers driven by an
SRAM pin are now kept.

Memory clocks. The clock tree stage now delays the read registers of a memory that is
clocked after them, by a buffer on each of their leaf nets, instead of stopping. It
was needed once (CAP0, GRAM and PINV by 8 to 59 ps) on a layout that was not kept, and
not on this one, where every memory clock leads its read registers by 0.17 to
1.27 ns.

Die area. ``signoff/che.limits.toml`` is the locked file unchanged, and the goals
check passes on the die-area goal (2,489,347.7 um2).

Retimed entry. Synthesis keeps all 68 registers of ``u_estimator.keep``,
``out_din0`` and ``out_din1`` as written. The rtl check reads the unpacked array
``keep [2][LANES]`` as two words with lane 0 in the top bit, while synthesis names
each bit by its element, so the lanes pair crossed. Synthesis with its arrays named
as bits paired these 68 but left 100 registers of the residual unit unpaired, so the
entry stays, with this cause as its reason.

Supply feed, IR drop and current density
----------------------------------------

The integration notes (section Power) now require the top to feed the block from
TopMetal2 straps of 10 um, VDD at y = 60 + 120 k um and VSS at y = 120 + 120 k um,
with a 2 x 5 array of TopVia2 cuts at each crossing with a TopMetal1 strap of the
same net. ``signoff/che_supply.toml``, generated by ``scripts/supply_feed.py`` from
the routed DEF, gives those 330 VDD and 340 VSS crossings as the only sources.

The power check counts an SRAM read at P(MEN) x P(REN), although the wrappers raise
REN only with MEN, so on the first routed base it counted 2.109 mW of the 7.353 mW of
access power that the typical Liberty energies give at the workload's access rates
(reads and writes per cycle from the workload run's enable duties). The shortfall is
added per macro under ``power.macro_mw``.

.. list-table:: Access power of the SRAMs at the workload, first routed base
   :header-rows: 1
   :widths: 14 8 12 13 13 16 12 12

   * - Instance
     - Port
     - f (MHz)
     - Reads per cycle
     - Writes per cycle
     - Read / write energy (pJ)
     - Access (mW)
     - Counted (mW)
   * - CAP0, CAP1
     - B
     - 111.36
     - 0.3101
     - 0
     - 36.01 / 42.32
     - 1.2437
     - 0.3857
   * - CAP0, CAP1
     - A
     - 20.48
     - 0
     - 0.0322
     - 36.01 / 42.32
     - 0.0279
     - 0.0009
   * - ACC0, ACC1
     - A
     - 111.36
     - 0.3054
     - 0.0047
     - 37.82 / 48.44
     - 1.3118
     - 0.4053
   * - GRAM
     - A
     - 111.36
     - 0.3030
     - 0.0024
     - 36.01 / 42.32
     - 1.2264
     - 0.3738
   * - PINV
     - A
     - 111.36
     - 0
     - 0.0024
     - 49.63 / 63.44
     - 0.0167
     - 0
   * - OUT0, OUT1
     - A
     - 111.36
     - 0.1564
     - 0.0049
     - 26.01 / 33.45
     - 0.4714
     - 0.0758

Access power is f x (reads per cycle x read energy + writes per cycle x write
energy). The workload runs TD-SCDMA slots only, so PINV is never read there. With the
addition the power check gives 35.78 mW at the workload, 7.50 mW of it in the SRAMs
(``macro_power_mw``).

.. list-table:: Supply figures of the closed base
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Static IR drop, worst net, at 35.78 mW
     - 0.78 mV (0.065%), limit 3%
   * - Current of the busiest feed
     - 0.263 mA (VDD), 0.278 mA (VSS)
   * - Worst current-density ratio, Metal1 rails
     - 0.150 (VDD), 0.311 (VSS)
   * - Worst ratio, Via1 to Via4
     - 0.0099
   * - Worst ratio, Metal4 (SRAM pins), Metal5, TopMetal1, TopVia2
     - 0.057, 0.005, 0.002, 0.003

``scripts/check_current_density.py`` holds every segment and via of the IR analysis
(``ir/NET.current.csv``) to the technology LEF's DCCURRENTDENSITY and passed
(659,179 segments and vias within the limit). Segments that are not DEF wires (cell
and SRAM pins) are judged at the layer's minimum width. It was seen to fail on a
current scaled by 1,000, on a LEF copy with a tiny Metal5 limit, on a LEF without
TopMetal1's limit, on a missing file and on an unparsable line. The drop stays far
inside 3%, so the grid was left as it is.

Antennas at the block's edge
----------------------------

The flow places an sg13g2_antennanp beside the first gate of each of the 147 input
ports that have one, before global routing. The four unread address bits have no
gate. The abstract writer has no option for antenna values, so the hand-off LEF
carries none and the diodes are the protection.

``scripts/antenna_strict.py`` makes a stricter copy of the PDK's antenna deck at run
time, in which a layer counts as protected only where a diode is already joined at
that layer, and runs it with KLayout. It was seen to fail on a ratio of 300, on a
missing report, on a cut report and on a deck copy with a lower limit.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - GDS
     - Violations
     - Run time
   * - First routed base
     - 0
     - 1,612 s
   * - Closed base (``make antenna-strict``)
     - 0
     - 1,737 s
   * - Closed base with a 1,000 um wire on every input pin (own probe)
     - 48 items on 8 gates
     - 1,760 s

The probe flags the input buffers of s_axil_awaddr[10], s_axil_awaddr[4],
s_axil_wdata[28] and s_axil_wdata[11] (ratios 1,124 to 1,904 against 200), where pin
and buffer are joined on Metal2 and the diode only through Metal3. Without the port
diodes the same probe on the first routed base flagged 47 gates. The integration
notes therefore require the top's own diodes at the block's pins. The probe's wrapper
is not part of the project.

Worst paths by class
--------------------

Paths are timed by ``flow/report_paths.tcl`` on this run's extracted parasitics, one
session a case, and classed by ``scripts/path_classes.py``. Their worst slacks equal
the sign-off figures to the picosecond (setup 1.1349 ns, hold 0.1129 ns at the fast
corner and 0.3566 ns at the slow corner, in func).

The tables of that run were replaced by those of the record run above; the
Figures table below keeps its worst slacks.

In shift mode the worst setup paths are the reset bounds (+4.18 ns at the slow
corner), and shift hold repeats the functional paths, with the chain links into SCD
pins classed as scan shift.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First routed base (a16fdaf)
     - Closed base (6078bbc)
   * - Cells after synthesis
     - 51,496
     - 54,942
   * - Placed cells
     - 63,423
     - 67,101
   * - Cell area
     - 989,458 um2
     - 1,048,787 um2
   * - Setup at 111.36 MHz, slow
     - +1.123 ns
     - +1.135 ns
   * - Setup at 115.2 MHz, slow
     - +0.832 ns (own report)
     - +0.844 ns
   * - Hold, fast and slow
     - +0.061 and +0.263 ns
     - +0.113 and +0.357 ns
   * - Clock skew, latency, slew at typical
     - 0.218 ns, 1.928 ns, 66 ps
     - 0.262 ns, 1.873 ns, 56 ps
   * - Port skew
     - 0.085 ns
     - 0.092 ns
   * - Power at the workload
     - 29.7 mW (SRAMs 2.26 mW)
     - 35.8 mW (SRAMs 7.50 mW)
   * - IR drop
     - 0.027%, every pin fed
     - 0.065%, TopMetal2 crossings fed
   * - Wire length
     - 3,626,648 um
     - 3,901,246 um
   * - Global route overflow over the reduced capacity
     - 19 edges
     - 132 tracks on 109 edges, none short of tracks
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - Scan chains
     - 8 of 900 to 901
     - 8 of 954 to 955
   * - Slot, both antennas
     - 24,198 cycles
     - 24,087 cycles

The own checks of ``make signoff`` passed: current density, the scan shift
simulation through all 8 chains, the four-state simulation on the RTL and on the
routed netlist, the floorplan check (39 passed, start utilization listed), the pin
order against ``doc/pin_order.csv`` and the equivalence proof of the routed netlist
against the RTL.

Not checked or open
-------------------

- The start utilization is 59.70% against 56%, listed.
- The four nets that the probe flags rely on the top's own diodes.
- 448 of 24,785 compare points of the rtl check (multiplier products) rest on
  20,000 random cycles, as before.
- The mutants figure of this run is 26 of 30. The cases added after it (one antenna's
  residual zero, a full-scale window) catch one more and give 27 of 30 in their own
  run; the release run repeats the whole check.
- The macros' insides are black boxes to DRC and LVS, as for the first base.
- The sign-off bench may not override parameters, so LANES = 3 is simulated by
  ``make lanes3-sim`` (in CI): all ten runs pass with the same records, and a slot
  takes 16,118 cycles. It has no coverage, mutant, synthesis or timing run.
