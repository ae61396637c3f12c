# Voile-CHE channel estimator

`che` is the TD-SCDMA/GSM training-sequence channel estimator of a multimode
handset modem. It captures the training part of each burst from two antennas,
estimates both channel impulse responses by correlation and deconvolution (or
by a stored least-squares pseudo-inverse in GSM), fits an order-4 whitening
filter to each residual, and streams taps, whitening coefficients and
prediction error power to the joint detector. It is one flat block on IHP
SG13G2 with eight PDK SRAMs, running core_clk at 111.36 MHz, with a second
revision at 115.2 MHz to be made by timing ECO rounds on the routed database.

![Routed block](runs/route.png)

The RTL is frozen at f1aa664. The base revision at 111.36 MHz is routed to GDS
and signed off: the whole sign-off run with `--record` on the layout of commit
a16fdaf gave SIGNOFF PASS (29 checks passed, none pending), and the project's
own checks passed ([routed base](runs/route.rst)). The 115.2 MHz revision by ECO
rounds has not started, so the hand-off is not complete.

## Targets

Figures from the whole sign-off run made at commit a16fdaf
(layout of the frozen RTL f1aa664), unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slot time, both antennas of one TD-SCDMA slot | at most 34,000 core_clk cycles | 24,198 | bench run workload (`bench_slot_cycles`) |
| core_clk setup at slow_1p08V_125C, 5% OCV, 3% uncertainty | 8.9799 ns, slack >= 0 | +1.123 ns | [routed base](runs/route.rst) |
| Repair target before the clock tree | 8.6806 ns | +0.88 ns after routing (flow's extraction) | [routed base](runs/route.rst) |
| Hold at slow and fast corners, 50 ps | slack >= 0 | +0.061 ns | [routed base](runs/route.rst) |
| Modes | func and shift | both timed at every corner, slack 39 of 39 items | [routed base](runs/route.rst) |
| Start utilization, 1.6:1 | 56% | 56.09%, 1.602 | [RTL freeze](runs/rtl_freeze.rst) |
| Die | fixed at RTL freeze | 1,989.60 x 1,251.18 um | [RTL freeze](runs/rtl_freeze.rst) |
| Cells | about 32,000 (estimate) | 51,496 after synthesis, 63,423 placed with tree, hold and antenna cells | [trial synthesis](runs/trial_synthesis.rst) |
| Clock skew, latency, slew at typical | 150 ps slew | skew 0.218 ns, latency 1.928 ns, slew 66 ps, port skew 0.085 ns | [routed base](runs/route.rst) |
| Scan | 8 chains within 5% | 8 chains of 900 to 901 flops, flushed in simulation | [routed base](runs/route.rst) |
| Static IR drop per rail | 3% | 0.027% (0.32 mV), fed over every TopMetal1 pin of the block | [routed base](runs/route.rst) |
| Power at the workload | | 29.7 mW | [routed base](runs/route.rst) |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1 | | routed on Metal2 to Metal5, supply pins on TopMetal1 | [routed base](runs/route.rst) |
| DRC and LVS | clean | clean | [routed base](runs/route.rst) |
| 115.2 MHz by ECO rounds | sign-off at 8.6806 ns | not started | |

The block is larger than the requirement's estimate of about 32,000 cells.
The trial synthesis explains why and how the lane count was chosen.

## What is closed and what is open

Closed: the specification and reference model, the full-size RTL at
`LANES = 2` (frozen), the testbench (every run passes, coverage 99.5% of
lines, mutants 27 of 30 and 18 of 20), the constraints for both modes, the
floorplan, power grid, scan, placement, clock trees, routing, GDS, the
hand-off views, and the project's own scan shift, four-state, floorplan and
equivalence checks.

Open: the ECO revision at 115.2 MHz with its own sign-off configuration and
round records. `signoff/pending` is not needed, because the base has no miss.

## Running

The test command is

    make ci

It runs the sign-off command on the lock, design, bench, coverage and mutants,
the model's own tests, synthesis through global placement, the equivalence of
the placed netlist with the RTL, the early sign-off run on the placed DEF, and
`scripts/check_floorplan.py`. `.ci/run` installs what it needs and calls it.

Stages: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make gds`, and `make views` for the hand-off views (GDS, LEF, Liberty and SPEF at
three corners, netlist, SDC). `make signoff` rebuilds everything from the RTL and
runs the sign-off command whole and the project's own checks on the routed netlist.
Results go to `build/che/`; each stage is redone only when the content of its inputs
changes.

## Tools

The project needs the `signoff` command (the sign-off of record; only SIGNOFF
PASS counts), OpenROAD and KLayout for pictures and the GDS, Verilator, and
Python 3 with NumPy and pytest, all on the PDK IHP SG13G2 in `$PDK_ROOT`.
Synthesis, layout, simulation and equivalence run on the tools that
`tools/README.rst` names, with their versions and the step each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model, case generator and its tests |
| `tests/cases/` | generated test inputs and expected records |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `scripts/` | floorplan check, cell count by unit, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
