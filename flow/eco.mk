# ==============================================================================
# eco.mk
# Timing ECO stage on the routed htt_tunnel
# ==============================================================================

.PHONY: eco

ECO_DIR          := build/eco

# Targets in ns (setup at ss, hold at ss and ff) and the most rounds. Empty
# values take the route stage's margins and three rounds.
ECO_SETUP_TARGET ?=
ECO_HOLD_TARGET  ?=
ECO_ROUNDS       ?=

# ------------------------------------------------------------------------------
# ECO: sizing and buffering, incremental route, fill, extraction, timing
# ------------------------------------------------------------------------------

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/htt_tunnel.odb
$(ECO_DIR)/inputs.sha: STAGE_COMMAND = $(PNR_RUN) flow/eco.tcl $(shell $(PNR_VERSION)) \
    setup=$(ECO_SETUP_TARGET) hold=$(ECO_HOLD_TARGET) rounds=$(ECO_ROUNDS)
$(ECO_DIR)/inputs.sha: STAGE_INPUTS = $(ROUTE_DIR)/inputs.sha flow/settings.tcl flow/eco.tcl \
    scripts/clock_report.tcl $(FUNC_SDC) constraints/common.sdc $(wildcard flow/layer_rc.tcl) \
    $(wildcard tools/route_options.tcl)

# The stamp is written only when the targets are met, so a miss runs again
$(ECO_DIR)/done: $(ECO_DIR)/inputs.sha
	rm -rf $@ $(ECO_DIR)/round_*
	rm -f $(ECO_DIR)/htt_tunnel.* $(ECO_DIR)/*.rpt $(ECO_DIR)/clock_report.txt $(ECO_DIR)/summary.txt
	ECO_DIR=$(ECO_DIR) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	    ECO_ROUNDS=$(ECO_ROUNDS) $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log
	grep -E 'DRT-019[59]' $(ECO_DIR)/eco.log > $(ECO_DIR)/drc_iterations.txt || true
	LAYOUT_DEF=$(ECO_DIR)/htt_tunnel.def LAYOUT_PICTURE=$(ECO_DIR)/htt_tunnel.png \
	    $(PICTURE_RUN) > $(ECO_DIR)/picture.log 2>&1
	touch $@

eco: $(ECO_DIR)/done

# ------------------------------------------------------------------------------
# GDS of the final layout
# ------------------------------------------------------------------------------

$(ECO_DIR)/htt_tunnel.gds: $(ECO_DIR)/done flow/gds.py
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd kit=$(SETUP_DIR)/kit.tcl \
	    -rd lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    -rd def_file=$(ECO_DIR)/htt_tunnel.def -rd gds_file=$@ 2>&1 | tee $(ECO_DIR)/gds.log
