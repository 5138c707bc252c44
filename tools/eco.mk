# ECO stage of release 2.1

# The stage reads release 2.0's final database and the netlist change, and
# writes the ECO's final database, DEF and netlist into the patched copy's
# build folder. It takes over release 2.0's scan chain report and stitched
# DEF, since the ECO touches no chain, and keeps release 2.0's final DEF as
# the start that sign-off compares with, and its final netlist for the fault
# that the netlist change's check must catch.
$(DIGEST_DIR)/eco_layout: $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(STITCH_DEF) $(SCAN_CHAINS) $(ECO_PATCH_FILE) $(SDC_FILES) \
  $(call stage_scripts,eco) FORCE
	$(call update_digest,$(PNR_VERSION) $(STAGE_ENV))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(DIGEST_DIR)/eco_layout
	@echo "eco: $(ECO_BUILD)/6_final.odb from $(FINAL_DB)"
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/frozen $(ECO_BUILD)/logs
	cp $(SCAN_CHAINS) $(ECO_BUILD)/reports/4_scan_chains.txt
	cp $(STITCH_DEF) $(ECO_BUILD)/3_stitch.def
	cp $(FINAL_DEF) $(ECO_BUILD)/frozen/6_final.def
	cp $(FINAL_NETLIST) $(ECO_BUILD)/frozen/6_final.v
	ECO_START=$(FINAL_DB) ECO_PATCH=$(ECO_PATCH_FILE) BUILD_DIR=$(ECO_BUILD) $(STAGE_ENV) $(PNR) flow/eco.tcl \
	  2>&1 | tee $(ECO_BUILD)/logs/6_eco.log
