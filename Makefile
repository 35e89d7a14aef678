# ----------------------------------------------------------------------------
# Makefile    Segrel-LIR build from technology set-up to placement
# ----------------------------------------------------------------------------

SHELL         := bash
.SHELLFLAGS   := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

BUILD         := build
TECH_DIR      := $(BUILD)/tech
FLOW_DIR      := $(BUILD)/flow
STAMPS        := $(FLOW_DIR)/stamps
LOGS          := $(FLOW_DIR)/logs
PLATFORM      := $(FLOW_HOME)/platforms/asap7

# ============================================================================
# Content stamps
# ============================================================================

# Each stage is redone when the content of its inputs changes, not their
# dates. A stage's stamp is named by a hash of its inputs and of the stamp
# of the stage before it, so a fresh checkout finds its stamps again.
content_hash = $(shell { echo '$(2)'; sha256sum $(1) 2>&1; } | sha256sum | cut -c1-16)

RTL_FILES     := $(shell cat rtl/files.f 2>/dev/null)
STAGE_COMMON  := flow/stage.tcl flow/settings.tcl tools/tools.mk Makefile
CONSTRAINTS   := constraints/func.sdc constraints/flow.sdc

TECH_HASH     := $(call content_hash,flow/tech/make_tech.tcl flow/tech/slvt_cap.tcl \
                 $(PLATFORM)/config.mk $(PLATFORM)/setRC.tcl,$(FLOW_HOME))
SYNTH_HASH    := $(call content_hash,tools/synth.tcl rtl/files.f $(RTL_FILES) \
                 constraints/func.sdc flow/settings.tcl,$(TECH_HASH) $(TOOL_VERSIONS))
FLOORPLAN_HASH:= $(call content_hash,flow/2_floorplan.tcl $(STAGE_COMMON) $(CONSTRAINTS),$(SYNTH_HASH))
PDN_HASH      := $(call content_hash,flow/3_pdn.tcl flow/grid.tcl $(STAGE_COMMON),$(FLOORPLAN_HASH))
SCAN_HASH     := $(call content_hash,flow/4_scan_swap.tcl flow/scan_procs.tcl $(STAGE_COMMON),$(PDN_HASH))
GPL_HASH      := $(call content_hash,flow/5_place_global.tcl $(STAGE_COMMON) $(CONSTRAINTS),$(SCAN_HASH))
STITCH_HASH   := $(call content_hash,flow/6_scan_stitch.tcl flow/scan_procs.tcl $(STAGE_COMMON),$(GPL_HASH))
PLACE_HASH    := $(call content_hash,flow/7_place_detail.tcl $(STAGE_COMMON) $(CONSTRAINTS),$(STITCH_HASH))

TECH_STAMP      := $(STAMPS)/tech.$(TECH_HASH)
SYNTH_STAMP     := $(STAMPS)/1_synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(STAMPS)/2_floorplan.$(FLOORPLAN_HASH)
PDN_STAMP       := $(STAMPS)/3_pdn.$(PDN_HASH)
SCAN_STAMP      := $(STAMPS)/4_scan.$(SCAN_HASH)
GPL_STAMP       := $(STAMPS)/5_gpl.$(GPL_HASH)
STITCH_STAMP    := $(STAMPS)/6_stitch.$(STITCH_HASH)
PLACE_STAMP     := $(STAMPS)/7_place.$(PLACE_HASH)

# Runs one layout stage, keeps its log, and leaves a stamp only on success
define layout_stage
	@mkdir -p $(LOGS) $(STAMPS)
	$(PNR_RUN) $(1) 2>&1 | tee $(LOGS)/$(2).log
	@rm -f $(STAMPS)/$(2).* && touch $@
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: all tech synth floorplan pdn scan gpl stitch place ci-flow equiv equiv-stitch trial-bank picture clean
all: place

tech:      $(TECH_STAMP)
synth:     $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pdn:       $(PDN_STAMP)
scan:      $(SCAN_STAMP)
gpl:       $(GPL_STAMP)
stitch:    $(STITCH_STAMP)
place:     $(PLACE_STAMP)

# CI runs the flow through global placement and scan stitching.
ci-flow:   $(STITCH_STAMP)

$(TECH_STAMP):
	@mkdir -p $(LOGS) $(STAMPS)
	tclsh flow/tech/make_tech.tcl $(TECH_DIR) 2>&1 | tee $(LOGS)/tech.log
	@rm -f $(STAMPS)/tech.* && touch $@

$(SYNTH_STAMP): $(TECH_STAMP)
	@mkdir -p $(LOGS) $(STAMPS)
	@test -s rtl/files.f || { echo "synth: rtl/files.f is missing or empty" >&2; exit 1; }
	$(SYNTH_RUN) rtl/files.f $(FLOW_DIR) $(TECH_DIR) $(THREADS) 2>&1 | tee $(LOGS)/1_synth.log
	@rm -f $(STAMPS)/1_synth.* && touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	$(call layout_stage,flow/2_floorplan.tcl,2_floorplan)

$(PDN_STAMP): $(FLOORPLAN_STAMP)
	$(call layout_stage,flow/3_pdn.tcl,3_pdn)

# Scan swap: reads 3_pdn.odb, writes 4_scan.odb
$(SCAN_STAMP): $(PDN_STAMP)
	$(call layout_stage,flow/4_scan_swap.tcl,4_scan)

$(GPL_STAMP): $(SCAN_STAMP)
	$(call layout_stage,flow/5_place_global.tcl,5_gpl)

# Scan stitch: reads 5_gpl.odb, writes 6_stitch.odb
$(STITCH_STAMP): $(GPL_STAMP)
	$(call layout_stage,flow/6_scan_stitch.tcl,6_stitch)

$(PLACE_STAMP): $(STITCH_STAMP)
	$(call layout_stage,flow/7_place_detail.tcl,7_place)

# Proofs against the RTL: the synthesized netlist, and the last netlist of
# the CI flow with its chains stitched
equiv: $(SYNTH_STAMP)
	$(EQUIV_RUN) $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/equiv_synth $(THREADS)

equiv-stitch: $(STITCH_STAMP)
	$(EQUIV_RUN) $(FLOW_DIR)/6_stitch.v $(FLOW_DIR)/equiv_stitch $(THREADS) stitched

# Arrangement B's condition: both laid-down bank orientations joined to the
# grid and routed without a router marker
trial-bank: $(TECH_STAMP)
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/trial_bank.tcl 2>&1 | tee $(LOGS)/trial_bank.log

# Placed layout picture
picture: $(PLACE_STAMP)
	PICTURE_DEF=$(FLOW_DIR)/7_place.def PICTURE_PNG=$(CURDIR)/doc/figures/placed.png \
	    $(PICTURE_RUN) flow/picture.tcl

# ============================================================================
# Scan checks
# ============================================================================

include flow/scan.mk

# ============================================================================
# Stages still to come
# ============================================================================

.PHONY: cts route eco finish signoff
cts route eco finish signoff:
	@echo "make $@: this stage has no script yet" >&2
	@exit 1

clean:
	rm -rf $(FLOW_DIR) $(TECH_DIR)
