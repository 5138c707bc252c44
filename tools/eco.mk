# ECO stage on the routed layout

# The stage reads the final database and the change file ECO_CHANGE, and
# writes the ECO's final database, DEF and netlist into ECO_BUILD, with the
# final DEF and netlist that it started from under frozen/ for sign-off's
# comparison.
$(DIGEST_DIR)/eco_layout: $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(ECO_CHANGE) $(SDC_FILES) $(call stage_scripts,eco) FORCE
	@if [ -z "$(ECO_CHANGE)" ]; then echo "eco: set ECO_CHANGE to a change file (scripts/eco_patch writes one)"; exit 1; fi
	$(call update_digest,$(PNR_VERSION) $(STAGE_ENV) $(ECO_CHANGE))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(DIGEST_DIR)/eco_layout
	@echo "eco: $(ECO_BUILD)/6_final.odb from $(FINAL_DB) and $(ECO_CHANGE)"
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/frozen $(ECO_BUILD)/logs
	cp $(FINAL_DEF) $(ECO_BUILD)/frozen/6_final.def
	cp $(FINAL_NETLIST) $(ECO_BUILD)/frozen/6_final.v
	ECO_START=$(FINAL_DB) ECO_PATCH=$(ECO_CHANGE) BUILD_DIR=$(ECO_BUILD) $(STAGE_ENV) $(PNR) flow/eco.tcl \
	  2>&1 | tee $(ECO_BUILD)/logs/6_eco.log
