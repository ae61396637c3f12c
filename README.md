# Voile-CHE channel estimator

`che` is the TD-SCDMA/GSM training-sequence channel estimator of a multimode
handset modem. It captures the training part of each burst from two antennas,
estimates both channel impulse responses by correlation and deconvolution (or
by a stored least-squares pseudo-inverse in GSM), fits an order-4 whitening
filter to each residual, and streams taps, whitening coefficients and
prediction error power to the joint detector. It is one flat block on IHP
SG13G2 with eight PDK SRAMs, running core_clk at 111.36 MHz, with a second
revision at 115.2 MHz to be made by timing ECO rounds on the routed database.

![Placed block](runs/placement.png)

The block is not signed off. The RTL, testbench, constraints and the flow up
to placement exist; clock tree, routing and the whole sign-off run are the next
work.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Slot time, both antennas of one TD-SCDMA slot | at most 34,000 core_clk cycles | 24,198 | bench run workload (`bench_slot_cycles`), f1aa664 |
| core_clk setup at slow_1p08V_125C, 5% OCV | 8.9799 ns, WNS >= 0 | +1.17 ns placed, ideal clocks | [placement](runs/placement.rst), f1aa664 |
| Repair target before the clock tree | 8.6806 ns | +0.88 ns placed, ideal clocks | [placement](runs/placement.rst), f1aa664 |
| Hold at slow and fast corners | WNS >= 0 | -0.689 ns at the SRAM inputs before the tree | [placement](runs/placement.rst), f1aa664 |
| Start utilization, 1.6:1 | 56% | 56.09%, 1.601 | [placement](runs/placement.rst), f1aa664 |
| Placed cells | about 32,000 (estimate) | 57,525 placed, 51,601 after synthesis | [trial synthesis](runs/trial_synthesis.rst), f1aa664 |
| Scan | 8 chains within 5% | 8 chains of 900 to 901 flops | [placement](runs/placement.rst), f1aa664 |
| Port budgets and constraints | locked limits | early sign-off passes | [placement](runs/placement.rst), f1aa664 |
| Static IR drop per rail | 3% | not measured | |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | grid as specified, not routed | |
| DRC and LVS | clean | not run | |
| 115.2 MHz by ECO rounds | sign-off at 8.6806 ns | not started | |

The block is larger than the requirement's estimate of about 32,000 cells.
The trial synthesis explains why and how the lane count was chosen.

## What is closed and what is open

Closed: the specification and reference model, the full-size RTL at
`LANES = 2`, the testbench (every run passes, coverage 99.5% of lines and
98.8% of branches, mutants at their bars), the constraints for both modes, the
floorplan, power grid, scan stitching and placement, and the checks that CI
runs on them.

Open: clock trees, routing, GDS, the whole sign-off run in both modes, the
project's own scan shift and four-state simulations, the hand-off views, and
the ECO revision. `signoff/pending` will list each miss once the whole run
exists.

## Running

The test command is

    make ci

It runs the sign-off command on the lock, design, bench, coverage and mutants,
the model's own tests, synthesis through global placement, the equivalence of
the placed netlist with the RTL, the early sign-off run on the placed DEF, and
`scripts/check_floorplan.py`. `.ci/run` installs what it needs and calls it.

Stages: `make synth`, `make floorplan`, `make place`. Results go to `build/che/`.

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
