# guimbard-drc build

DESIGN := guimbard_drc
BUILD_DIR := build/$(DESIGN)
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FAST_SIGNOFF_CONFIG := signoff/$(DESIGN)_fast.toml
SIGNOFF_DIR := build/signoff

# The layout is built at the fast grade's clock period, in ps, and signed off at
# this period and at the specification's 1,000 ps.
FAST_CLK_PERIOD := 833
export DESIGN BUILD_DIR THREADS PLATFORM_DIR

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# design sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

# stage outputs
SYNTH_NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v
FLOORPLAN_DB := $(BUILD_DIR)/2_floorplan.odb
PLACE_DB := $(BUILD_DIR)/3_place.odb
PLACE_DEF := $(BUILD_DIR)/3_place.def
STITCH_DB := $(BUILD_DIR)/3_stitch.odb
STITCH_DEF := $(BUILD_DIR)/3_stitch.def
CTS_DB := $(BUILD_DIR)/4_cts.odb
CTS_DEF := $(BUILD_DIR)/4_cts.def
ROUTE_DB := $(BUILD_DIR)/5_route.odb
ROUTED_DB := $(BUILD_DIR)/6_routed.odb
FINAL_DB := $(BUILD_DIR)/6_final.odb
FINAL_DEF := $(BUILD_DIR)/6_final.def
FINAL_NETLIST := $(BUILD_DIR)/6_final.v
FINAL_GDS := $(BUILD_DIR)/6_final.gds
REPORT_DIR := $(BUILD_DIR)/reports
STITCH_CHAINS := $(REPORT_DIR)/3_scan_chains.txt
SCAN_CHAINS := $(REPORT_DIR)/4_scan_chains.txt
DIGEST_DIR := $(BUILD_DIR)/digests
LOG_DIR := $(BUILD_DIR)/logs

# flow scripts of a stage: the stage, the settings and every flow script that these name, three deep
stage_scripts = $(sort flow/$(1).tcl $(shell files="flow/settings.tcl flow/$(1).tcl"; \
  for depth in 1 2 3; do files="$$files $$(grep -ho 'flow/[A-Za-z0-9_]*\.tcl' $$files 2>/dev/null)"; done; \
  ls -1 $$files 2>/dev/null))

# Rewrite the digest of a stage's inputs only when their content changes. The stage
# behind it then reruns on new content, not on new dates.
define update_digest
	@mkdir -p $(@D) $(LOG_DIR)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "digest: $(@F) changed"; fi
endef

.PHONY: all ci test bench synth floorplan place check_floorplan early equivalence equivalence_synth clean FORCE
.PHONY: stitch cts route gds check_layout equivalence_final
.PHONY: signoff design_ratios_synth equivalence_stitch check_floorplan_final scan_shift xprop clock_skew design_ratios power_ratios
.PHONY: reset_paths_synth reset_paths long_swath bank_proof hold_buffers hold_estimate
.PHONY: eco

all: place

ci: test bench bank_proof long_swath synth reset_paths_synth floorplan place stitch check_floorplan early \
  equivalence_stitch design_ratios_synth

# closing ECO of the routed layout, set before the stage rules that read it
# The route stage writes 6_routed.odb, and the ECO stage applies the committed
# change file for the last timing violations to make 6_final.odb. The file
# names instances and nets of the routed database that the flow makes at 8
# threads, and the stage stops on any name that it does not find, and on any
# expect line of the file that the database does not meet.
CLOSE_CHANGE := flow/close.eco

include tools/tools.mk

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DB)

place: $(PLACE_DB)

stitch: $(STITCH_DB) $(REPORT_DIR)/3_stitch.png

cts: $(CTS_DB) $(REPORT_DIR)/4_cts.png

route: $(FINAL_DB) $(REPORT_DIR)/6_final.png $(REPORT_DIR)/bank_branch.png

gds: $(FINAL_GDS)

# views for the chip integrator, each read back into a report
.PHONY: handoff
HANDOFF_VIEWS := $(addprefix $(BUILD_DIR)/handoff/$(DESIGN),.gds .v .lef .spef _func.sdc _func_fast.sdc _shift.sdc _SS.lib _FF.lib) \
  $(addprefix $(BUILD_DIR)/handoff/power/,full.saif half.saif idle.saif full_fast.saif full.power.rpt half.power.rpt idle.power.rpt \
  full_fast.power.rpt groups.rpt)

handoff: $(HANDOFF_VIEWS) $(REPORT_DIR)/handoff_views.rpt $(REPORT_DIR)/handoff_timing.rpt

$(addprefix $(BUILD_DIR)/handoff/$(DESIGN),.gds .v): $(BUILD_DIR)/handoff/$(DESIGN).%: $(BUILD_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@
	cmp $< $@
	@echo "handoff: wrote $@"

# reference model tests
test:
	@echo "test: reference model"
	python3 -m pytest -q tests/model

# testbench on the RTL, judged by sign-off
bench:
	@echo "bench: design description, testbench runs, mutants and coverage"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/$(DESIGN).bench -j $(THREADS)

# swaths at and one line over the range of the line field
long_swath:
	@echo "long_swath: swaths of 65,536 and 65,537 lines"
	tb/run_long_swath

# the bank schedule check of every SRAM bank, proved with scan_en free, then
# seen to fail on a pipeline without its framing error guard
bank_proof:
	@echo "bank_proof: bank schedule check in every mode and across scan shift"
	BUILD_DIR=$(BUILD_DIR) scripts/bank_schedule_proof
	BUILD_DIR=$(BUILD_DIR) scripts/bank_schedule_proof -fault abort_guard

# floorplan and scan targets on the placed and stitched design
check_floorplan: $(STITCH_DEF)
	@echo "check_floorplan: placed and stitched design against the floorplan and scan targets"
	scripts/check_floorplan $(STITCH_DEF)

# constraints and taps on the placed and stitched design
early: $(STITCH_DEF)
	@echo "early: constraints and taps of $(STITCH_DEF), at both grades"
	signoff run $(SIGNOFF_CONFIG) --early $(STITCH_DEF) --out $(SIGNOFF_DIR)/$(DESIGN).early -j $(THREADS)
	signoff run $(FAST_SIGNOFF_CONFIG) --early $(STITCH_DEF) --out $(SIGNOFF_DIR)/$(DESIGN)_fast.early -j $(THREADS)

# gated flops and SLVT share of the synthesized netlist
design_ratios_synth: $(SYNTH_NETLIST)
	@echo "design_ratios_synth: gated flops and SLVT share of $(SYNTH_NETLIST)"
	scripts/design_ratios $(SYNTH_NETLIST)

# reset ports of the synthesized netlist, each into its synchronizer alone
reset_paths_synth: $(SYNTH_NETLIST)
	@echo "reset_paths_synth: reset ports of $(SYNTH_NETLIST)"
	scripts/reset_paths $(SYNTH_NETLIST)

# layout pictures of the later stages
$(REPORT_DIR)/%.png: $(BUILD_DIR)/%.def flow/images.tcl flow/settings.tcl
	@echo "images: $@"
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$* openroad -exit -no_init -no_splash flow/images.tcl \
	  2>&1 | tee $(LOG_DIR)/images_$*.log

# the bank clock branch over the routed layout
$(REPORT_DIR)/bank_branch.png: $(FINAL_DEF) flow/branch_image.tcl flow/settings.tcl
	@echo "images: $@"
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/branch_image.tcl \
	  2>&1 | tee $(LOG_DIR)/images_bank_branch.log

# GDS of the routed design, merged with the kit's cells
PYTHON_EXE ?= python3
GDS_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout; print("klayout", klayout.__version__)')

$(DIGEST_DIR)/gds: $(FINAL_DEF) flow/gds.py FORCE
	$(call update_digest,$(GDS_VERSION))

$(FINAL_GDS): $(DIGEST_DIR)/gds
	@echo "gds: $(FINAL_GDS)"
	$(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOG_DIR)/6_gds.log

# timing, trees, routing and grid of the final layout, judged by sign-off
check_layout: $(FINAL_DEF) $(FINAL_GDS)
	@echo "check_layout: $(FINAL_DEF)"
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks,routing,placement,macros,grid \
	  --out $(SIGNOFF_DIR)/$(DESIGN).layout -j $(THREADS)

# the project's own checks on the final layout
FINAL_SPEF := $(BUILD_DIR)/handoff/$(DESIGN).spef
OWN_CHECKS := check_floorplan_final scan_shift xprop reset_paths clock_skew hold_buffers design_ratios power_ratios

check_floorplan_final: $(FINAL_DEF)
	@echo "check_floorplan_final: routed design against the floorplan and scan targets"
	scripts/check_floorplan $(FINAL_DEF)

scan_shift: $(FINAL_NETLIST) $(SCAN_CHAINS)
	@echo "scan_shift: every chain of $(FINAL_NETLIST)"
	scripts/scan_shift_check -work $(BUILD_DIR)/scan_shift $(FINAL_NETLIST) $(SCAN_CHAINS)

xprop:
	@echo "xprop: four-state reset check"
	scripts/xprop_check

reset_paths: $(FINAL_NETLIST)
	@echo "reset_paths: reset ports of $(FINAL_NETLIST)"
	scripts/reset_paths $(FINAL_NETLIST)

clock_skew: $(FINAL_DEF) $(FINAL_SPEF)
	@echo "clock_skew: insertion delay and skew of $(FINAL_DEF), with the limits on the clk skew at the registers"
	scripts/clock_skew -report $(REPORT_DIR)/clock_skew.rpt $(FINAL_DEF) $(FINAL_SPEF)

# hold buffers by what they protect, at most 1,000, and the SRAM clock lead within its bounds, with the
# bank gates' enable slack at the fast grade's period, which binds the upper bound
hold_buffers: $(FINAL_DEF) $(FINAL_SPEF) $(CLOSE_CHANGE)
	@echo "hold_buffers: hold buffers by source and class, at most 1,000, and SRAM clock lead of $(FINAL_DEF)"
	CLK_PERIOD=$(FAST_CLK_PERIOD) scripts/hold_buffers -def $(FINAL_DEF) -spef $(FINAL_SPEF) -eco $(CLOSE_CHANGE) \
	  -out $(REPORT_DIR)/hold_buffers.rpt

# the flow's hold slack at global route and on the final layout against the fast grade's sign-off,
# on the worst hold ends of func, for the margin of hold repair
hold_estimate: $(FINAL_DB)
	@echo "hold_estimate: flow hold slack of $(FINAL_DB) against sign-off"
	scripts/hold_estimate --flow $(REPORT_DIR)/5_groute_hold_ends.txt --flow $(REPORT_DIR)/6_final_hold_ends.txt \
	  --signoff $(SIGNOFF_DIR)/$(DESIGN)_fast/timing/func --out $(REPORT_DIR)/hold_estimate.rpt

design_ratios: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	@echo "design_ratios: gated flops and SLVT share"
	scripts/design_ratios $(SYNTH_NETLIST)
	scripts/design_ratios $(FINAL_NETLIST)

# Power is measured once a layout, for the hand-off and for power_ratios, which judges the reports.
POWER_DIR := $(BUILD_DIR)/power
POWER_WORKLOADS := full half idle
POWER_FILES := $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/activity/$(workload).saif \
  $(POWER_DIR)/reports/$(workload).power.rpt) $(POWER_DIR)/reports/groups.rpt \
  $(POWER_DIR)/activity/full_fast.saif $(POWER_DIR)/reports/full_fast.power.rpt
POWER_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_SOURCES := scripts/power_ratios scripts/power_ratios.tcl scripts/saif_window scripts/saif_scale tools/two_state tools/layout_script flow/settings.tcl \
  constraints/func.sdc design.json rtl/guimbard_drc_pkg.sv $(POWER_BENCH_FILES) $(wildcard tests/power/*) \
  $(foreach workload,$(POWER_WORKLOADS),$(wildcard tests/cases/$(workload)/*))
POWER_VERSION = $(PNR_VERSION) $(SIM_VERSION)

$(DIGEST_DIR)/power: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) $(POWER_SOURCES) FORCE
	$(call update_digest,$(POWER_VERSION))

$(POWER_FILES) &: $(DIGEST_DIR)/power
	@echo "power: activity and reports of $(FINAL_DEF)"
	scripts/power_ratios -step measure -def $(FINAL_DEF) -netlist $(FINAL_NETLIST) -spef $(FINAL_SPEF) \
	  -out $(POWER_DIR) 2>&1 | tee $(LOG_DIR)/power.log

$(BUILD_DIR)/handoff/power/%.saif: $(POWER_DIR)/activity/%.saif
	@mkdir -p $(@D)
	cp $< $@
	@echo "handoff: wrote $@"

$(BUILD_DIR)/handoff/power/%.rpt: $(POWER_DIR)/reports/%.rpt
	@mkdir -p $(@D)
	cp $< $@
	@echo "handoff: wrote $@"

power_ratios: $(POWER_FILES)
	@echo "power_ratios: idle and half against full load on $(FINAL_DEF)"
	scripts/power_ratios -step judge -out $(POWER_DIR)

# ECO on the routed layout. A change file (ECO_CHANGE) lists the cells to add
# and remove and the pins to connect, with expect lines that tie each name the
# flow generated to a pin, cell or input port; scripts/eco_patch derives one
# from the final netlist and a new synthesis. The stage reads the final
# database and writes the ECO's database, DEF and netlist into ECO_BUILD.
ECO_CHANGE ?=
ECO_BUILD := $(BUILD_DIR)/eco
ECO_LIBERTY := $(wildcard $(LIB_DIR)/*_SS_nldm_*.lib*) $(LIB_DIR)/fakeram7_256x256.lib

# the ECO stage, with its tool commands
include tools/eco.mk

eco: $(ECO_BUILD)/6_final.odb

# each sign-off run writes its verdict, so that one that fails stops no other
# The verdict file holds the command's own last SIGNOFF line, since OPEN and
# PARTIAL exit 0 like PASS.
define signoff_run
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/$(1).failed $(SIGNOFF_DIR)/$(1).verdict
	($(2)) 2>&1 | tee $(SIGNOFF_DIR)/$(1).log || touch $(SIGNOFF_DIR)/$(1).failed
	grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_DIR)/$(1).log | tail -n 1 > $(SIGNOFF_DIR)/$(1).verdict \
	  || echo "SIGNOFF (no verdict line in $(SIGNOFF_DIR)/$(1).log)" > $(SIGNOFF_DIR)/$(1).verdict
endef

.PHONY: signoff_main signoff_fast

signoff_main:
	$(call signoff_run,$@,signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$(DESIGN) -j $(SIGNOFF_THREADS))

signoff_fast:
	$(call signoff_run,$@,signoff run $(FAST_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$(DESIGN)_fast -j $(SIGNOFF_THREADS))

# the whole sign-off: the command at both grades, then every own check, each
# run even if one fails
# SIGNOFF_JOBS runs that many sign-off configurations side by side, each with
# SIGNOFF_THREADS threads (THREADS unless set). SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 1
SIGNOFF_THREADS ?= $(THREADS)
signoff: gds handoff
	@echo "signoff: $(SIGNOFF_CONFIG) and $(FAST_SIGNOFF_CONFIG)"
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff_main signoff_fast
	failed=""; \
	verdicts=""; \
	open=""; \
	for run in signoff_main signoff_fast; do \
	  verdict=$$(cat "$(SIGNOFF_DIR)/$$run.verdict" 2>/dev/null || echo "SIGNOFF (no verdict file for $$run)"); \
	  echo "signoff: $$run: $$verdict"; \
	  verdicts="$$verdicts$${verdicts:+, }$${verdict%%:*}"; \
	  if [ -e "$(SIGNOFF_DIR)/$$run.failed" ]; then failed="$$failed $$run"; continue; fi; \
	  case "$$verdict" in \
	    "SIGNOFF PASS "*) ;; \
	    "SIGNOFF OPEN "* | "SIGNOFF PARTIAL "*) open="$$open $$run";; \
	    *) failed="$$failed $$run";; \
	  esac; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory hold_estimate || failed="$$failed hold_estimate"; \
	if [ -n "$$failed" ]; then echo "signoff: $$verdicts; failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: $$verdicts; not signed off:$$open; every own check passed"; exit 0; fi; \
	echo "signoff: $$verdicts; the command and every own check passed"

clean:
	rm -rf $(BUILD_DIR) $(SIGNOFF_DIR)/$(DESIGN).bench $(SIGNOFF_DIR)/$(DESIGN).early $(SIGNOFF_DIR)/$(DESIGN)_fast.early \
	  $(SIGNOFF_DIR)/$(DESIGN).layout

FORCE:
