# Tool commands of the guimbard-drc flow

SYNTH_VERSION := $(shell gatesyn --version)
PNR_VERSION := $(shell laypnr --version)
EQUIV_VERSION := $(shell eqcheck --version)
SIM_VERSION := $(shell poppy --version)

PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_DIR := $(BUILD_DIR)/eqcheck

# The stages read the functional constraints at the fast grade's period with
# scan_en free. Hold repair brings the ends that miss the hold margin up to it
# and pads none that meet it (-hold_missed_only of laypnr's repair_timing).
STAGE_ENV := CLK_PERIOD=$(FAST_CLK_PERIOD) SDC_FUNC=constraints/func.sdc FREE_SCAN_ENABLE=1 HOLD_REPAIR_ARGS=-hold_missed_only

# Liberty of every cell that a netlist of the flow may hold
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(LIB_DIR)/fakeram7_256x256.lib
comma := ,
space := $(subst ,, )
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))')))

# synthesis
$(DIGEST_DIR)/synth: design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl FORCE
	$(call update_digest,$(SYNTH_VERSION) CLK_PERIOD=$(FAST_CLK_PERIOD))

$(SYNTH_NETLIST): $(DIGEST_DIR)/synth
	@echo "synth: $(SYNTH_NETLIST)"
	CLK_PERIOD=$(FAST_CLK_PERIOD) gatesyn tools/synth.tcl 2>&1 | tee $(LOG_DIR)/1_synth.log

# floorplan
$(DIGEST_DIR)/floorplan: $(SYNTH_NETLIST) $(SDC_FILES) $(call stage_scripts,floorplan) FORCE
	$(call update_digest,$(PNR_VERSION) $(STAGE_ENV))

$(FLOORPLAN_DB) $(BUILD_DIR)/2_floorplan.def &: $(DIGEST_DIR)/floorplan
	@echo "floorplan: $(FLOORPLAN_DB)"
	$(STAGE_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

# placement
$(DIGEST_DIR)/place: $(FLOORPLAN_DB) $(SDC_FILES) $(call stage_scripts,place) FORCE
	$(call update_digest,$(PNR_VERSION) $(STAGE_ENV))

$(PLACE_DB) $(PLACE_DEF) &: $(DIGEST_DIR)/place
	@echo "place: $(PLACE_DB)"
	$(STAGE_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log

# scan stitching
$(DIGEST_DIR)/stitch: $(PLACE_DB) $(SDC_FILES) $(call stage_scripts,stitch) FORCE
	$(call update_digest,$(PNR_VERSION) $(STAGE_ENV))

$(STITCH_DB) $(STITCH_DEF) $(STITCH_CHAINS) &: $(DIGEST_DIR)/stitch
	@echo "stitch: $(STITCH_DB)"
	$(STAGE_ENV) $(PNR) flow/stitch.tcl 2>&1 | tee $(LOG_DIR)/3_stitch.log

# clock trees
$(DIGEST_DIR)/cts: $(STITCH_DB) $(STITCH_CHAINS) $(SDC_FILES) $(call stage_scripts,cts) FORCE
	$(call update_digest,$(PNR_VERSION) $(STAGE_ENV))

$(CTS_DB) $(CTS_DEF) $(SCAN_CHAINS) &: $(DIGEST_DIR)/cts
	@echo "cts: $(CTS_DB)"
	$(STAGE_ENV) $(PNR) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log

# routing, fill and the final database
$(DIGEST_DIR)/route: $(CTS_DB) $(SDC_FILES) $(call stage_scripts,route) FORCE
	$(call update_digest,$(PNR_VERSION) $(STAGE_ENV))

$(ROUTE_DB) $(BUILD_DIR)/5_route.def $(ROUTED_DB) $(BUILD_DIR)/6_routed.def $(BUILD_DIR)/6_routed.v &: $(DIGEST_DIR)/route
	@echo "route: $(ROUTED_DB)"
	$(STAGE_ENV) $(PNR) flow/route.tcl 2>&1 | tee $(LOG_DIR)/5_route.log

# closing ECO: the committed change file on the routed database
$(DIGEST_DIR)/close: $(ROUTED_DB) $(CLOSE_CHANGE) $(SDC_FILES) $(call stage_scripts,eco) FORCE
	$(call update_digest,$(PNR_VERSION) $(STAGE_ENV))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(DIGEST_DIR)/close
	@echo "close: $(FINAL_DB) from $(ROUTED_DB) and $(CLOSE_CHANGE)"
	ECO_START=$(ROUTED_DB) ECO_PATCH=$(CLOSE_CHANGE) $(STAGE_ENV) $(PNR) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/6_close.log

# equivalence references from the RTL, the second without the scan outputs
$(DIGEST_DIR)/reference: design.json $(RTL_FILES) FORCE
	$(call update_digest,$(SYNTH_VERSION))

$(EQUIV_DIR)/ref/rtl.v $(EQUIV_DIR)/ref/rtl_scan.v &: $(DIGEST_DIR)/reference
	@echo "eqcheck: references from $(words $(RTL_FILES)) RTL files"
	@mkdir -p $(EQUIV_DIR)/ref
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-assertions \
	  --findings $(EQUIV_DIR)/ref/rtl.findings -o $(EQUIV_DIR)/ref/rtl.v $(RTL_FILES)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-assertions \
	  --remove-port scan_out -o $(EQUIV_DIR)/ref/rtl_scan.v $(RTL_FILES)

# placed netlist, and a copy without the scan outputs
$(DIGEST_DIR)/place_netlist: $(PLACE_DB) tools/eqcheck_netlist.tcl FORCE
	$(call update_digest,$(PNR_VERSION))

$(BUILD_DIR)/3_place.v $(EQUIV_DIR)/place/netlist.v &: $(DIGEST_DIR)/place_netlist
	@echo "eqcheck: netlists of $(PLACE_DB)"
	@mkdir -p $(EQUIV_DIR)/place
	$(PNR) tools/eqcheck_netlist.tcl 2>&1 | tee $(LOG_DIR)/3_place_netlist.log

# stitched netlist without the scan outputs
$(DIGEST_DIR)/stitch_netlist: $(STITCH_DB) tools/eqcheck_netlist.tcl FORCE
	$(call update_digest,$(PNR_VERSION))

$(EQUIV_DIR)/stitch/netlist.v: $(DIGEST_DIR)/stitch_netlist
	@echo "eqcheck: netlist of $(STITCH_DB)"
	@mkdir -p $(EQUIV_DIR)/stitch
	NETLIST_STAGE=3_stitch EQUIV_JOB=stitch $(PNR) tools/eqcheck_netlist.tcl 2>&1 | tee $(LOG_DIR)/3_stitch_netlist.log

# final netlist without the scan outputs
$(DIGEST_DIR)/final_netlist: $(FINAL_DB) tools/eqcheck_netlist.tcl FORCE
	$(call update_digest,$(PNR_VERSION))

$(EQUIV_DIR)/final/netlist.v: $(DIGEST_DIR)/final_netlist
	@echo "eqcheck: netlist of $(FINAL_DB)"
	@mkdir -p $(EQUIV_DIR)/final
	NETLIST_STAGE=6_final EQUIV_JOB=final $(PNR) tools/eqcheck_netlist.tcl 2>&1 | tee $(LOG_DIR)/6_final_netlist.log

# Each job runs in the real build folder, with every input one folder below it,
# because eqcheck refuses paths through the build link and inputs in its own folder.
define equivalence_job
	@mkdir -p $(EQUIV_DIR)/$(1)
	@sed -e 's|@REFERENCE@|$(patsubst $(BUILD_DIR)/%,%,$(2))|g' \
	    -e 's|@NETLIST@|$(patsubst $(BUILD_DIR)/%,%,$(3))|g' \
	    -e 's|@TOP@|$(DESIGN)|g' \
	    -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|g" \
	    -e 's|@CONSTANTS@|$(4)|g' \
	    -e 's|@HINTS@|synth/stages|g' \
	    -e 's|@JOB@|eqcheck/$(1)|g' \
	    -e 's|@THREADS@|$(THREADS)|g' tools/eqcheck.yaml > $(EQUIV_DIR)/$(1)/job.yaml
	@rm -f $@
	@echo "eqcheck: $(3) against the RTL"
	cd $(realpath $(BUILD_DIR)) && eqcheck --config eqcheck/$(1)/job.yaml
	@echo "$(1)" > $@
endef

$(DIGEST_DIR)/eqcheck_synth: $(EQUIV_DIR)/ref/rtl.v $(SYNTH_NETLIST) tools/eqcheck.yaml FORCE
	$(call update_digest,$(EQUIV_VERSION))

$(EQUIV_DIR)/synth/pass: $(DIGEST_DIR)/eqcheck_synth
	$(call equivalence_job,synth,$(EQUIV_DIR)/ref/rtl.v,$(SYNTH_NETLIST),)

$(DIGEST_DIR)/eqcheck_place: $(EQUIV_DIR)/ref/rtl_scan.v $(EQUIV_DIR)/place/netlist.v tools/eqcheck.yaml FORCE
	$(call update_digest,$(EQUIV_VERSION))

$(EQUIV_DIR)/place/pass: $(DIGEST_DIR)/eqcheck_place
	$(call equivalence_job,place,$(EQUIV_DIR)/ref/rtl_scan.v,$(EQUIV_DIR)/place/netlist.v,scan_en: 0)

$(DIGEST_DIR)/eqcheck_final: $(EQUIV_DIR)/ref/rtl_scan.v $(EQUIV_DIR)/final/netlist.v tools/eqcheck.yaml FORCE
	$(call update_digest,$(EQUIV_VERSION))

$(EQUIV_DIR)/final/pass: $(DIGEST_DIR)/eqcheck_final
	$(call equivalence_job,final,$(EQUIV_DIR)/ref/rtl_scan.v,$(EQUIV_DIR)/final/netlist.v,scan_en: 0)

$(DIGEST_DIR)/eqcheck_stitch: $(EQUIV_DIR)/ref/rtl_scan.v $(EQUIV_DIR)/stitch/netlist.v tools/eqcheck.yaml FORCE
	$(call update_digest,$(EQUIV_VERSION))

$(EQUIV_DIR)/stitch/pass: $(DIGEST_DIR)/eqcheck_stitch
	$(call equivalence_job,stitch,$(EQUIV_DIR)/ref/rtl_scan.v,$(EQUIV_DIR)/stitch/netlist.v,scan_en: 0)

equivalence_stitch: $(EQUIV_DIR)/stitch/pass

equivalence_synth: $(EQUIV_DIR)/synth/pass

equivalence: $(EQUIV_DIR)/place/pass

equivalence_final: $(EQUIV_DIR)/final/pass

# hand-off views, one step a session and one corner a timing model
HANDOFF_DIR := $(BUILD_DIR)/handoff

$(DIGEST_DIR)/handoff: $(FINAL_DB) $(SDC_FILES) $(call stage_scripts,handoff) FORCE
	$(call update_digest,$(PNR_VERSION))

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).spef $(BUILD_DIR)/handoff_straps.txt &: $(DIGEST_DIR)/handoff
	@echo "handoff: abstract and parasitics of $(FINAL_DB)"
	HANDOFF_STEP=layout $(PNR) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_layout.log

$(HANDOFF_DIR)/$(DESIGN)_func_fast.sdc: $(HANDOFF_DIR)/$(DESIGN).spef
	@echo "handoff: func constraints at $(FAST_CLK_PERIOD) ps"
	HANDOFF_STEP=constraints HANDOFF_MODE=func_fast CLK_PERIOD=$(FAST_CLK_PERIOD) $(PNR) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_func_fast_sdc.log

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(DESIGN).spef
	@echo "handoff: $* constraints"
	HANDOFF_STEP=constraints HANDOFF_MODE=$* $(PNR) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_$*_sdc.log

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	@echo "handoff: $* timing model"
	HANDOFF_STEP=model HANDOFF_CORNER=$* $(PNR) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_$*_lib.log

# read the views back in fresh sessions
$(REPORT_DIR)/handoff_views.rpt: $(HANDOFF_DIR)/$(DESIGN).lef $(BUILD_DIR)/handoff_straps.txt $(HANDOFF_DIR)/$(DESIGN).v \
  $(HANDOFF_DIR)/$(DESIGN)_SS.lib $(HANDOFF_DIR)/$(DESIGN)_FF.lib
	@echo "handoff: abstract and timing models read back"
	HANDOFF_STEP=check_views $(PNR) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_check_views.log

$(REPORT_DIR)/handoff_timing.rpt: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef \
  $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc
	@echo "handoff: netlist, parasitics and constraints read back"
	HANDOFF_STEP=check_timing $(PNR) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_check_timing.log

# the view check alone, on the views as they stand
.PHONY: check_views
check_views:
	@echo "handoff: abstract and timing models read back"
	HANDOFF_STEP=check_views $(PNR) flow/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_check_views.log
