# ==============================================================================
# handoff.mk
# Hand-off views of the routed htt_tunnel
# ==============================================================================

.PHONY: handoff
.NOTPARALLEL: handoff

HANDOFF_DIR     := build/handoff
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/sdc
HANDOFF_LEF     := $(HANDOFF_DIR)/htt_tunnel.lef
HANDOFF_SPEFS   := $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/htt_tunnel_$(corner).spef)
HANDOFF_LIBS    := $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/htt_tunnel_$(corner).lib)
HANDOFF_VIEWS   := $(HANDOFF_LEF) $(HANDOFF_DIR)/htt_tunnel.v $(HANDOFF_SPEFS) $(HANDOFF_LIBS) \
                   $(HANDOFF_DIR)/htt_tunnel.sdc $(HANDOFF_DIR)/htt_tunnel.gds
HANDOFF_RUN     = HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/handoff.tcl

# ------------------------------------------------------------------------------
# Stamp
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/inputs.sha: $(ROUTE_DIR)/htt_tunnel.gds
$(HANDOFF_DIR)/inputs.sha: STAGE_COMMAND = $(HANDOFF_RUN) $(shell $(PNR_VERSION))
$(HANDOFF_DIR)/inputs.sha: STAGE_INPUTS = $(SETUP_DIR)/inputs.sha $(ROUTE_DIR)/htt_tunnel.odb \
    $(ROUTE_DIR)/htt_tunnel.gds flow/settings.tcl flow/handoff.tcl $(FUNC_SDC) constraints/common.sdc

# ------------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ------------------------------------------------------------------------------

$(HANDOFF_LEF): $(HANDOFF_DIR)/inputs.sha
	rm -f $@
	HANDOFF_VIEW=lef $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_DIR)/lef.log
	test -s $@
	grep -q '^MACRO htt_tunnel$$' $@
	grep -q '^    USE SIGNAL ;' $@

$(HANDOFF_DIR)/htt_tunnel.v: $(HANDOFF_DIR)/inputs.sha
	rm -f $@
	HANDOFF_VIEW=netlist $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_DIR)/netlist.log
	test -s $@
	grep -q '^module htt_tunnel' $@

$(HANDOFF_DIR)/htt_tunnel_%.spef: $(HANDOFF_DIR)/inputs.sha
	rm -f $@
	HANDOFF_VIEW=spef HANDOFF_CORNER=$* $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_DIR)/spef_$*.log
	test -s $@
	grep -q '^\*DESIGN "htt_tunnel"' $@

# ------------------------------------------------------------------------------
# Timing models, one corner a session
# ------------------------------------------------------------------------------

# The models take each input slew from the top. The block's constraints
# drive every input from a cell of the slow library, which a model could
# count into its arcs, so the copy that the models read leaves it out.
$(HANDOFF_SDC_DIR)/func.sdc: $(FUNC_SDC) $(dir $(FUNC_SDC))common.sdc
	mkdir -p $(@D)
	for file in $^; do grep -v '^\s*set_driving_cell' $$file > $(@D)/$$(basename $$file); done
	if grep -n set_driving_cell $(@D)/*.sdc; then exit 1; fi

# Signal pins of the abstract and pins of a model, one a line
abstract_pins = awk '/^  PIN /{name = $$2} /^    USE SIGNAL ;/{print name}' $(HANDOFF_LEF) | sort
model_pins    = sed -n 's/^ *pin("\(.*\)") {$$/\1/p' $(1) | sort

$(HANDOFF_DIR)/htt_tunnel_%.lib: $(HANDOFF_DIR)/htt_tunnel_%.spef $(HANDOFF_SDC_DIR)/func.sdc $(HANDOFF_LEF)
	rm -f $@
	HANDOFF_VIEW=lib HANDOFF_CORNER=$* FUNC_SDC=$(HANDOFF_SDC_DIR)/func.sdc \
	    $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_DIR)/lib_$*.log
	test -s $@
	diff <($(abstract_pins)) <($(call model_pins,$@)) \
	    || { echo "$@: pins differ from those of $(HANDOFF_LEF)"; exit 1; }

# ------------------------------------------------------------------------------
# Constraints and layout
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/htt_tunnel.sdc: $(HANDOFF_DIR)/inputs.sha
	rm -f $@
	HANDOFF_VIEW=sdc $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_DIR)/sdc.log
	test -s $@
	grep -q '^create_clock' $@

$(HANDOFF_DIR)/htt_tunnel.gds: $(HANDOFF_DIR)/inputs.sha
	rm -f $@
	cp $(ROUTE_DIR)/htt_tunnel.gds $@
	test -s $@

handoff: $(HANDOFF_VIEWS)
