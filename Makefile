# ==============================================================================
# Makefile
# Builds the htt_tunnel block from kit and RTL
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS  ?= 8
PDK_ROOT ?= /opt/pdk
PDK      ?= sky130A
FLOW_HOME ?= /opt/orfs/flow
TCLSH    ?= tclsh
KLAYOUT  ?= klayout
export PDK_ROOT PDK FLOW_HOME

include tools/tools.mk

.PHONY: all setup cells macro_antenna synth FORCE
FORCE:

all: synth

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------

# Each stage has build/STAGE/inputs.sha, the hash of its command line and input
# files. It is rewritten only when that hash changes, so a stage reruns on a
# change of content and never on a file date alone. A stage sets STAGE_COMMAND
# and STAGE_INPUTS on its stamp.
%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(STAGE_COMMAND)'; cat /dev/null $(STAGE_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ------------------------------------------------------------------------------
# Set-up
# ------------------------------------------------------------------------------

KIT            := $(PDK_ROOT)/$(PDK)/libs.ref
CORNERS        := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAMS          := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_FILES      := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
                  $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(KIT)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef \
                  $(foreach corner,$(CORNERS),$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
                  $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib) \
                  $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef) \
                  $(foreach model,max nom min,$(PDK_ROOT)/$(PDK)/libs.tech/openlane/rules.openrcx.$(PDK).$(model).calibre)

CELL_GDS       := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SETUP_DIR      := build/setup
SETUP_SLOW_LIB := $(SETUP_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
SETUP_SRAM_LIB := $(foreach sram,$(SRAMS),$(SETUP_DIR)/$(sram)_TT_1p8V_25C.lib)
CELL_LISTS     := $(wildcard flow/cells/*.txt)

$(SETUP_DIR)/inputs.sha: STAGE_COMMAND = setup.tcl cells.tcl $(KIT)
$(SETUP_DIR)/inputs.sha: STAGE_INPUTS = flow/setup.tcl flow/cells/cells.tcl flow/cells/npc_pairs.py $(CELL_LISTS) \
    $(KIT_FILES) $(CELL_GDS)

$(SETUP_DIR)/done: $(SETUP_DIR)/inputs.sha
	rm -rf $(SETUP_DIR)/cells $(SETUP_DIR)/*.lib $(SETUP_DIR)/*.lef $(SETUP_DIR)/*.tlef $@
	$(TCLSH) flow/cells/cells.tcl $(SETUP_DIR)/cells
	$(KLAYOUT) -zz -r flow/cells/npc_pairs.py -rd kit_gds=$(CELL_GDS) -rd out=$(SETUP_DIR)/cells/npc_pairs.txt
	diff -r -x cells.tcl -x npc_pairs.py flow/cells $(SETUP_DIR)/cells \
	    || { echo "flow/cells differs from its generator: run make cells and commit the lists"; exit 1; }
	$(TCLSH) flow/setup.tcl $(SETUP_DIR)
	touch $@

setup: $(SETUP_DIR)/done

cells:
	$(TCLSH) flow/cells/cells.tcl flow/cells
	$(KLAYOUT) -zz -r flow/cells/npc_pairs.py -rd kit_gds=$(CELL_GDS) -rd out=flow/cells/npc_pairs.txt

# ------------------------------------------------------------------------------
# SRAM antenna figures
# ------------------------------------------------------------------------------

# The kit's SRAM LEFs carry no antenna figures, and the set-up only removes.
# The gate area behind each input pin is measured on the macro's own layout,
# and the flow and sign-off read LEF copies that carry it.
MACRO_ANTENNA_DIR := build/macro_antenna
MACRO_ANTENNA_LEF := $(foreach sram,$(SRAMS),$(MACRO_ANTENNA_DIR)/$(sram).lef)

$(MACRO_ANTENNA_DIR)/inputs.sha: STAGE_COMMAND = macro_antenna.py $(KIT)
$(MACRO_ANTENNA_DIR)/inputs.sha: STAGE_INPUTS = flow/macro_antenna.py \
    $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(sram).gds $(KIT)/sky130_sram_macros/lef/$(sram).lef)

$(MACRO_ANTENNA_DIR)/done: $(MACRO_ANTENNA_DIR)/inputs.sha
	rm -f $(MACRO_ANTENNA_DIR)/*.lef $(MACRO_ANTENNA_DIR)/*.txt $@
	for sram in $(SRAMS); do \
	    $(KLAYOUT) -zz -r flow/macro_antenna.py -rd gds=$(KIT)/sky130_sram_macros/gds/$$sram.gds \
	        -rd lef=$(KIT)/sky130_sram_macros/lef/$$sram.lef -rd table=$(MACRO_ANTENNA_DIR)/$$sram.antenna.txt \
	        -rd lef_out=$(MACRO_ANTENNA_DIR)/$$sram.lef || exit 1; \
	done
	touch $@

macro_antenna: $(MACRO_ANTENNA_DIR)/done

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     := build/synth

# Plan section 11: the count fails above this at every synthesis and placement
MAX_CELLS     := 150000
SYNTH_SDC     := constraints/func.sdc
SYNTH_THREADS ?= 4

RTL_LIST  = $(shell $(TCLSH) scripts/rtl_files.tcl)
RTL_FILES = $(filter-out +%,$(RTL_LIST))
RTL_INC   = $(wildcard $(patsubst +incdir+%,%/*,$(filter +incdir+%,$(RTL_LIST))))

$(SYNTH_DIR)/inputs.sha: $(SETUP_DIR)/done
$(SYNTH_DIR)/inputs.sha: STAGE_COMMAND = $(SYNTH_RUN) $(shell $(SYNTH_VERSION)) $(SYNTH_SDC) $(RTL_LIST) max=$(MAX_CELLS)
$(SYNTH_DIR)/inputs.sha: STAGE_INPUTS = $(SETUP_DIR)/inputs.sha tools/synth.tcl scripts/cell_count.tcl \
    $(wildcard constraints/*.sdc) $(RTL_FILES) $(RTL_INC)

$(SYNTH_DIR)/done: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $@
	test -n "$(RTL_FILES)" || { echo "no RTL file list: design.json or rtl/files.f"; exit 1; }
	printf '%s\n' $(RTL_LIST) > $(SYNTH_DIR)/rtl.f
	$(SYNTH_RUN) $(SETUP_DIR)/kit.tcl $(SYNTH_DIR)/rtl.f $(SYNTH_SDC) $(SYNTH_DIR) $(SYNTH_THREADS) \
	    2>&1 | tee $(SYNTH_DIR)/synth.log
	$(TCLSH) scripts/cell_count.tcl -max $(MAX_CELLS) $(SYNTH_DIR)/htt_tunnel.v $(SYNTH_DIR)/cell_count.txt \
	    $(SETUP_SLOW_LIB) $(SETUP_SRAM_LIB)
	touch $@

synth: $(SYNTH_DIR)/done

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

-include flow/layout.mk
include flow/eco.mk
include flow/handoff.mk
include flow/integration.mk
include flow/release.mk

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

include tools/equiv.mk

# ------------------------------------------------------------------------------
# Murphi models, outside CI
# ------------------------------------------------------------------------------

include model/model.mk

# ------------------------------------------------------------------------------
# Netlist simulation
# ------------------------------------------------------------------------------

include tests/netlist_sim.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh

# ------------------------------------------------------------------------------
# Sign-off of a clean build, outside CI
# ------------------------------------------------------------------------------

# The GDS and hand-off views, the whole sign-off run, and the project's own
# checks of the targets that sign-off does not measure. Every step runs, and
# the target fails if any of them failed or if any row stands in the pending
# list, since sign-off and the check scripts pass what is listed there.
SIGNOFF ?= signoff
SIGNOFF_CHECKS := check_floorplan scan_sim xprop_sim stage_slack layer_rc_fit port_clock

.PHONY: signoff
signoff:
	$(MAKE) route eco handoff THREADS=$(THREADS)
	failed=""; \
	$(SIGNOFF) run signoff/htt_tunnel.toml --record -j $(THREADS) || failed="$$failed signoff"; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) $$check THREADS=$(THREADS) || failed="$$failed $$check"; \
	done; \
	open=$$(grep -cvE '^\s*(#|$$)' signoff/pending || true); \
	if [ "$$open" -gt 0 ]; then failed="$$failed pending($$open)"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
