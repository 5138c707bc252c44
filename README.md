# guimbard-drc

guimbard-drc is the design-rule check engine of one TDI camera in the substrate
AOI image processor. It takes a binarized camera line of 16,384 pixels every
1,024 cycles at 1.0 GHz, or at 1.2 GHz in its fast grade, measures each pixel's distance to the opposite
polarity, finds the ridges of copper and space, checks their widths against
rule sets chosen by column band, and streams one 48-bit record per beat and
violation class to the result DMA. It is hardened flat on ASAP7 as one level,
`guimbard_drc`, with eight 256x256 SRAM macros.

![Routed layout](doc/layout.png)

Release 2.0 is commit e03e818, and it is **signed off** at two speed grades
from one layout: `make signoff` with the release bars
(`SIGNOFF_ARGS=--release`), run from a clean checkout of that commit with an
empty build folder, rebuilt the layout to GDS and every hand-off view, gave
SIGNOFF PASS for `signoff/guimbard_drc.toml` (`clk` at 1.0 GHz) and for
`signoff/guimbard_drc_fast.toml` (`clk` at 1.2 GHz, the fast grade), each
with all twelve planted faults caught, and every own check passed (run S12). Only
documents changed after that commit. The layout is built at the fast grade's 833 ps. Release 2.0 changes the
record output stage so that TREADY no longer reaches a clock gate's enable
(review R2-1), finds the clock trunk from the tree itself, and derives the
bank clock lead's upper bound, now 60 ps at FF, from the enables' slack at
833 ps (run R10). Release 1.2 (e81e18d, run S11), release 1.1 (797a7ab, run
S10) and release 1.0 (8d7f569, run S7) stay buildable from their commits.
The release notes ([doc/release_notes.rst](doc/release_notes.rst)) list the
views, what changed, what was run and what stays open, and the verification
guide ([doc/verification.rst](doc/verification.rst)) lists the known
weaknesses.

RTL freeze: the RTL was frozen at 75d678a, and the outline at 7a6316e (die
294.192 x 184.680 um). A later RTL change needs a reason from a report, a
review or a failing test, named in its commit. The RTL changed twice since:
at e34971b, for the second review's cases DR-12 and DR-13, and at f4be4fe,
for the timing report at 833 ps that review R2-1 names
([doc/design_review.rst](doc/design_review.rst)); the outline stayed.

## Targets and results

| target | specification | 1.0 GHz grade | 1.2 GHz grade | run, commit |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 1.0 GHz; 1.2 GHz in the fast grade; slack >= 0 | +175.5 ps (SS), +249.9 ps (TT), +287.3 ps (FF) | +8.5 ps (SS), +82.9 ps (TT), +120.3 ps (FF) | S12, e03e818 |
| hold | >= 0 at SS and FF | +14.2 ps (SS), +4.2 ps (FF) | +14.2 ps (SS), +4.2 ps (FF) | S12, e03e818 |
| scan shift mode | 100 MHz | setup +4.27 ns, hold +4.2 ps | the same mode | S12, e03e818 |
| sign-off verdict | SIGNOFF PASS at the release bars | PASS, 12 of 12 faults caught | PASS, 12 of 12 faults caught | S12, e03e818 |
| hold buffers | at most 1,000 (`make hold_buffers`) | 119, 0.45% of placed cells (178 in release 1.2) | the same layout | S12, e03e818 |
| SRAM clock lead | 35 to 60 ps before the earliest flop that drives each bank, at FF (`make hold_buffers`) | +39.5 to +51.2 ps | the same layout; bank gate enables keep +93.6 ps at SS | S12, e03e818 |
| throughput | one line per 1,024 cycles | 1,024 cycles (`bench_line_cycles`), 1,024 ns a line | 1,024 cycles, 853 ns a line | S12, e03e818 |
| bench | all runs pass on RTL and netlists | 12 of 12, gate simulation 24 of 24 | the same runs | S12, e03e818 |
| swaths of 65,536 lines | line numbers never wrap | `make long_swath`: both scenarios pass | not clock-dependent | CI, e03e818 |
| coverage | 90% of lines and branches | 100%, 100% | the same bench | S12, e03e818 |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 80% | the same bench | S12, e03e818 |
| own checks on bad inputs | each seen failing | 12 of 12 planted faults caught | 12 of 12 | S12, e03e818 |
| cells | planned 20,000, at most 1.5 times the locked 100,000 | 18,266 synthesized, 20,512 placed | the same layout | S12, e03e818 |
| utilization | 48% | 48.54% routed | the same layout | S12, e03e818 |
| outline | width 1.6 x height, die area at most 54,332 um2 | core 292.032 x 182.520 um, die 294.192 x 184.680 um, 54,331.4 um2 | the same layout | S12, e03e818 |
| SLVT share | at most 32% of cells | 4.9% synthesized, 10.2% routed | the same layout | S12, e03e818 |
| flops behind clock gates | at least 90% | 98.0% (4,605 of 4,697) | the same layout | S12, e03e818 |
| static IR drop | 3% per rail, 2.0 mW added per SRAM | 0.33% (workload at 1.0 GHz) | 0.37% (workload at 1.2 GHz) | S12, e03e818 |
| full-load power | reported | 21.21 mW: 8.51 mW standard cells (clock network 1.97), 12.71 mW SRAMs (estimate) | 25.25 mW: 10.21 mW standard cells (clock network 2.36), 15.05 mW SRAMs (estimate) | S12, e03e818 |
| half-load power | at most 60% of full load (standard cells), 1.0 GHz activity | 54.9% (4.67 mW; 11.54 mW with SRAMs, estimate) | judged at 1.0 GHz | S12, e03e818 |
| idle power | at most 15% of full load (standard cells), 1.0 GHz activity | 9.2% (0.79 mW; 1.82 mW with SRAMs, estimate) | judged at 1.0 GHz | S12, e03e818 |
| scan | 8 chains within 10% | 8 chains of 587 to 588 flops, ordered by clock leaf, each shifts in exactly its length | the same layout | S12, e03e818 |
| clock skew | clk at the registers at most 30 ps at SS and 20 ps at FF (`make clock_skew`) | clk 17.4 ps (SS) and 15.0 ps (FF), ring_clk 11.8 ps (SS) | the same layout | S12, e03e818 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | the same layout | S12, e03e818 |

Power is at TT with the extracted parasitics, over a window of each run: the
20 lines of `full`, the same lines with a gap after each in `half`, and 20,480
idle cycles in `idle`. The 1.2 GHz figure prices the `full` window with every
time scaled to 833 ps. The activity files and power reports are hand-off
views. "The same layout" means that the figure does not depend on the clock. The runs are recorded in [runs/](runs/README.rst). Figures
that rest on the SRAMs' typical-only timing view or on their Liberty power are
estimates. The block is flat, so flat timing across a hierarchy does not
apply.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off bench with mutants and
coverage, the long swath bench, synthesis and the reset path check of its
netlist, the floorplan, placement and scan stitching, the floorplan and scan
check, the early sign-off runs of both grades on the stitched layout, the equivalence check of
the stitched netlist against the RTL, and the gated-flop and SLVT count of the
synthesized netlist.
Each stage reruns only when the content of its inputs changes. `build/` holds
all results; make it a link to a folder outside the checkout.

`make signoff` rebuilds the layout to GDS and the hand-off views, then runs
the whole sign-off command for both grades (`signoff/guimbard_drc.toml` at
1.0 GHz and `signoff/guimbard_drc_fast.toml` at 1.2 GHz), every own check
(`check_floorplan_final`, `scan_shift`, `xprop`, `reset_paths`,
`clock_skew`, `hold_buffers`, `design_ratios` and `power_ratios`) and the
hold estimate report (`make hold_estimate`), which sets the flow's hold
slack against the sign-off timer's. `SIGNOFF_ARGS=--release` applies the release bars, under
which the planted faults of the slow checks run too, and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make handoff` writes the
views, the activity files and the power reports into
`build/guimbard_drc/handoff/`. Other targets: `make test`, `make bench`,
`make synth`, `make floorplan`, `make place`, `make stitch`, `make cts`,
`make route`, `make gds`, `make early`, `make check_layout`,
`make check_views`, `make long_swath`, `make hold_buffers` (hold buffers by
class, at most 1,000, and the bounds of the SRAM clock lead) and the `equivalence` targets. `tb/run_bench` runs the bench directly in Verilator, and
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
| `doc/` | specification, interface, integration notes, design review, verification, model, release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, SRAM and clock-gate simulation models |
| `model/` | Python reference model and the case generator |
| `tests/` | model tests, the generated bench cases, the power harness and the fault scripts |
| `constraints/` | SDC for the `func` and `shift` modes; `func` takes the core period from `CLK_PERIOD` |
| `flow/` | floorplan, power grid, placement, scan stitching, clock tree, routing, GDS and hand-off stages |
| `tools/` | tool layer: synthesis script, make include, equivalence job, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both grades, their shared settings and the locked limits |
| `runs/` | run table and records |
