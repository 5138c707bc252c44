# guimbard-drc

guimbard-drc is the design-rule check engine of one TDI camera in the substrate
AOI image processor. It takes a binarized camera line of 16,384 pixels every
1,024 cycles at 1.0 GHz, or at 1.2 GHz in its fast grade, measures each pixel's distance to the opposite
polarity, finds the ridges of copper and space, checks their widths against
rule sets chosen by column band, and streams one 48-bit record per beat and
violation class to the result DMA. It is hardened flat on ASAP7 as one level,
`guimbard_drc`, with eight 256x256 SRAM macros.

![Routed layout](doc/layout.png)

Release 2.1 is commit f224e19, and it is **signed off** at both speed grades:
`make signoff` with the release bars (`SIGNOFF_ARGS=--release`), run from a
clean checkout of that commit with an empty build folder, rebuilt release
2.0's layout, applied the ECO of release 2.1 to it, and gave SIGNOFF PASS for
all four configurations, `signoff/guimbard_drc.toml` (1.0 GHz) and
`signoff/guimbard_drc_fast.toml` (1.2 GHz, the fast grade) on release 2.0's
layout and `signoff/guimbard_drc_eco.toml` and
`signoff/guimbard_drc_eco_fast.toml` on the ECO's, and every own check
passed on both layouts (run S14). Only documents changed after that commit.
Release 2.1 stops the width classes from
flagging the ends of lines and the convex corners of copper and space,
which release 2.0 flags whatever the line's width (specification, Ridge and
rule check). It is a functional ECO on release 2.0's routed layout: the RTL,
model and test changes are the patches in `eco/`, which make applies to a
copy of the project in `build/eco/src`, and `flow/eco.tcl` adds 736 cells
beside the ridge unit, removes 16 and moves none (run R11). Ports, pins,
outline, clocks and port timing are those of release 2.0, which stays
buildable from e03e818 and from this commit. Release 1.2 (e81e18d, run S11),
release 1.1 (797a7ab, run S10) and release 1.0 (8d7f569, run S7) stay
buildable from their commits. The release notes
([doc/release_notes.rst](doc/release_notes.rst)) list the views, what
changed, what was run and what stays open, and the verification guide
([doc/verification.rst](doc/verification.rst)) lists the known weaknesses.

A picture of the macros and the ECO's cells alone, in the channel beside the
ridge unit, is [doc/eco_cells.png](doc/eco_cells.png) (`flow/eco_image.tcl`,
from the ECO's DEF).

RTL freeze: the RTL was frozen at 75d678a, and the outline at 7a6316e (die
294.192 x 184.680 um). A later RTL change needs a reason from a report, a
review or a failing test, named in its commit. The RTL changed twice since:
at e34971b, for the second review's cases DR-12 and DR-13, and at f4be4fe,
for the timing report at 833 ps that review R2-1 names
([doc/design_review.rst](doc/design_review.rst)); the outline stayed.
Release 2.1 changes the ridge unit only in the patched copy, as an ECO with
its own review (R3-1 to R3-3).

## Targets and results

The figures are those of release 2.1, the ECO's layout, from the release run
S14 of f224e19. Release 2.0's layout, signed off in the same run, keeps the
figures of S12 (release notes, Release 2.1).

| target | specification | 1.0 GHz grade | 1.2 GHz grade | run, commit |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 1.0 GHz; 1.2 GHz in the fast grade; slack >= 0 | +175.5 ps (SS), +250.3 ps (TT), +287.5 ps (FF) | +8.5 ps (SS), +83.3 ps (TT), +120.5 ps (FF) | S14, f224e19 |
| hold | >= 0 at SS and FF | +13.9 ps (SS), +4.4 ps (FF) | +13.9 ps (SS), +4.4 ps (FF) | S14, f224e19 |
| scan shift mode | 100 MHz | setup +4.27 ns, hold +4.4 ps | the same mode | S14, f224e19 |
| sign-off verdict | SIGNOFF PASS at the release bars | PASS, 13 of 13 faults caught | PASS, 13 of 13 faults caught | S14, f224e19 |
| ECO | no cell moved; cells added and nets rerouted within the plan (736, 1,453) | 0 moved, 736 added, 16 removed, 1,390 nets rerouted | the same layout | S14, f224e19 |
| width calls at line ends and corners | none (release 2.1) | workload records of classes 0, 1, 2: 107, 303, 131 (1,004, 1,384, 419 in release 2.0) | the same function | S14, f224e19 |
| hold buffers | at most 1,000 (`make hold_buffers`) | 119, 0.44% of the 26,958 placed cells and taps | the same layout | S14, f224e19 |
| SRAM clock lead | 35 to 60 ps before the earliest flop that drives each bank, at FF (`make hold_buffers`) | +39.6 to +51.3 ps | the same layout; bank gate enables keep +93.6 ps at SS | S14, f224e19 |
| throughput | one line per 1,024 cycles | 1,024 cycles (`bench_line_cycles`), 1,024 ns a line | 1,024 cycles, 853 ns a line | S14, f224e19 |
| bench | all runs pass on RTL and netlists | 12 of 12, gate simulation 24 of 24 | the same runs | S14, f224e19 |
| swaths of 65,536 lines | line numbers never wrap | `make long_swath`: both scenarios pass on release 2.0's RTL, whose line field the ECO does not touch | not clock-dependent | CI, f224e19 |
| coverage | 90% of lines and branches | 100%, 100% | the same bench | S14, f224e19 |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 80% | the same bench | S14, f224e19 |
| own checks on bad inputs | each seen failing | 13 of 13 planted faults caught | 13 of 13 | S14, f224e19 |
| cells | planned 20,000, at most 1.5 times the locked 100,000 | 18,546 synthesized (patched RTL), 21,232 placed | the same layout | S14, f224e19 |
| utilization | 48% | 48.64% routed | the same layout | S14, f224e19 |
| outline | width 1.6 x height, die area at most 54,332 um2 | core 292.032 x 182.520 um, die 294.192 x 184.680 um, 54,331.4 um2 | the same layout | S14, f224e19 |
| SLVT share | at most 32% of cells | 5.0% synthesized, 9.9% routed | the same layout | S14, f224e19 |
| flops behind clock gates | at least 90% | 98.0% (4,605 of 4,697) | the same layout | S14, f224e19 |
| static IR drop | 3% per rail, 2.0 mW added per SRAM | 0.33% (workload at 1.0 GHz) | 0.37% (workload at 1.2 GHz) | S14, f224e19 |
| full-load power | reported | 21.39 mW: 8.69 mW standard cells (clock network 1.97), 12.71 mW SRAMs (estimate) | 25.47 mW: 10.42 mW standard cells (clock network 2.37), 15.05 mW SRAMs (estimate) | S14, f224e19 |
| half-load power | at most 60% of full load (standard cells), 1.0 GHz activity | 54.8% (4.76 mW; 11.63 mW with SRAMs, estimate) | judged at 1.0 GHz | S14, f224e19 |
| idle power | at most 15% of full load (standard cells), 1.0 GHz activity | 9.1% (0.79 mW; 1.82 mW with SRAMs, estimate) | judged at 1.0 GHz | S14, f224e19 |
| scan | 8 chains within 10% | 8 chains of 587 to 588 flops, ordered by clock leaf, each shifts in exactly its length | the same layout | S14, f224e19 |
| clock skew | clk at the registers at most 30 ps at SS and 20 ps at FF (`make clock_skew`) | clk 19.7 ps (SS) and 15.1 ps (FF), ring_clk 11.8 ps (SS) | the same layout | S14, f224e19 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | the same layout | S14, f224e19 |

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
coverage, the patched model's tests and the sign-off bench on the patched
copy of release 2.1 (`make eco_test`, `make eco_bench`), the long swath bench, synthesis and the reset path check of its
netlist, the floorplan, placement and scan stitching, the floorplan and scan
check, the early sign-off runs of both grades on the stitched layout, the equivalence check of
the stitched netlist against the RTL, and the gated-flop and SLVT count of the
synthesized netlist.
Each stage reruns only when the content of its inputs changes. `build/` holds
all results; make it a link to a folder outside the checkout.

`make signoff` rebuilds release 2.0's layout to GDS and the hand-off views,
builds the ECO of release 2.1 on it (`make eco`), then runs the whole
sign-off command for both grades on both layouts (`signoff/guimbard_drc.toml`
at 1.0 GHz and `signoff/guimbard_drc_fast.toml` at 1.2 GHz, and
`signoff/guimbard_drc_eco.toml` and `signoff/guimbard_drc_eco_fast.toml` from
the patched copy's root), `SIGNOFF_JOBS` configurations at a time, every own
check on both layouts (`check_floorplan_final`, `scan_shift`, `xprop`,
`reset_paths`, `clock_skew`, `hold_buffers`, `design_ratios` and
`power_ratios`; `make eco_checks` for the ECO's) and the hold estimate
report (`make hold_estimate`), which sets the flow's hold slack against the
sign-off timer's. `SIGNOFF_ARGS=--release` applies the release bars, under
which the planted faults of the slow checks run too, and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make handoff` writes the
views, the activity files and the power reports into
`build/guimbard_drc/handoff/`. Other targets: `make test`, `make bench`,
`make synth`, `make floorplan`, `make place`, `make stitch`, `make cts`,
`make route`, `make gds`, `make early`, `make check_layout`,
`make check_views`, `make long_swath`, `make eco_copy`, `make eco_patch`,
`make eco_signoff`, `make hold_buffers` (hold buffers by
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
| `flow/` | floorplan, power grid, placement, scan stitching, clock tree, routing, GDS, hand-off and ECO stages |
| `eco/` | patches of release 2.1 to the RTL, the model and its tests, which make applies to a copy |
| `tools/` | tool layer: synthesis script, make include, equivalence job, versions |
| `scripts/` | the project's own checks, and the ECO's netlist change |
| `signoff/` | sign-off configurations of both grades for release 2.0's layout and the ECO's, their shared settings and the locked limits |
| `runs/` | run table and records |
