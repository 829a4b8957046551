# ==============================================================================
# layout.mk
# Layout stages of htt_tunnel, floorplan to global route
# ==============================================================================

.PHONY: floorplan place check_floorplan cts groute

FLOORPLAN_DIR := build/floorplan
PLACE_DIR     := build/place
CTS_DIR       := build/cts
GROUTE_DIR    := build/groute
FUNC_SDC      := constraints/func.sdc
OPENROAD      ?= openroad

# Layout pictures come from the open tool, since the router draws none
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
CONGESTION_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/congestion_picture.tcl

# ------------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, scan flops and power grid
# ------------------------------------------------------------------------------

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/done
$(FLOORPLAN_DIR)/inputs.sha: STAGE_COMMAND = $(PNR_RUN) flow/floorplan.tcl $(shell $(PNR_VERSION))
$(FLOORPLAN_DIR)/inputs.sha: STAGE_INPUTS = $(SETUP_DIR)/inputs.sha $(SYNTH_DIR)/htt_tunnel.v \
    flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl

$(FLOORPLAN_DIR)/htt_tunnel.odb: $(FLOORPLAN_DIR)/inputs.sha
	rm -f $@ $(FLOORPLAN_DIR)/htt_tunnel.def
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log
	LAYOUT_DEF=$(FLOORPLAN_DIR)/htt_tunnel.def LAYOUT_PICTURE=$(FLOORPLAN_DIR)/htt_tunnel.png \
	    $(PICTURE_RUN) > $(FLOORPLAN_DIR)/picture.log 2>&1

floorplan: $(FLOORPLAN_DIR)/htt_tunnel.odb

# ------------------------------------------------------------------------------
# Placement: global placement, scan chains, repair, legalization, timing
# ------------------------------------------------------------------------------

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/htt_tunnel.odb
$(PLACE_DIR)/inputs.sha: STAGE_COMMAND = $(PNR_RUN) flow/place.tcl $(shell $(PNR_VERSION))
$(PLACE_DIR)/inputs.sha: STAGE_INPUTS = $(FLOORPLAN_DIR)/inputs.sha flow/settings.tcl flow/place.tcl \
    flow/scan_stitch.tcl $(FUNC_SDC) constraints/common.sdc $(wildcard flow/layer_rc.tcl)

$(PLACE_DIR)/htt_tunnel.odb: $(PLACE_DIR)/inputs.sha
	rm -f $@ $(PLACE_DIR)/htt_tunnel.def $(PLACE_DIR)/htt_tunnel.v $(PLACE_DIR)/scan_chains.txt
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log
	LAYOUT_DEF=$(PLACE_DIR)/htt_tunnel.def LAYOUT_PICTURE=$(PLACE_DIR)/htt_tunnel.png \
	    $(PICTURE_RUN) > $(PLACE_DIR)/picture.log 2>&1

place: $(PLACE_DIR)/htt_tunnel.odb

# ------------------------------------------------------------------------------
# Clock trees: trees, timing repair at both corners, legalization
# ------------------------------------------------------------------------------

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/htt_tunnel.odb
$(CTS_DIR)/inputs.sha: STAGE_COMMAND = $(PNR_RUN) flow/cts.tcl $(shell $(PNR_VERSION))
$(CTS_DIR)/inputs.sha: STAGE_INPUTS = $(PLACE_DIR)/inputs.sha flow/settings.tcl flow/cts.tcl \
    tools/cts_options.tcl scripts/clock_report.tcl $(FUNC_SDC) constraints/common.sdc $(wildcard flow/layer_rc.tcl)

$(CTS_DIR)/htt_tunnel.odb: $(CTS_DIR)/inputs.sha
	rm -f $@ $(CTS_DIR)/htt_tunnel.def $(CTS_DIR)/htt_tunnel.v
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log
	LAYOUT_DEF=$(CTS_DIR)/htt_tunnel.def LAYOUT_PICTURE=$(CTS_DIR)/htt_tunnel.png \
	    $(PICTURE_RUN) > $(CTS_DIR)/picture.log 2>&1

cts: $(CTS_DIR)/htt_tunnel.odb

# ------------------------------------------------------------------------------
# Global route: routes, congestion and timing on the routes
# ------------------------------------------------------------------------------

$(GROUTE_DIR)/inputs.sha: $(CTS_DIR)/htt_tunnel.odb
$(GROUTE_DIR)/inputs.sha: STAGE_COMMAND = $(PNR_RUN) flow/groute.tcl $(shell $(PNR_VERSION))
$(GROUTE_DIR)/inputs.sha: STAGE_INPUTS = $(CTS_DIR)/inputs.sha flow/settings.tcl flow/groute.tcl \
    scripts/clock_report.tcl $(FUNC_SDC) constraints/common.sdc $(wildcard flow/layer_rc.tcl)

$(GROUTE_DIR)/htt_tunnel.odb: $(GROUTE_DIR)/inputs.sha
	rm -f $@ $(GROUTE_DIR)/htt_tunnel.def $(GROUTE_DIR)/summary.txt
	$(PNR_RUN) flow/groute.tcl 2>&1 | tee $(GROUTE_DIR)/groute.log
	LAYOUT_DEF=$(GROUTE_DIR)/htt_tunnel.def CONGESTION_REPORT=$(GROUTE_DIR)/congestion.rpt \
	    LAYOUT_PICTURE=$(GROUTE_DIR)/congestion.png $(CONGESTION_RUN) > $(GROUTE_DIR)/picture.log 2>&1

groute: $(GROUTE_DIR)/htt_tunnel.odb

# ------------------------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ------------------------------------------------------------------------------

check_floorplan: $(PLACE_DIR)/htt_tunnel.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	    | tee $(PLACE_DIR)/check_floorplan.log
