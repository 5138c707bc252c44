# guimbard-drc

guimbard-drc is the design-rule check engine of one TDI camera in the substrate
AOI image processor. It takes a binarized camera line of 16,384 pixels every
1,024 cycles at 1.0 GHz, measures each pixel's distance to the opposite
polarity, finds the ridges of copper and space, checks their widths against
rule sets chosen by column band, and streams one 48-bit record per beat and
violation class to the result DMA. It is hardened flat on ASAP7 as one level,
`guimbard_drc`, with eight 256x256 SRAM macros.

![Placed layout](doc/layout.png)

The block is **not signed off**. It is placed on its floorplan at the real
clock; the clock trees, routing, GDS and the full sign-off run are the next
work.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 1.0 GHz, setup slack >= 0 at SS with 5% OCV | +69.0 ps at placement, +67.8 ps at global route | R5, 4ea159d |
| hold | >= 0 at SS and FF | -5.1 ps at placement, ideal clocks, before repair | R5, 4ea159d |
| throughput | one line per 1,024 cycles | 1,024 cycles (`bench_line_cycles`) | sign-off bench, 4ea159d |
| bench | all runs pass | 12 of 12 | sign-off bench, 4ea159d |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 75.0% | sign-off mutants, 4ea159d |
| cells | planned 20,000; at most 1.5 times the locked 100,000 | 18,218 synthesized, 20,007 placed with taps | R1, R5, 4ea159d |
| utilization | 48% | 48.28% | R5, 4ea159d |
| outline | width 1.6 x height | core 292.032 x 182.520 um (provisional until RTL freeze) | R5, 4ea159d |
| SLVT share | at most 32% of cells | 2.1% (synthesis) | R5, 4ea159d |
| static IR drop | 3% per rail | 0.65% VDD, 0.57% VSS (flow estimate, no clock tree) | R3, working tree |
| idle power | at most 15% of full load | not measured yet | |
| half-load power | at most 60% of full load | not measured yet | |
| flops behind clock gates | at least 90% | not measured yet | |
| scan | 8 chains within 10% | flops swapped, chains not stitched yet | R5, 4ea159d |
| DRC, LVS, routing | clean | not routed yet | |

The runs are recorded in [runs/](runs/README.rst). The block is flat, so
flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off bench with mutants, synthesis,
the floorplan and placement, the floorplan check, the early sign-off run on the
placed layout and the equivalence check of the placed netlist against the RTL.
Each stage reruns only when the content of its inputs changes. `build/` holds
all results; make it a link to a folder outside the checkout.

Other targets: `make test` (model tests), `make bench` (sign-off bench and
mutants), `make synth`, `make floorplan`, `make place`, `make early`,
`make equivalence`. `tb/run_bench` runs the bench directly in Verilator, and
`python3 -m model.cases` regenerates the bench cases from the model.

## Tools

The project needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Tcl with
tcllib, and Python 3 with NumPy and pytest. `.ci/run` installs the Python
packages. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification, model |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, SRAM and clock-gate simulation models |
| `model/` | Python reference model and the case generator |
| `tests/` | model tests and the generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement and global route stages |
| `tools/` | tool layer: synthesis script, make include, equivalence job, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
