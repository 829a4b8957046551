# ==============================================================================
# release.mk
# Flow release for the parts that follow
# ==============================================================================

.PHONY: flow_release

# Collects what a following part takes from this block: the set-up built from
# the kit, the cell lists, the SRAM LEFs with their measured antenna figures,
# the layer RC (the adopted fit, or the best one with
# its report when none was adopted) and the stage margins with the drift
# behind them. It reads what make signoff has built and rebuilds nothing, so
# a missing result fails.
FLOW_RELEASE_DIR := build/flow_release

flow_release: $(SETUP_DIR)/done $(MACRO_ANTENNA_DIR)/done
	rm -rf $(FLOW_RELEASE_DIR)
	mkdir -p $(FLOW_RELEASE_DIR)/setup $(FLOW_RELEASE_DIR)/cells $(FLOW_RELEASE_DIR)/macro_antenna \
	    $(FLOW_RELEASE_DIR)/layer_rc $(FLOW_RELEASE_DIR)/margins
	cp flow/setup.tcl $(SETUP_DIR)/kit.tcl $(SETUP_DIR)/*.lib $(SETUP_DIR)/*.lef $(SETUP_DIR)/*.tlef \
	    $(FLOW_RELEASE_DIR)/setup/
	cp flow/cells/*.txt flow/cells/cells.tcl flow/cells/npc_pairs.py $(FLOW_RELEASE_DIR)/cells/
	cp flow/macro_antenna.py $(MACRO_ANTENNA_LEF) $(MACRO_ANTENNA_DIR)/*.antenna.txt $(FLOW_RELEASE_DIR)/macro_antenna/
	test -s $(LAYER_RC_DIR)/fit_report.txt
	cp $(LAYER_RC_DIR)/fit_report.txt $(FLOW_RELEASE_DIR)/layer_rc/
	if [ -f flow/layer_rc.tcl ]; then cp flow/layer_rc.tcl $(FLOW_RELEASE_DIR)/layer_rc/; \
	else cp $(LAYER_RC_DIR)/layer_rc*.tcl $(FLOW_RELEASE_DIR)/layer_rc/; fi
	test -s $(STAGE_SLACK_DIR)/drift.txt
	cp $(STAGE_SLACK_DIR)/drift.txt scripts/stage_slack.tcl scripts/stage_drift.tcl $(STAGE_DRIFT_RUNS) \
	    $(FLOW_RELEASE_DIR)/margins/
	grep -E '^set (place|cts|groute|route)_setup_margin' flow/settings.tcl > $(FLOW_RELEASE_DIR)/margins/margins.tcl
	test -s $(FLOW_RELEASE_DIR)/margins/margins.tcl
	ls -R $(FLOW_RELEASE_DIR)
