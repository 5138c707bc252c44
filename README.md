# guimbard-drc

guimbard-drc is the design-rule check engine of one TDI camera in the substrate
AOI image processor. It takes a binarized camera line of 16,384 pixels every
1,024 cycles at 1.0 GHz, measures each pixel's distance to the opposite
polarity, finds the ridges of copper and space, checks their widths against
rule sets chosen by column band, and streams one 48-bit record per beat and
violation class to the result DMA. It is hardened flat on ASAP7 as one level,
`guimbard_drc`, with eight 256x256 SRAM macros.

![Routed layout](doc/layout.png)

The block is **signed off**: `make signoff` from a clean checkout of b8489ae
rebuilt the layout to GDS and gave SIGNOFF PASS, and every own check passed
(run S3). The weaknesses that remain inside the targets are listed in
the verification guide ([doc/verification.rst](doc/verification.rst)) under Known weaknesses.

RTL freeze: the RTL is frozen at 75d678a, and the outline at 7a6316e (die
294.192 x 184.680 um). A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 1.0 GHz, setup slack >= 0 at SS with 5% OCV | +65.9 ps (SS), +167.2 ps (TT), +219.0 ps (FF) | S1, a512d35 |
| hold | >= 0 at SS and FF | +34.1 ps (SS), +7.2 ps (FF) | S1, a512d35 |
| scan shift mode | 100 MHz | setup +4.46 ns, hold +7.2 ps | S1, a512d35 |
| throughput | one line per 1,024 cycles | 1,024 cycles (`bench_line_cycles`) | S1, a512d35 |
| bench | all runs pass on RTL and netlists | 12 of 12, gate simulation 24 of 24 | S1, a512d35 |
| coverage | 90% of lines and branches | 100%, 100% | S1, a512d35 |
| mutants | 85% of 30, 70% of 20 in control | 100%, 85% | S1, a512d35 |
| cells | planned 20,000, at most 1.5 times the locked 100,000 | 18,216 synthesized, 24,188 placed | S1, a512d35 |
| utilization | 48% | 48.28% placed, 49.0% routed | R5, S1 |
| outline | width 1.6 x height | core 292.032 x 182.520 um, die 294.192 x 184.680 um | S1, a512d35 |
| SLVT share | at most 32% of cells | 2.0% synthesized, 3.0% routed | O1, d9c91e7 |
| flops behind clock gates | at least 90% | 98.0% (4,588 of 4,680) | O1, d9c91e7 |
| static IR drop | 3% per rail, 2.0 mW added per SRAM | 0.36% | S1, a512d35 |
| idle power | at most 15% of full load | 11.0% | O1, d9c91e7 |
| half-load power | at most 60% of full load | 59.4% | O1, d9c91e7 |
| scan | 8 chains within 10% | 8 chains of 584 to 585 flops, each shifts in exactly its length | O1, d9c91e7 |
| clock skew | measured | clk 42.5 ps at registers and 17.0 ps at the SRAMs (SS), ring_clk 10.8 ps | O1, d9c91e7 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | S1, a512d35 |

The runs are recorded in [runs/](runs/README.rst). Figures that rest on the
SRAMs' typical-only timing view or on their Liberty power are estimates. The
block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off bench with mutants and
coverage, synthesis, the floorplan, placement and scan stitching, the floorplan
and scan check, the early sign-off run on the stitched layout, the equivalence
check of the stitched netlist against the RTL, and the gated-flop and SLVT
count of the synthesized netlist.
Each stage reruns only when the content of its inputs changes. `build/` holds
all results; make it a link to a folder outside the checkout.

`make signoff` rebuilds the layout to GDS and the hand-off views, then runs
the whole sign-off command and every own check: `check_floorplan_final`,
`scan_shift`, `xprop`, `clock_skew`, `design_ratios` and `power_ratios`.
Other targets: `make test`, `make bench`, `make synth`, `make floorplan`,
`make place`, `make stitch`, `make cts`, `make route`, `make gds`,
`make handoff`, `make early`, `make check_layout` and the `equivalence` targets. `tb/run_bench` runs the bench directly in Verilator, and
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
| `flow/` | floorplan, power grid, placement, scan stitching, clock tree, routing, GDS and hand-off stages |
| `tools/` | tool layer: synthesis script, make include, equivalence job, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
