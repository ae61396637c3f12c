# Voile-CHE channel estimator

`che` is the TD-SCDMA/GSM training-sequence channel estimator of a multimode
handset modem. It captures the training part of each burst from two antennas,
estimates both channel impulse responses by correlation and deconvolution (or
by a stored least-squares pseudo-inverse in GSM), fits an order-4 whitening
filter to each residual, and streams taps, whitening coefficients and
prediction error power to the joint detector. It is one flat block on IHP
SG13G2 with eight PDK SRAMs, in six revisions with the same outline, pins and
power grid: the base at core_clk 111.36 MHz, a second revision at 115.2 MHz,
which is the base's routed database, a 128 MHz speed grade made by two timing
ECO rounds on that database, a low-power layout of the 115.2 MHz revision
made by a power-recovery round on it, stepping B of the 115.2 MHz revision,
with finer clock gating in its RTL and a layout of its own on the base's
floorplan, and stepping B1, which is stepping B with its ID changed by a
metal-only change on its spare cells.

![Routed block](runs/base.png)

The RTL carries the reset mends of 4e55109: no asynchronous reset moves an
address, data or mask pin of CAP, GRAM or PINV or raises an enable, a dropped
window is never counted twice, and a core event that has begun survives
core_rst_n ([reset mends](runs/reset_mends.rst)). It also carries the mend of
fdac857: a drop waits for the hand-back of the drop before it, so two windows
dropped together count twice ([drop counting](runs/drop_count.rst)). Every
revision was laid out again from that RTL. `make signoff` with `--record` from a clean checkout of 1725e4e gave SIGNOFF PASS
for the base `che`, the 115.2 MHz revision `che_eco`, the 128 MHz speed grade
`che_128`, stepping B `che_b` and stepping B1 `che_b1` ([record
run](runs/che_b_clock_edits.rst)). The low-power layout `che_lp` meets
everything but its power goal, 36.61 mW against at most 35.0 mW, which stands
in `signoff/pending` with its cause, so it is not signed off. The own clock
comparison of steppings B and B1 still finds dfe_clk's port skew above the
base's at two corners, by 1 ps at most, and core_clk's tree paths in the timing
models apart from the base's (`che_b_clock_skew` and `che_b1_clock_skew`). The
release run with `--release` on these layouts has not been made. The RTL is frozen at
21f6e71, with the mends of 4e55109 and fdac857. Stepping B's RTL is that RTL
with the patch `eco/che_b/rtl.patch`, and stepping B1's is stepping B's with
`eco/che_b1/rtl.patch`.

Stepping B1 `che_b1` reads the ID 0x434845B1 where the others read
0x43484501. It is stepping B's routed database with ten spare cells in two
clusters wired to decode a read of offset 0x000 into three read-data bits, on
Metal1 to Metal3 alone: every cell stays where it stands, and the masks from
Via3 up are stepping B's ([metal-only change](runs/che_b1_eco.rst); its edit
list, written for the layout of [drop counting](runs/drop_count.rst), serves the
layout with the clock edits as it is). The
edit lists of earlier layouts of stepping B name nets that the present layout
no longer has. They stay outside the build and CI: release 1.6's as
`eco/release_1.6/che_b1_edits.tsv`, which runs as `eco/che_b1/edits.tsv` at
79cf548, and that of the layout of 924fdd2 as
`eco/reset_mends/che_b1_edits.tsv`, which runs there.

The base is signed off at 111.36 MHz on the outline fixed at 56% for that freeze
([closed base](runs/base_closure.rst)). It still meets 115.2 MHz without an edit
([ECO round 0](runs/eco/round_0.rst)), so the 115.2 MHz revision signs the
base's routed DEF, GDS and frozen netlist with the 115.2 MHz constraints
([revision](runs/eco/base_database.rst)). At 128 MHz the routed base misses
by 0.057 ns on four endpoints, a lane accumulator's clear and lane products
into the Levinson-Durbin unit. Two rounds sized 20 and 46 cells up along every
path within their guard band, each timed on sign-off's parasitics of its start,
with every other cell locked and only the touched nets rerouted, and brought
the speed grade to +0.052 ns ([drop counting](runs/drop_count.rst); release
1.6's rounds on its own base are in [round 1](runs/eco/che_128_round_1.rst) and
[round 2](runs/eco/che_128_round_2.rst)). The speed grade's frozen check
compares round 2 with round 1. The four rounds on the layout of 924fdd2 stay in
`eco/reset_mends/che_128`, outside the build and CI, and run at 924fdd2 as
`eco/che_128/round_N.tcl`.

The low-power layout's round sizes cells down along every path with more than
0.3 ns of setup slack. On the present base it sized 2,319 cells and saved
0.141 mW, to 36.61 mW with +0.280 ns of setup slack; on release 1.6's base it
saved 0.117 mW ([round 1](runs/eco/che_lp_round_1.rst)). Registers, the clock
network and the SRAMs, which a power round keeps, draw most of the revision's
power. Of the rest, the layout tool's power recovery and sizing down by slack
each recover about 0.1 mW, even with timing left out, and buffer removal raises
the power ([power breakdown](runs/power/breakdown.rst)). The pin order is
offered to the joint detector's owner and has not been accepted.

Stepping B takes the power down where it lies, in the registers and the clock
network: the register bank's code store and settings, the lanes' multipliers
outside solving and the SRAM request and read registers are clocked only when
they load new data ([gating analysis](runs/power/gating.rst)). Its layout keeps
the base's outline, pins, pin order, macros and supply grid, brings core_clk's
insertion delay up to the base's, and carries 600 spare cells
([layouts](runs/che_b_layout_1.rst), [power beside the
revision's](runs/power/che_b.rst)). After routing, two rounds of clock edits
resize 36 clock buffers and inverters and delay one lockup latch, which brings
the skew of core_clk and axil_clk at their port registers and at their crossing
within the base's; `make clock-edits-plan` chose most of them on sign-off's parasitics
([clock edits](runs/che_b_clock_edits.rst)).

## Targets

Figures from the record run of `make signoff` at 1725e4e, on the layouts made
from the RTL with the drop-count mend ([drop counting](runs/drop_count.rst)) and
stepping B's clock edits ([clock edits](runs/che_b_clock_edits.rst)), unless
the row names another run.

| Target | Specification | Base, 111.36 MHz | 115.2 MHz revision | 128 MHz speed grade | Low-power layout, 115.2 MHz | Stepping B, 115.2 MHz | Stepping B1, 115.2 MHz | Run |
|---|---|---|---|---|---|---|---|---|
| Slot time, both antennas of one TD-SCDMA slot | at most 34,000 core_clk cycles | 24,087 | 24,084 | 24,084 (188 us) | 24,084 | 24,084 | 24,084 | bench run workload (`bench_slot_cycles`) |
| Fit of one antenna, from its last lag | at most 120 cycles | 116 | 116 | 116 | 116 | 116 | 116 | assertion in every bench run ([RTL freeze](runs/rtl_freeze.rst)) |
| Setup, slow_1p08V_125C, 5% OCV, 3% uncertainty | slack >= 0; >= 0.25 ns for the low-power layout | +1.076 ns at 8.9799 ns | +0.785 ns at 8.68055 ns | +0.052 ns at 7.8125 ns | +0.280 ns at 8.68055 ns | +0.845 ns at 8.68055 ns | +0.845 ns at 8.68055 ns | record run at 1725e4e |
| Hold at slow and fast corners, 50 ps | slack >= 0 | +0.065 ns | +0.065 ns | +0.065 ns | +0.064 ns | +0.153 ns | +0.153 ns | same |
| Crossing, reset and scan_in bounds | at most 8.0 ns (base), 7.5 ns (128 MHz) | 8.0 ns | 8.0 ns | 7.5 ns | 8.0 ns | 8.0 ns | 8.0 ns | same (`sdc`) |
| Modes | func and shift | both timed at every corner, slack 39 of 39 items | the same | the same | the same | the same | the same | same |
| Port budgets | 45% (samples, results), 40% (AXI4-Lite, test) | met in every mode and corner | met | met | met | met | met | same (`sdc`, `slack`) |
| Start utilization, 1.6:1 | 56% | 56.12% | the same | the same | the same | the base's floorplan | stepping B's placement | `scripts/check_floorplan.py` |
| Die | fixed at RTL freeze | 2,030.40 x 1,277.64 um, 2,594,120 um2 | the same | the same | the same | the same | the same | goals check |
| Cells | about 32,000 (estimate) | 54,976 after synthesis, 65,698 placed | the same | 65,698 placed, 66 resizings in two rounds | 65,698 placed, 2,319 sized down | 55,009 after synthesis, 70,890 placed, 600 of them spare cells | 55,214 after synthesis of its RTL; stepping B's 70,890 placed, 10 spare cells in use | same |
| ECO round limits | 2% resized, 400 added, 1,000 moved; for power rounds the project's 10%, 100, 0 removed, 1,000 | | no round made | round 1: 20, 0, 13; round 2: 46, 0, 37 (frozen check of round 2) | round 1: 2,319, 0, 0 removed, 0 | a new layout; clock rounds: 35 resized, 1 added, 19 moved, then 1 resized | metal-only: 0 added, removed, resized or moved; 26 nets routed, nothing above Metal3 | [drop counting](runs/drop_count.rst), [clock edits](runs/che_b_clock_edits.rst) |
| Clock skew, latency, slew | 150 ps slew | 0.241 ns, 2.188 ns, 65 ps; port skew 0.058 ns | the same | the same tree | the same tree | 0.235 ns, 2.164 ns, 56 ps; port skew 0.050 ns; port and crossing skews within the base's but dfe_clk's port skew at two corners, open | stepping B's tree, open as for stepping B | record run at 1725e4e |
| Scan | 8 chains within 5% | 8 chains of 954 to 955 flops, flushed in simulation | the same | the same, flushed in simulation | the same, flushed in simulation | 8 chains of 954 to 955 flops, spare flops outside, flushed in simulation | stepping B's chains, flushed in simulation | same |
| Static IR drop per net | 3% | 0.040% (0.48 mV), fed at the top's TopMetal2 crossings | 0.041% (0.49 mV) | 0.046% (0.55 mV) | 0.041% (0.49 mV) | 0.046% (0.55 mV) | 0.046% (0.55 mV) | same |
| Current density of the grid | technology LEF limits | worst ratio 0.16 (VSS Metal1 rail) | within the limits, at its own power | within the limits | within the limits | within the limits | within the limits | `make current-density`, same run |
| Power at the workload | at most 35.0 mW for the low-power layout, 34.0 mW for steppings B and B1 | 35.5 mW, 7.50 mW of it in the SRAMs | 36.75 mW (SRAMs 7.76 mW) | 40.8 mW (SRAMs 8.60 mW) | 36.61 mW (SRAMs 7.75 mW), open | 29.60 mW (SRAMs 7.76 mW), goal at most 34.0 mW | 29.60 mW, goal at most 34.0 mW | same |
| The low-power layout at 111.36 MHz | | | | | setup +0.571 ns at 8.9799 ns, power 35.40 mW | | | `make lp-base-clock`, same run |
| Signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | | routed on Metal2 to Metal5, supply pins on TopMetal1, TopMetal2 free | the same | the same | the same | the same | the same; new wiring on Metal2 and Metal3 | same |
| DRC, LVS, router violations | clean | clean (the kit's deck with its extra rules in the record run), clean, 0 | the same | clean, clean, 0 | clean, clean, 0 | clean, clean, 0 | clean, clean, 0 | same |
| Antennas at the block's edge | | diode within 10 um of each input pin; stricter deck 0 violations, also with a 1,000 um wire on every input | the same GDS | stricter deck and probe 0 on its own GDS | stricter deck and probe 0 on its own GDS | stricter deck and probe 0 on its own GDS | stricter deck and probe 0 on its own GDS | same |
| Equivalence | | netlist against RTL proved | the frozen netlist itself | each round against the base's routed netlist proved | its round against the base's routed netlist proved | final netlist against the stepping's RTL proved | final netlist against its resynthesized RTL and that RTL proved | same |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.5%, 99.2%; 27 of 30, 19 of 20 | the same | the same | the same | 99.5%, 98.5%; 27 of 30, 19 of 20 on its own RTL | 99.5%, 98.5%; 27 of 30, 19 of 20 on its own RTL | same |
| Reset trace to the memory pins, core reset sweep | no asynchronous reset moves a CAP, GRAM or PINV address, data or mask pin or raises an enable; every drop counted once; DROP_CUT saturates at 255 | 1,050 of 1,050 pins on the final netlist; 3,383 of 3,383 sweep points at LANES = 2 and 3 (CI) | the base's netlist | 1,050 of 1,050 on its netlist | 1,050 of 1,050 on its netlist | 1,050 of 1,050; 3,383 of 3,383 on its RTL (CI) | 1,050 of 1,050; 3,383 of 3,383 on its RTL (CI) | `make reset-memory-pins`, `make reset-sweep-sim` |
| Normalization index of R(0) | | every index from 0 to 38 reached on both antennas | the same | the same | the same | the same | the same | [mutants](runs/mutants.rst) |

The speed grade's layout meets 111.36 MHz (+1.313 ns), 115.2 MHz (+1.023 ns)
and 128 MHz (+0.181 ns) on the flow's own nominal parasitics, with hold
+0.103 ns at the fast corner (`make speed-clocks` in the same run).

The block is larger than the requirement's estimate of about 32,000 cells.
The trial synthesis and the specification's section Size explain why.

## What is closed and what is open

Closed: the specification and reference model, the full-size RTL at
`LANES = 2` with the fit of both antennas side by side, the testbench with
cases that reach every normalization index of both antennas, the constraints
for both modes, floorplan at 56% start utilization, power grid with the top's
feed stated, scan, placement, tie cells beside their loads, clock trees,
routing, edge antenna diodes at the pins, GDS and the hand-off views of all
six revisions (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of
both modes, pin order), sign-off of all but the low-power layout, the timing
ECO rounds of the 128 MHz speed grade and the power-recovery round of the
low-power layout with their records, stepping B's gating analysis, RTL patch,
spare cells, layout and clock edit rounds, stepping B1's metal-only change on those spare
cells, the power breakdown, the worst paths by class, the slack at
faster clocks ([faster clocks](runs/paths/faster_clocks.rst)), and the
project's own scan shift, four-state, floorplan, pin order, current-density
(on every revision), stricter antenna, long-wire antenna probe, ECO comparison,
round gain, signed database, equivalence, register port, core reset sweep, clock
latency and floorplan comparison checks. The round stage's own
extraction now matches sign-off's.

Open:

- `che_lp:goals:power_mw` in `signoff/pending`: the low-power layout's power
  round sized 2,319 cells down and brought it to 36.61 mW at the workload,
  against at most 35.0 mW, with +0.280 ns of setup slack against its own band
  of 0.25 ns. On release 1.6's base three strategies each missed the power
  goal: the layout tool's power recovery (0.090 mW), the project's sizing down
  by slack (0.117 mW) and buffer removal (raised the power). Registers, the
  clock network and the SRAMs, which a power round keeps, draw most of the
  power. The low-power layout is therefore not signed off.
- `che_b_clock_skew` in `signoff/pending`: stepping B's own clock check
  keeps every mean insertion delay within 0.174 ns of the base's, and after
  its clock edit rounds every port and crossing skew within the base's but
  dfe_clk's port skew at the typical and fast corners, 3.1 ps against 2.9
  and 2.1 ps, which the rounds leave as the layout had it: the 43 dfe_clk port
  registers hang on seven leaves of one buffer, and a leaf's next drive moves
  its registers by 5 ps or more. core_clk's clock tree paths in its timing
  models lie 0.28 to 0.70 ns from the base's, since the buffers that bring
  its tree up to the base's mean insertion delay sit at its root and move the
  early-clocked SRAMs with the rest ([clock edits](runs/che_b_clock_edits.rst)).
- `che_b1_clock_skew` in `signoff/pending`: stepping B1 has stepping B's
  clock tree, so its clock comparison gives stepping B's figures and the same
  misses.
- The pin order's acceptance by the joint detector's owner lies outside the
  project.
- 450 compare points of the rtl check (448 for stepping B) rest on random
  cycles; LANES = 3 has bench runs only.
- The release run leaves out the kit's extra DRC rules for a block of over
  10,000 cells. The record run at 1725e4e ran them on all six
  revisions. Sign-off's DRC does not check metal density and takes the SRAMs
  as the kit's black boxes.
- No release run with `--release` has been made on the layouts of 1725e4e.
- No test reaches the saturation of DROP_LONG (255) or STALLS (65535). The
  benches count only a few of each, so a fault in either limit would pass.

## Running

The test command is

    make ci

It runs the sign-off command on the lock, design, bench, coverage and mutants,
the model's own tests, every bench run at LANES = 3 (`make lanes3-sim`, which
the sign-off bench cannot do, as it may not override parameters), synthesis
through global placement, the equivalence of
the placed netlist with the RTL, the early sign-off run on the placed DEF,
`scripts/check_floorplan.py`, the pin order check, the register port bench,
the core reset sweep, which also drops two windows together and counts 258
windows cut by dfe_rst_n, at LANES = 2 and 3 (`make reset-sweep-sim`), also
seen failing on a copy whose DROP_CUT stops at 254 (`make reset-sweep-broken`),
and the trace from every asynchronous reset
to the pins of CAP, GRAM and PINV on the synthesized netlist (`make reset-memory-pins`), also seen failing on a broken
copy (`make reset-memory-pins-broken`), and for stepping B the register port
bench and the core reset sweep on its RTL, its bench, coverage and mutants on
its own RTL, its synthesis through global placement with the early sign-off
run, the floorplan check and the reset trace on its placed netlist, and for
stepping B1 its bench, coverage and mutants and the core reset sweep on its
own RTL, the early sign-off run on stepping B's placement, which is its own,
the register port bench with its ID and the locked bench on its RTL, which
must fail at the ID checks alone. `.ci/run` installs what it needs and calls
it.

Stages: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make gds`, and `make views` for the hand-off views. `make eco` runs the ECO
rounds listed in the Makefile on the routed base (round 0 has no edits),
`make eco-check` compares them with the base, proves them equivalent and states
which DEF and GDS the 115.2 MHz revision signs, and `make eco-views` writes the
revision's views from that database. `make speed` runs the 128 MHz grade's
rounds (`eco/che_128/`), each after a sign-off timing run of its start,
`make speed-check` compares and proves each round and checks the last one's
gain, `make speed-paths` reports the paths by class before and after each
round, `make speed-views` writes the grade's views, and `make speed-clocks`
times its layout at all three clocks. `make lp` runs the low-power layout's
rounds (`eco/che_lp/`), each after a sign-off timing, electrical and power run
of its start, `make lp-trials` and `make lp-next-trial` run edits on the base
or the last round as trials that stop before routing, `make lp-check` compares
and proves each round and checks the last one's gain, `make lp-power` writes
the power breakdown before and after each round, `make lp-views` writes the
layout's views, and `make lp-base-clock` times it and takes its power at
111.36 MHz. `make faster-clocks` times the routed
base at 115.2, 122.88 and 128 MHz. `make che-b` applies stepping B's RTL patch
to a copy in `build/che_b/rtl` and runs its synthesis and layout to GDS, with
the clock edit rounds of `eco/che_b/clock_round_N.tcl` on the routed layout,
`make clock-edits-plan` proposes such a round from a layout and sign-off's
parasitics of it,
`make che-b-views` writes its views, `make clock-latency` and
`make same-floorplan` hold its clock tree and floorplan to the base's, and
`make che-b-power` writes its power beside the revision's. `make che-b1`
makes stepping B1's RTL, bench and synthesis and runs its metal-only change
on stepping B's routed database (`eco/che_b1/edits.tsv`), `make che-b1-masks`
compares its GDS with stepping B's mask by mask, `make che-b1-timing` times
the changed paths beside stepping B's, and `make che-b1-views` writes its
views. `make signoff`
rebuilds all six revisions from
the RTL and runs the sign-off command whole on each (the base and the 115.2 MHz
revision side by side with the rounds of the speed grade, the low-power
layout and the stepping's layout, then the sign-off of the speed grade and the
low-power layout side by side, then stepping B's, and last stepping B1's), and
the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` is passed on.
`make paths` reports the worst paths by class, `make antenna-strict` runs
the stricter antenna deck on the final GDS and `make antenna-probe` runs it with
a 1,000 um wire on every input pin (about half an hour each; `make signoff`
runs both beside the sign-off runs). Results go to `build/`; each
stage is redone only when the content of its inputs changes.

## Tools

The project needs the `signoff` command (the sign-off of record; only SIGNOFF
PASS counts), OpenROAD and KLayout for pictures, path reports and the GDS,
Verilator, and Python 3 with NumPy and pytest, all on the PDK IHP SG13G2 in
`$PDK_ROOT`. Synthesis, layout, simulation and equivalence run on the tools
that `tools/README.rst` names, with their versions and the step each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, pin order |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model, case generator and its tests |
| `tests/` | generated test inputs and expected records, scan and four-state simulations |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and report scripts |
| `eco/` | edit lists of the ECO rounds, `eco/che_128/` for the 128 MHz grade, `eco/che_lp/` for the low-power layout with its trials, `eco/che_b/` for stepping B's RTL patch, gating plan and clock edit rounds, `eco/che_b1/` for stepping B1's RTL and bench patches and its metal-only edit list |
| `scripts/` | own checks, cell count by unit, supply feed, pin order, layout picture, clock edit planner |
| `signoff/` | sign-off configurations of the six revisions, the locked limits, the supply feed, the open items (`pending`) |
| `designs/` | design descriptions of the 115.2 MHz revision, the 128 MHz grade and steppings B and B1 |
| `runs/` | run table and run records, the power breakdown, stepping B's gating analysis and power (`runs/power/`) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
