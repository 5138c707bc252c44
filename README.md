# guimbard-drc

guimbard-drc is the design-rule check engine of one TDI camera in the substrate
AOI image processor. It takes a binarized camera line of 16,384 pixels every
1,024 cycles at 1.0 GHz, or at 1.2 GHz in its fast grade, measures each pixel's distance to the opposite
polarity, finds the ridges of copper and space, checks their widths against
rule sets chosen by column band, and streams one 48-bit record per beat and
violation class to the result DMA. It is hardened flat on ASAP7 as one level,
`guimbard_drc`, with twelve 256x256 SRAM macros.

![Routed layout](doc/layout.png)

Release 3.3 is signed off at commit 38fc6a1. `make signoff THREADS=8
SIGNOFF_ARGS=--release`, run from a clean checkout of 38fc6a1 with an empty
build folder and an empty home folder (run S21), gave **SIGNOFF PASS** for
both configurations, `signoff/guimbard_drc.toml` (1.0 GHz) and
`signoff/guimbard_drc_fast.toml` (1.2 GHz), with the release bars, and every
own check and the hold estimate report passed. The die-area goal is the
locked 79,677 um2 of release 3.0's outline (specification, Size and
outline), and the pending list is empty.

Release 3.3 changes only the handshake assertions of release 3.2's RTL
(run R15). They now leave out a change that the hold or snapshot register
makes at an edge with `scan_en` high, where the clock gate's test enable
clocks it whatever the handshake, so a simulation of the RTL in scan shift
runs through instead of stopping at the second shift edge. The bench's
`reset_gap` run shifts for 64 edges with random inputs and the assertions on,
then resets both sides and goes on with traffic; it fails on release 3.2's
RTL. The one other assertion, the bank schedule check of each SRAM bank, is
proved with `scan_en` free (`make bank_proof`). Synthesis leaves the
assertions out and gives release 3.2's netlist byte for byte, and the
release runs rebuilt release 3.2's layout and hand-off views byte for byte
(run S20 against a rebuild of 80871b6), so no ECO was made.

Release 3.2 (80871b6, run S19) mended the rule fetch and the two
clock-domain handshakes of release 3.0 (run R14). Every swath gets a fetch
of its own, so a swath that starts during an earlier fetch, or after a line
that breaks just after its TUSER, is checked with the set committed before
its TUSER. The side that answers a handshake keeps its acknowledge and its
held word through its own reset, so the other side never loads a rule or
counter word that is changing. Six bench runs carry the four faults' cases,
and assertions in the RTL check the handshake rules in every RTL
simulation, in scan shift too since release 3.3. The RTL change rebuilt
the layout from synthesis with the same flow, and the closing ECO gives
nine clock leaf buffers another size to bring the register skew at FF
within its limit. The release notes
([doc/release_notes.rst](doc/release_notes.rst)) list what changed and what
stays open, and the verification guide
([doc/verification.rst](doc/verification.rst)) lists the known weaknesses.

Release 3.0 (b05e7aa, run S16) moved the slope test of release 2.1 into the
RTL, kept the width calls of a short spur or notch, decided end points and
junctions from five rows of ridge results in a third bank group, and added
234 spare cells in 13 groups. No release 3.1 was made: run R13 found no
metal-only fix, built from the spare cells, of any listed miss that a
failing test names without losing a true call (design review, Release 3.1
review). Releases 2.1 and 2.0 stay buildable from f224e19, release 2.1 as
the ECO that `make eco` in that commit's tree applies to release 2.0's
layout. Release 1.2 (e81e18d, run S11), release 1.1 (797a7ab, run S10) and
release 1.0 (8d7f569, run S7) stay buildable from their commits.

RTL freeze: release 3.0's RTL was frozen at b065ba2 and its outline at
8560c76 (die 356.400 x 223.560 um). Release 3.2 changes `rtl/rule_fetch.sv`,
`rtl/ring_regs.sv` and `rtl/rec_build.sv` (a9b1f0b), for the faults that the
bench cases of run R14 show, and keeps the outline. Release 3.3 changes the
assertions in `rtl/ring_regs.sv` and `rtl/rec_build.sv` (8d36aa3), which
synthesis leaves out. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

## Targets and results

The figures are those of release 3.3, from the release run S21 on a clean
checkout of 38fc6a1 (`make signoff THREADS=8 SIGNOFF_ARGS=--release`), which
rebuilt the layout of release 3.2 (runs S18 and S19) byte for byte. Release
3.0's figures are those of S16 (b05e7aa), kept in the release notes.

| target | specification | 1.0 GHz grade | 1.2 GHz grade | run, commit |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 1.0 GHz; 1.2 GHz in the fast grade; slack >= 0 | +181.8 ps (SS), +244.6 ps (TT), +280.7 ps (FF) | +14.8 ps (SS), +77.6 ps (TT), +113.7 ps (FF) | S21, 38fc6a1 |
| hold | >= 0 at SS and FF | +15.7 ps (SS), +5.4 ps (FF) | +15.7 ps (SS), +5.4 ps (FF) | S21, 38fc6a1 |
| scan shift mode | 100 MHz | setup +4.24 ns, hold +5.4 ps (FF) | the same mode | S21, 38fc6a1 |
| sign-off verdict | SIGNOFF PASS at the release bars | PASS: 30 checks passed, 12 of 12 faults caught | PASS: 30 checks passed, 12 of 12 faults caught | S21, 38fc6a1 |
| die-area goal | at most 79,677 um2 (release 3.0 outline; 54,332 um2 in release 2.x) | 79,677 um2 | the same layout | S21, 38fc6a1 |
| records per class on the workload image | reported (release 3.0) | 318, 418, 168, 502, 50 (1,456), as release 3.0; release 2.1 gives 314, 397, 155, 1,939, 12 (2,817) on the same image (model, run R12) | the same function | R12 (model), S21, 38fc6a1 |
| rule fetch and handshakes | a fetch for every swath, whole words through a reset of either side | every case of run R14 passes, and five of them fail on release 3.0's RTL; the fetch copies the shadow 22.05 to 31.95 ns after its TUSER alone and within 93.95 ns behind another in simulation (bound 130 ns) | 21.73 to 31.63 ns and within 89.13 ns | R14, 4d143a0 and 456b562 |
| assertions in scan shift | every RTL assertion holds in both modes, in scan shift and across its edges | `reset_gap` shifts 64 edges with the handshake assertions on and passes, and fails on release 3.2's RTL; the bank schedule check proved with `scan_en` free, and seen to fail with a fault | the same RTL | R15, 408b9ba and 38fc6a1 |
| closing ECO | last violations fixed on the routed database | 9 clock leaf buffers of other sizes for 9 removed, 12 nets touched, 0 other cells moved (`flow/close.eco`) | the same layout | R14, S21, 38fc6a1 |
| spare cells | groups beside the units, counted by the flow | 234 (208 gates, 26 ties) in 13 groups, all unused and tied | the same layout | S21, 38fc6a1 |
| hold buffers | at most 1,000 (`make hold_buffers`) | 385, 1.13% of the 34,086 placed cells and taps, all from hold repair, no spares | the same layout | S21, 38fc6a1 |
| SRAM clock lead | 35 to 60 ps before the earliest flop that drives each bank, at FF (`make hold_buffers`) | +42.4 to +55.0 ps | the same layout; bank gate enables keep +51.4 ps at SS | S21, 38fc6a1 |
| throughput | one line per 1,024 cycles | 1,024 cycles (`bench_line_cycles`), 1,024 ns a line | 1,024 cycles, 853 ns a line | S21, 38fc6a1 |
| bench | all runs pass on RTL and netlists | 12 of 12, gate simulation 24 of 24 | the same runs | S21, 38fc6a1 |
| swaths of 65,536 lines | line numbers never wrap | `make long_swath`: both scenarios pass | not clock-dependent | CI, 38fc6a1 |
| coverage | 90% of lines and branches | 100%, 100% | the same bench | S21, 38fc6a1 |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 80% | the same bench | S21, 38fc6a1 |
| own checks on bad inputs | each seen failing | 12 of 12 planted faults caught | 12 of 12 | S21, 38fc6a1 |
| cells | planned 20,000, at most 1.5 times the locked 100,000 | 22,414 synthesized, 25,727 placed | the same layout | S21, 38fc6a1 |
| utilization | 48% | 48.20% routed | the same layout | S21, 38fc6a1 |
| outline | width 1.6 x height | core 354.240 x 221.400 um, die 356.400 x 223.560 um | the same layout | S21, 38fc6a1 |
| SLVT share | at most 32% of cells | 5.1% synthesized, 6.5% routed | the same layout | S21, 38fc6a1 |
| flops behind clock gates | at least 90% | 98.2% (5,446 of 5,548) | the same layout | S21, 38fc6a1 |
| static IR drop | 3% per rail, 2.0 mW added per SRAM | 0.44% (workload at 1.0 GHz) | 0.52% (workload at 1.2 GHz) | S21, 38fc6a1 |
| full-load power | reported | 32.33 mW: 12.43 mW standard cells (clock network 2.42), 19.90 mW SRAMs (estimate) | 38.50 mW: 14.92 mW standard cells (clock network 2.91), 23.58 mW SRAMs (estimate) | S21, 38fc6a1 |
| half-load power | at most 60% of full load (standard cells), 1.0 GHz activity | 54.0% (6.71 mW; 17.43 mW with SRAMs, estimate) | judged at 1.0 GHz | S21, 38fc6a1 |
| idle power | at most 15% of full load (standard cells), 1.0 GHz activity | 7.3% (0.90 mW; 2.45 mW with SRAMs, estimate) | judged at 1.0 GHz | S21, 38fc6a1 |
| scan | 8 chains within 10% | 8 chains of 693 to 694 flops, ordered by clock leaf, each shifts in exactly its length | the same layout | S21, 38fc6a1 |
| clock skew | clk at the registers at most 30 ps at SS and 20 ps at FF (`make clock_skew`) | clk 24.3 ps (SS) and 18.6 ps (FF) after the closing ECO (22.6 ps at FF before it, run R14), ring_clk 5.3 ps (SS) | the same layout | S21, 38fc6a1 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | the same layout | S21, 38fc6a1 |
| hand-off views | GDS, abstract LEF, netlist, SPEF, SDC by mode, SS and FF models, activity files and power reports | written by `make handoff` and read back: LEF supply pins match the M9 straps, 112 pins in both LEF and Liberty | `guimbard_drc_func_fast.sdc` and `full_fast` activity | S21, 38fc6a1 |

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
coverage, the bank schedule proof and its planted fault, the long swath
bench, synthesis and the reset path check of its
netlist, the floorplan, placement with the spare cells and scan stitching,
the floorplan and scan check, the early sign-off runs of both grades on the
stitched layout, the equivalence check of the stitched netlist against the
RTL, and the gated-flop and SLVT count of the synthesized netlist. Each stage
reruns only when the content of its inputs changes. `build/` holds all
results; make it a link to a folder outside the checkout.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off command for both grades (`signoff/guimbard_drc.toml` at 1.0
GHz and `signoff/guimbard_drc_fast.toml` at 1.2 GHz), `SIGNOFF_JOBS`
configurations at a time, every own check (`check_floorplan_final`,
`scan_shift`, `xprop`, `reset_paths`, `clock_skew`, `hold_buffers`,
`design_ratios` and `power_ratios`) and the hold estimate report (`make
hold_estimate`), which sets the flow's hold slack against the sign-off
timer's. `SIGNOFF_ARGS=--release` applies the release bars, under which the
planted faults of the slow checks run too, and `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `SIGNOFF_THREADS` gives the command its own thread count
(`THREADS` unless set). The last line gives each configuration's verdict as
the command printed it, and says "the command and every own check passed"
only when both are SIGNOFF PASS and every own check passed. A SIGNOFF OPEN
or PARTIAL verdict ends with "not signed off" and exit status 0, and a
failed run or own check with "failed" and exit status 1. `make route` ends with the closing ECO (`flow/close.eco`
on `6_routed.odb`), and `make eco ECO_CHANGE=FILE` runs the same ECO stage
with another change file on the final database. `make handoff` writes the
views, the activity files and the power reports into
`build/guimbard_drc/handoff/`. Other targets: `make test`, `make bench`,
`make synth`, `make floorplan`, `make place`, `make stitch`, `make cts`,
`make route`, `make gds`, `make early`, `make check_layout`,
`make check_views`, `make long_swath`, `make bank_proof` (the bank schedule
check of every SRAM bank proved with `scan_en` free), `make hold_buffers` (hold buffers by
source and class, at most 1,000 in total, and the bounds of the SRAM clock
lead) and the
`equivalence` targets. `tb/run_bench` runs the bench directly in Verilator,
and `python3 -m model.cases` regenerates the bench cases from the model.

## Tools

The project needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout,
SymbiYosys with Yosys (read_slang) and ABC for the bank schedule proof, Tcl
with tcllib, and Python 3 with NumPy and pytest. `.ci/run` installs the Python
packages. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification, model, release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, SRAM and clock-gate simulation models |
| `model/` | Python reference model and the case generator |
| `tests/` | model tests, the generated bench cases, the power harness, the fault scripts and the SRAM model of the bank schedule proof |
| `constraints/` | SDC for the `func` and `shift` modes; `func` takes the core period from `CLK_PERIOD` |
| `flow/` | floorplan, power grid, placement, spare cells, scan stitching, clock tree, routing, closing ECO, GDS, hand-off and ECO stages |
| `tools/` | tool layer: synthesis script, make include, equivalence job, versions |
| `scripts/` | the project's own checks, the bank schedule proof, and the netlist change for an ECO |
| `signoff/` | sign-off configurations of both grades, their shared settings and the locked limits |
| `runs/` | run table and records |
