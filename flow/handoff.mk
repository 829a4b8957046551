# ==============================================================================
# handoff.mk
# Hand-off views of the routed htt_tunnel
# ==============================================================================

.PHONY: handoff views
.NOTPARALLEL: handoff

HANDOFF_DIR     := build/handoff
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/sdc
HANDOFF_MODES   := func shift
HANDOFF_CASES   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
HANDOFF_LEF     := $(HANDOFF_DIR)/htt_tunnel.lef
HANDOFF_SPEFS   := $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/htt_tunnel_$(corner).spef)
HANDOFF_LIBS    := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/htt_tunnel_$(case).lib)
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/htt_tunnel_$(mode).sdc)
HANDOFF_VIEWS   := $(HANDOFF_LEF) $(HANDOFF_DIR)/htt_tunnel.v $(HANDOFF_SPEFS) $(HANDOFF_LIBS) \
                   $(HANDOFF_SDCS) $(HANDOFF_DIR)/htt_tunnel.gds
HANDOFF_RUN     = HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/handoff.tcl

# Views that are committed, in views/, for a chip team to use without a build
VIEWS_DIR       := views
COMMITTED_VIEWS := $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS)

# ------------------------------------------------------------------------------
# Stamp
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/inputs.sha: $(ECO_DIR)/htt_tunnel.gds
$(HANDOFF_DIR)/inputs.sha: STAGE_COMMAND = $(HANDOFF_RUN) $(shell $(PNR_VERSION))
$(HANDOFF_DIR)/inputs.sha: STAGE_INPUTS = $(SETUP_DIR)/inputs.sha $(ECO_DIR)/htt_tunnel.odb \
    $(ECO_DIR)/htt_tunnel.gds flow/settings.tcl flow/handoff.tcl $(wildcard constraints/*.sdc)

# ------------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ------------------------------------------------------------------------------

$(HANDOFF_LEF): $(HANDOFF_DIR)/inputs.sha
	rm -f $@
	HANDOFF_VIEW=lef $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_DIR)/lef.log
	test -s $@

$(HANDOFF_DIR)/lef_check.txt: $(HANDOFF_LEF) scripts/handoff_check.tcl
	rm -f $@
	CHECK_STEP=lef LEF=$< OUTPUT=$@.table $(TCLSH) scripts/handoff_check.tcl
	mv $@.table $@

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
# Timing models, one mode and corner a session
# ------------------------------------------------------------------------------

# The models take each input slew from the top. The block's constraints
# drive every input from a cell of the slow library, which a model would
# count into its arcs, so the copies that the models read leave it out.
$(HANDOFF_SDC_DIR)/done: $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	for file in $^; do grep -v '^\s*set_driving_cell' $$file > $(@D)/$$(basename $$file); done
	if grep -n set_driving_cell $(@D)/*.sdc; then exit 1; fi
	touch $@

# Signal pins of the abstract and pins of a model, one a line
abstract_pins = awk '/^  PIN /{name = $$2} /^    USE SIGNAL ;/{print name}' $(HANDOFF_LEF) | sort
model_pins    = sed -n 's/^ *pin("\(.*\)") {$$/\1/p' $(1) | sort

# The open timer reads each model as a chip team's timer would, and must warn
# of nothing. The router read a table against a template of the wrong shape
# without a word.
STA ?= sta

# Stem MODE_CORNER
handoff_mode   = $(firstword $(subst _, ,$(1)))
handoff_corner = $(patsubst $(call handoff_mode,$(1))_%,%,$(1))

$(HANDOFF_DIR)/htt_tunnel_%.lib: $(HANDOFF_SPEFS) $(HANDOFF_SDC_DIR)/done $(HANDOFF_LEF)
	rm -f $@
	HANDOFF_VIEW=lib HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	    HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(call handoff_mode,$*).sdc $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_DIR)/lib_$*.log
	test -s $@
	diff <($(abstract_pins)) <($(call model_pins,$@)) \
	    || { echo "$@: pins differ from those of $(HANDOFF_LEF)"; rm -f $@; exit 1; }
	$(STA) -no_init -no_splash -exit <(echo "read_liberty $@") > $(HANDOFF_DIR)/lib_$*.lint 2>&1
	if grep -E 'Warning|Error' $(HANDOFF_DIR)/lib_$*.lint; then rm -f $@; exit 1; fi

# ------------------------------------------------------------------------------
# Constraints, one mode a session
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/htt_tunnel_%.sdc: $(HANDOFF_SPEFS) constraints/%.sdc
	rm -f $@
	HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_SDC=constraints/$*.sdc $(HANDOFF_RUN) 2>&1 \
	    | tee $(HANDOFF_DIR)/sdc_$*.log
	test -s $@
	grep -q '^create_clock -name clk_outside' $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/htt_tunnel.gds: $(HANDOFF_DIR)/inputs.sha
	rm -f $@
	cp $(ECO_DIR)/htt_tunnel.gds $@
	test -s $@

# ------------------------------------------------------------------------------
# Models against the routed block
# ------------------------------------------------------------------------------

HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check

$(HANDOFF_CHECK_DIR)/block_%.txt: $(HANDOFF_SDCS) $(HANDOFF_SPEFS) scripts/handoff_check.tcl
	@mkdir -p $(@D)
	rm -f $@
	CHECK_STEP=block CHECK_VIEW=$* OUTPUT=$@ $(PNR_RUN) scripts/handoff_check.tcl 2>&1 \
	    | tee $(@D)/block_$*.log
	test -s $@

$(HANDOFF_CHECK_DIR)/model_%.txt: $(HANDOFF_DIR)/htt_tunnel_%.lib $(HANDOFF_SDCS) $(HANDOFF_DIR)/htt_tunnel.v \
    scripts/handoff_check.tcl
	@mkdir -p $(@D)
	rm -f $@
	CHECK_STEP=model CHECK_VIEW=$* OUTPUT=$@ $(PNR_RUN) scripts/handoff_check.tcl 2>&1 \
	    | tee $(@D)/model_$*.log
	test -s $@

$(HANDOFF_DIR)/model_check.txt: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_CHECK_DIR)/block_$(case).txt \
    $(HANDOFF_CHECK_DIR)/model_$(case).txt)
	rm -f $@
	CHECK_STEP=compare CHECK_DIR=$(HANDOFF_CHECK_DIR) OUTPUT=$@.table $(TCLSH) scripts/handoff_check.tcl
	mv $@.table $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/lef_check.txt $(HANDOFF_DIR)/model_check.txt

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# Copies the checked views of the last make handoff into views/, to be
# committed. Sign-off compares the two copies.
views: $(HANDOFF_DIR)/lef_check.txt $(HANDOFF_DIR)/model_check.txt $(COMMITTED_VIEWS)
	mkdir -p $(VIEWS_DIR)
	cp $(COMMITTED_VIEWS) $(VIEWS_DIR)/
