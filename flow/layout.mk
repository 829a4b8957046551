# ==============================================================================
# layout.mk
# Layout stages of htt_tunnel, floorplan to GDS
# ==============================================================================

.PHONY: floorplan place check_floorplan cts groute route gds

FLOORPLAN_DIR := build/floorplan
PLACE_DIR     := build/place
CTS_DIR       := build/cts
GROUTE_DIR    := build/groute
ROUTE_DIR     := build/route
FUNC_SDC      := constraints/func.sdc
OPENROAD      ?= openroad
KLAYOUT       ?= klayout

# Layout pictures come from the open tool, since the router draws none
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
CONGESTION_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/congestion_picture.tcl

# ------------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, scan flops and power grid
# ------------------------------------------------------------------------------

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/done $(MACRO_ANTENNA_DIR)/done
$(FLOORPLAN_DIR)/inputs.sha: STAGE_COMMAND = $(PNR_RUN) flow/floorplan.tcl $(shell $(PNR_VERSION))$(if $(MACRO_ARRANGEMENT), MACRO_ARRANGEMENT=$(MACRO_ARRANGEMENT))
$(FLOORPLAN_DIR)/inputs.sha: STAGE_INPUTS = $(SETUP_DIR)/inputs.sha $(SYNTH_DIR)/htt_tunnel.v $(MACRO_ANTENNA_LEF) \
    flow/settings.tcl flow/floorplan.tcl flow/macros_rows.tcl flow/macros_edges.tcl \
    flow/scan_swap.tcl flow/pdn.tcl

$(FLOORPLAN_DIR)/htt_tunnel.odb: $(FLOORPLAN_DIR)/inputs.sha
	rm -f $@ $(FLOORPLAN_DIR)/htt_tunnel.def
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log
	LAYOUT_DEF=$(FLOORPLAN_DIR)/htt_tunnel.def LAYOUT_PICTURE=$(FLOORPLAN_DIR)/htt_tunnel.png \
	    $(PICTURE_RUN) > $(FLOORPLAN_DIR)/picture.log 2>&1

floorplan: $(FLOORPLAN_DIR)/htt_tunnel.odb

# ------------------------------------------------------------------------------
# Placement: global placement, scan chains, repair, legalization, timing
# ------------------------------------------------------------------------------

# PLACE_SEED draws another global placement of the same flow
PLACE_SEED ?=

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/htt_tunnel.odb
$(PLACE_DIR)/inputs.sha: STAGE_COMMAND = $(PNR_RUN) flow/place.tcl $(shell $(PNR_VERSION)) seed=$(PLACE_SEED) \
    max=$(MAX_CELLS)
$(PLACE_DIR)/inputs.sha: STAGE_INPUTS = $(FLOORPLAN_DIR)/inputs.sha flow/settings.tcl flow/place.tcl scripts/cell_count.tcl \
    flow/scan_stitch.tcl flow/reset_tree.tcl $(FUNC_SDC) constraints/common.sdc $(wildcard flow/layer_rc.tcl) \
    $(wildcard tools/place_options.tcl)

$(PLACE_DIR)/htt_tunnel.odb: $(PLACE_DIR)/inputs.sha
	rm -f $@ $(PLACE_DIR)/htt_tunnel.def $(PLACE_DIR)/htt_tunnel.v $(PLACE_DIR)/scan_chains.txt
	PLACE_SEED=$(PLACE_SEED) $(PNR_RUN) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log
	$(TCLSH) scripts/cell_count.tcl -max $(MAX_CELLS) $(PLACE_DIR)/htt_tunnel.v $(PLACE_DIR)/cell_count.txt \
	    $(SETUP_SLOW_LIB) $(SETUP_SRAM_LIB)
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
$(GROUTE_DIR)/inputs.sha: STAGE_COMMAND = $(PNR_RUN) flow/groute.tcl $(shell $(PNR_VERSION))$(if $(LONG_NET_LENGTH), LONG_NET_LENGTH=$(LONG_NET_LENGTH))
$(GROUTE_DIR)/inputs.sha: STAGE_INPUTS = $(CTS_DIR)/inputs.sha flow/settings.tcl flow/groute.tcl $(wildcard tools/net_layers.tcl) \
    scripts/clock_report.tcl $(FUNC_SDC) constraints/common.sdc $(wildcard flow/layer_rc.tcl)

$(GROUTE_DIR)/htt_tunnel.odb: $(GROUTE_DIR)/inputs.sha
	rm -f $@ $(GROUTE_DIR)/htt_tunnel.def $(GROUTE_DIR)/summary.txt
	$(PNR_RUN) flow/groute.tcl 2>&1 | tee $(GROUTE_DIR)/groute.log
	LAYOUT_DEF=$(GROUTE_DIR)/htt_tunnel.def CONGESTION_REPORT=$(GROUTE_DIR)/congestion.rpt \
	    LAYOUT_PICTURE=$(GROUTE_DIR)/congestion.png $(CONGESTION_RUN) > $(GROUTE_DIR)/picture.log 2>&1

groute: $(GROUTE_DIR)/htt_tunnel.odb

# ------------------------------------------------------------------------------
# Detailed route: repair on global routes, antennas, routing, fill, extraction
# ------------------------------------------------------------------------------

# A stopped run goes on with ROUTE_RESUME=detail (from the repaired database)
# or finish (from the routed one).
$(ROUTE_DIR)/inputs.sha: $(GROUTE_DIR)/htt_tunnel.odb
$(ROUTE_DIR)/inputs.sha: STAGE_COMMAND = $(PNR_RUN) flow/route.tcl $(shell $(PNR_VERSION))
$(ROUTE_DIR)/inputs.sha: STAGE_INPUTS = $(GROUTE_DIR)/inputs.sha flow/settings.tcl flow/route.tcl \
    scripts/clock_report.tcl $(FUNC_SDC) constraints/common.sdc $(wildcard flow/layer_rc.tcl) \
    $(wildcard tools/route_options.tcl)

$(ROUTE_DIR)/htt_tunnel.odb: $(ROUTE_DIR)/inputs.sha
	rm -f $@ $(ROUTE_DIR)/htt_tunnel.def $(ROUTE_DIR)/htt_tunnel.v $(ROUTE_DIR)/htt_tunnel.*.spef \
	    $(ROUTE_DIR)/htt_tunnel.gds $(ROUTE_DIR)/summary.txt
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log
	grep -E 'DRT-019[59]' $(ROUTE_DIR)/route.log > $(ROUTE_DIR)/drc_iterations.txt || true
	LAYOUT_DEF=$(ROUTE_DIR)/htt_tunnel.def LAYOUT_PICTURE=$(ROUTE_DIR)/htt_tunnel.png \
	    $(PICTURE_RUN) > $(ROUTE_DIR)/picture.log 2>&1

route: $(ROUTE_DIR)/htt_tunnel.odb

# ------------------------------------------------------------------------------
# GDS: the routed DEF with the cells' and SRAMs' layouts
# ------------------------------------------------------------------------------

$(ROUTE_DIR)/htt_tunnel.gds: $(ROUTE_DIR)/htt_tunnel.odb flow/gds.py
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd kit=$(SETUP_DIR)/kit.tcl \
	    -rd lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    -rd def_file=$(ROUTE_DIR)/htt_tunnel.def -rd gds_file=$@ 2>&1 | tee $(ROUTE_DIR)/gds.log

gds: $(ROUTE_DIR)/htt_tunnel.gds

# ------------------------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ------------------------------------------------------------------------------

check_floorplan: $(PLACE_DIR)/htt_tunnel.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	    | tee $(PLACE_DIR)/check_floorplan.log

# ------------------------------------------------------------------------------
# Picture for the README, from the routed design
# ------------------------------------------------------------------------------

.PHONY: picture
picture: $(ROUTE_DIR)/htt_tunnel.odb
	LAYOUT_DEF=$(ROUTE_DIR)/htt_tunnel.def LAYOUT_PICTURE=doc/layout.png LAYOUT_WIDTH=720 \
	    $(PICTURE_RUN) > $(ROUTE_DIR)/readme_picture.log 2>&1

# ------------------------------------------------------------------------------
# Setup slack by stage against the sign-off extraction
# ------------------------------------------------------------------------------

# Reads the stage databases and the sign-off parasitics as they stand, so it
# runs after make route and a whole sign-off run and rebuilds neither. A run
# without sign-off is measured against the route stage's own extraction
# (REFERENCE_SPEF=build/route/htt_tunnel.slow.spef FINAL_DIR=build/route).
# The margins are drawn from this run's drift and the runs listed in
# STAGE_DRIFT_RUNS.
STAGE_SLACK_DIR   := build/stage_slack
STAGE_SLACK_FILES := $(foreach stage,place cts groute route signoff,$(STAGE_SLACK_DIR)/$(stage).csv)
REFERENCE_SPEF    ?= build/signoff/htt_tunnel/parasitics/ss_100C_1v60.spef
STAGE_DRIFT_RUNS  ?= runs/stage_drift.csv

.PHONY: stage_slack
.NOTPARALLEL: stage_slack

$(STAGE_SLACK_DIR)/%.csv: FORCE
	@mkdir -p $(@D)
	rm -f $@
	STAGE=$* OUTPUT=$@ $(PNR_RUN) scripts/stage_slack.tcl 2>&1 | tee $(@D)/$*.log

# The reference is timed in the open tool, as sign-off times it. In the
# router the sign-off SDC procedure counts the port budgets from another
# register, which moved port slack by up to 0.41 ns on the same layout.
$(STAGE_SLACK_DIR)/signoff.csv: FORCE
	@mkdir -p $(@D)
	rm -f $@
	STAGE=signoff OUTPUT=$@ REFERENCE_SPEF=$(REFERENCE_SPEF) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/stage_slack.tcl 2>&1 | tee $(@D)/signoff.log

stage_slack: $(STAGE_SLACK_FILES)
	$(TCLSH) scripts/stage_drift.tcl $(STAGE_SLACK_DIR) $(STAGE_DRIFT_RUNS)

# ------------------------------------------------------------------------------
# Layer RC fitted to extraction on the worst setup paths
# ------------------------------------------------------------------------------

# Reads the routed database and rebuilds no stage. The fit routes the nets
# again globally in its own session and writes nothing back. A fit is kept
# only if it also holds on the global route that its own values give, which
# a second session checks in $(LAYER_RC_DIR)/own_route; otherwise it is
# renamed layer_rc.rejected.tcl. A fit that is kept is copied by hand from
# build/layer_rc/layer_rc.tcl to flow/layer_rc.tcl, which every stage from
# placement on then reads. LAYER_RC_CHECK=FILE judges that file alone.
#
# The sessions end with an error on a miss, so the verdict is read from
# their reports instead. A missing report fails, and a miss passes only as
# pending where signoff/pending lists it.
LAYER_RC_DIR   := build/layer_rc
LAYER_RC_CHECK ?=
LAYER_RC_RUN    = $(PNR_RUN) scripts/layer_rc_fit.tcl 2>&1

.PHONY: layer_rc_fit
layer_rc_fit:
	@mkdir -p $(LAYER_RC_DIR)/own_route
ifneq ($(LAYER_RC_CHECK),)
	rm -f $(LAYER_RC_DIR)/check_report.txt
	LAYER_RC_DIR=$(LAYER_RC_DIR) LAYER_RC_CHECK=$(LAYER_RC_CHECK) $(LAYER_RC_RUN) \
	    | tee $(LAYER_RC_DIR)/layer_rc_check.log || true
	$(TCLSH) scripts/layer_rc_verdict.tcl $(LAYER_RC_DIR)/check_report.txt
else
	rm -f $(LAYER_RC_DIR)/layer_rc.tcl $(LAYER_RC_DIR)/fit_report.txt $(LAYER_RC_DIR)/own_route/check_report.txt
	LAYER_RC_DIR=$(LAYER_RC_DIR) $(LAYER_RC_RUN) | tee $(LAYER_RC_DIR)/layer_rc_fit.log || true
	if [ -f $(LAYER_RC_DIR)/layer_rc.tcl ]; then \
	    LAYER_RC_DIR=$(LAYER_RC_DIR)/own_route LAYER_RC_CHECK=$(LAYER_RC_DIR)/layer_rc.tcl $(LAYER_RC_RUN) \
	        | tee $(LAYER_RC_DIR)/own_route/layer_rc_check.log \
	        || mv -f $(LAYER_RC_DIR)/layer_rc.tcl $(LAYER_RC_DIR)/layer_rc.rejected.tcl; \
	fi
	$(TCLSH) scripts/layer_rc_verdict.tcl $(LAYER_RC_DIR)/fit_report.txt $(LAYER_RC_DIR)/own_route/check_report.txt
endif

# ------------------------------------------------------------------------------
# Channel budget: vertical tracks and crossing nets at each macro row
# ------------------------------------------------------------------------------

BUDGET_DB ?= $(ROUTE_DIR)/htt_tunnel.odb

.PHONY: channel_budget
channel_budget:
	BUDGET_DB=$(BUDGET_DB) BUDGET_REPORT=build/channel_budget.txt $(PNR_RUN) scripts/channel_budget.tcl \
	    2>&1 | tee build/channel_budget.log

# Signal nets on each macro face and ports by die edge, on any stage's database
FACES_DB ?= $(ROUTE_DIR)/htt_tunnel.odb

.PHONY: macro_faces
macro_faces:
	FACES_DB=$(FACES_DB) FACES_REPORT=build/macro_faces.txt $(PNR_RUN) scripts/macro_faces.tcl \
	    2>&1 | tee build/macro_faces.log
