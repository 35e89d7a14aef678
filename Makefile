# ----------------------------------------------------------------------------
# Makefile    Segrel-LIR build from technology set-up to GDS and views
# ----------------------------------------------------------------------------

SHELL         := bash
.SHELLFLAGS   := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

DESIGN        := $(shell sed -n 's/^set design_name *//p' flow/settings.tcl)
VIEW_MODES    := $(shell sed -n 's/^set view_modes *{\(.*\)}/\1/p' flow/settings.tcl)
BUILD         := build
TECH_DIR      := $(BUILD)/tech
PLATFORM      := $(FLOW_HOME)/platforms/asap7

# ============================================================================
# Speed grade
# ============================================================================

# A grade is named by its core clock period, which the constraints read from
# CORE_PERIOD_PS. The main grade builds in build/flow, any other in a folder
# of its own (build/900ps/flow), from the same sources and technology set-up.
MAIN_GRADE    := 1000ps
GRADES        := $(MAIN_GRADE) 900ps
GRADE         ?= $(MAIN_GRADE)
ifneq ($(words $(filter $(GRADES),$(GRADE))),1)
$(error GRADE must be one of $(GRADES), not '$(GRADE)')
endif
CORE_PERIOD_PS:= $(GRADE:%ps=%)
GRADE_DIR     := $(if $(filter $(MAIN_GRADE),$(GRADE)),$(BUILD),$(BUILD)/$(GRADE))
GRADE_NAME    := $(DESIGN)$(if $(filter $(MAIN_GRADE),$(GRADE)),,_$(GRADE))
BASE_GRADE_NAME := $(GRADE_NAME)
OTHER_GRADE   := $(firstword $(filter-out $(GRADE),$(GRADES)))
OTHER_GRADE_DIR := $(if $(filter $(MAIN_GRADE),$(OTHER_GRADE)),$(BUILD),$(BUILD)/$(OTHER_GRADE))
BASE_FLOW_DIR := $(GRADE_DIR)/flow
COMMITTED_VIEWS := views$(if $(filter $(MAIN_GRADE),$(GRADE)),,/$(GRADE))
STAMPS        := $(BASE_FLOW_DIR)/stamps
LOGS          := $(BASE_FLOW_DIR)/logs

# ============================================================================
# Metal-only ECOs
# ============================================================================

# ECO=eco1 builds a grade's ECO on that grade's base layout: its layout, views
# and checks in build/.../eco1 and its own sign-off configuration. The base
# stages are always those of the frozen design.
ECOS          := eco1
ECO           ?=
ifneq ($(ECO),)
ifneq ($(words $(filter $(ECOS),$(ECO))),1)
$(error ECO must be empty or one of $(ECOS), not '$(ECO)')
endif
FLOW_DIR      := $(GRADE_DIR)/$(ECO)/flow
VIEWS_DIR     := $(GRADE_DIR)/$(ECO)/views
GRADE_NAME    := $(GRADE_NAME)_$(ECO)
COMMITTED_VIEWS := $(COMMITTED_VIEWS)/$(ECO)
else
FLOW_DIR      := $(BASE_FLOW_DIR)
VIEWS_DIR     := $(GRADE_DIR)/views
endif
# ============================================================================
# Derivatives
# ============================================================================

# DERIVATIVE=p4 builds the four-profile derivative at the main grade, in
# build/p4, from its design file's sources and defines, with the settings
# that differ from the base's in flow/settings_p4.tcl.
DERIVATIVES   := p4
DERIVATIVE    ?=
DESIGN_FILE   := $(if $(filter $(MAIN_GRADE),$(GRADE)),design.json,designs/$(BASE_GRADE_NAME).json)
ifneq ($(DERIVATIVE),)
ifneq ($(words $(filter $(DERIVATIVES),$(DERIVATIVE))),1)
$(error DERIVATIVE must be empty or one of $(DERIVATIVES), not '$(DERIVATIVE)')
endif
ifneq ($(GRADE)$(ECO),$(MAIN_GRADE))
$(error the derivative $(DERIVATIVE) builds only at GRADE=$(MAIN_GRADE) without an ECO)
endif
GRADE_DIR     := $(BUILD)/$(DERIVATIVE)
GRADE_NAME    := $(DESIGN)_$(DERIVATIVE)
DESIGN_FILE   := designs/$(GRADE_NAME).json
BASE_FLOW_DIR := $(GRADE_DIR)/flow
FLOW_DIR      := $(BASE_FLOW_DIR)
VIEWS_DIR     := $(GRADE_DIR)/views
COMMITTED_VIEWS := views/$(DERIVATIVE)
STAMPS        := $(BASE_FLOW_DIR)/stamps
LOGS          := $(BASE_FLOW_DIR)/logs
DERIVATIVE_SETTINGS := flow/settings_$(DERIVATIVE).tcl
endif
export CORE_PERIOD_PS FLOW_DIR VIEWS_DIR COMMITTED_VIEWS DERIVATIVE
PYTHON_EXE    ?= python3

# The kit's layer map and cell layouts, read where they lie. The macros have
# no layout in the kit and stay black boxes in the GDS.
GDS_TECH      := $(PLATFORM)/KLayout/asap7.lyt
GDS_CELLS     := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
                 $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_BLACK_BOX := fakeram_.*

# Sign-off's parasitics for the ECO stage, the parasitics folder of a
# sign-off run on this layout (empty: the flow's own extraction), and
# ECO_ROUND=1 for a repair round whatever the slack
ECO_SPEF_DIR  ?=
ECO_ROUND     ?= 0
export ECO_SPEF_DIR ECO_ROUND

# ============================================================================
# Content stamps
# ============================================================================

# Each stage is redone when the content of its inputs changes, not their
# dates. A stage's stamp is named by a hash of its inputs and of the stamp
# of the stage before it, so a fresh checkout finds its stamps again.
content_hash = $(shell { echo '$(2)'; sha256sum $(1) 2>&1; } | sha256sum | cut -c1-16)

RTL_FILES     := $(shell cat rtl/files.f 2>/dev/null)
STAGE_COMMON  := flow/stage.tcl flow/settings.tcl $(DERIVATIVE_SETTINGS) flow/spare_cells.tcl tools/tools.mk \
                 $(PNR_OPTIONS) Makefile

# A derivative's synthesis reads the sources and defines of its design file,
# which name the ECO's patched copy of the RTL.
ifneq ($(DERIVATIVE),)
SOURCE_LIST   := $(BASE_FLOW_DIR)/sources.f
RTL_FILES     := $(shell $(PYTHON_EXE) scripts/design_sources.py $(DESIGN_FILE) --files || echo $(DESIGN_FILE):unreadable)
SOURCE_DEPS    = $(eco1_SRC_STAMP)
else
SOURCE_LIST   := rtl/files.f
SOURCE_DEPS   :=
endif
CONSTRAINTS   := constraints/func.sdc constraints/flow.sdc constraints/limits.sdc

TECH_HASH     := $(call content_hash,flow/tech/make_tech.tcl flow/tech/slvt_cap.tcl flow/settings.tcl \
                 $(PLATFORM)/config.mk $(PLATFORM)/setRC.tcl,$(FLOW_HOME))
SYNTH_HASH    := $(call content_hash,tools/synth.tcl rtl/files.f $(RTL_FILES) $(DESIGN_FILE) \
                 constraints/func.sdc flow/settings.tcl $(DERIVATIVE_SETTINGS),$(TECH_HASH) $(TOOL_VERSIONS) $(CORE_PERIOD_PS))
FLOORPLAN_HASH:= $(call content_hash,flow/2_floorplan.tcl $(STAGE_COMMON) $(CONSTRAINTS),$(SYNTH_HASH))
PDN_HASH      := $(call content_hash,flow/3_pdn.tcl flow/grid.tcl $(STAGE_COMMON),$(FLOORPLAN_HASH))
SCAN_HASH     := $(call content_hash,flow/4_scan_swap.tcl flow/scan_procs.tcl $(STAGE_COMMON),$(PDN_HASH))
GPL_HASH      := $(call content_hash,flow/5_place_global.tcl $(STAGE_COMMON) $(CONSTRAINTS),$(SCAN_HASH))
STITCH_HASH   := $(call content_hash,flow/6_scan_stitch.tcl flow/scan_procs.tcl $(STAGE_COMMON),$(GPL_HASH))
PLACE_HASH    := $(call content_hash,flow/7_place_detail.tcl $(STAGE_COMMON) $(CONSTRAINTS),$(STITCH_HASH))
CLOSING_COMMON:= $(STAGE_COMMON) flow/closing_procs.tcl $(CONSTRAINTS)
CTS_HASH      := $(call content_hash,flow/8_cts.tcl $(CLOSING_COMMON),$(PLACE_HASH))
GRT_HASH      := $(call content_hash,flow/9_route_global.tcl flow/9_route_repair.tcl scripts/route_session.tcl \
                 $(CLOSING_COMMON),$(CTS_HASH))
ROUTE_HASH    := $(call content_hash,flow/10_route_detail.tcl $(CLOSING_COMMON),$(GRT_HASH))
ECO_HASH      := $(call content_hash,flow/11_eco.tcl $(CLOSING_COMMON) $(wildcard $(ECO_SPEF_DIR)/*.spef),$(ROUTE_HASH) $(ECO_SPEF_DIR) $(ECO_ROUND))
FINISH_HASH   := $(call content_hash,flow/12_finish.tcl flow/12_finish_drop.tcl $(CLOSING_COMMON),$(ECO_HASH))
GDS_HASH      = $(call content_hash,flow/gds.py $(GDS_TECH) $(GDS_CELLS),$(LAST_HASH))
# Name of the views, which a derivative gives its own
VIEW_NAME     := $(DESIGN)$(if $(DERIVATIVE),_$(DERIVATIVE))
VIEWS_RENAME_FILES := $(if $(DERIVATIVE),flow/rename_top.py scripts/gds_xor.py $(EQUIV_RENAME_FILES))
VIEWS_HASH    = $(call content_hash,flow/views.tcl flow/settings.tcl $(DERIVATIVE_SETTINGS) \
                $(VIEW_MODES:%=constraints/%.sdc) constraints/limits.sdc $(VIEWS_RENAME_FILES),$(GDS_HASH) $(VIEW_NAME))

TECH_STAMP      := $(TECH_DIR)/stamps/tech.$(TECH_HASH)
SYNTH_STAMP     := $(STAMPS)/1_synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(STAMPS)/2_floorplan.$(FLOORPLAN_HASH)
PDN_STAMP       := $(STAMPS)/3_pdn.$(PDN_HASH)
SCAN_STAMP      := $(STAMPS)/4_scan.$(SCAN_HASH)
GPL_STAMP       := $(STAMPS)/5_gpl.$(GPL_HASH)
STITCH_STAMP    := $(STAMPS)/6_stitch.$(STITCH_HASH)
PLACE_STAMP     := $(STAMPS)/7_place.$(PLACE_HASH)
CTS_STAMP       := $(STAMPS)/8_cts.$(CTS_HASH)
GRT_STAMP       := $(STAMPS)/9_grt.$(GRT_HASH)
ROUTE_STAMP     := $(STAMPS)/10_route.$(ROUTE_HASH)
ECO_STAMP       := $(STAMPS)/11_eco.$(ECO_HASH)
FINISH_STAMP    := $(STAMPS)/12_finish.$(FINISH_HASH)
GDS_STAMP       = $(PRODUCT_STAMPS)/gds.$(GDS_HASH)
VIEWS_STAMP     = $(PRODUCT_STAMPS)/views.$(VIEWS_HASH)

include flow/eco.mk

# Runs one layout stage, keeps its log, and leaves a stamp only on success
define layout_stage
	@mkdir -p $(LOGS) $(STAMPS)
	FLOW_DIR=$(BASE_FLOW_DIR) $(PNR_RUN) $(1) 2>&1 | tee $(LOGS)/$(2).log
	@rm -f $(STAMPS)/$(2).* && touch $@
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: all tech synth floorplan pdn scan gpl stitch place ci-flow equiv equiv-stitch equiv-place trial-bank trial-edges picture clean
.PHONY: cts grt route eco finish layout views views-copy views-write views-xor views-equiv pictures picture-routed picture-clock picture-spares trial-regions
all: place

tech:      $(TECH_STAMP)
synth:     $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pdn:       $(PDN_STAMP)
scan:      $(SCAN_STAMP)
gpl:       $(GPL_STAMP)
stitch:    $(STITCH_STAMP)
place:     $(PLACE_STAMP)
cts:       $(CTS_STAMP)
grt:       $(GRT_STAMP)
route:     $(ROUTE_STAMP)
eco:       $(ECO_STAMP)
finish:    $(LAST_STAMP)
layout:    $(GDS_STAMP)
views:     $(VIEWS_STAMP)

# CI runs the flow through global placement and scan stitching.
ci-flow:   $(STITCH_STAMP)

# Every grade shares the technology set-up, so its stamp lies beside it.
$(TECH_STAMP):
	@mkdir -p $(LOGS) $(TECH_DIR)/stamps
	DERIVATIVE= tclsh flow/tech/make_tech.tcl $(TECH_DIR) 2>&1 | tee $(LOGS)/tech.log
	@rm -f $(TECH_DIR)/stamps/tech.* && touch $@

# A derivative's synthesis needs ECO 1's copy of the sources, whose RTL
# content its hash already holds, so a new copy made for a testbench change
# alone does not redo it.
$(SYNTH_STAMP): $(TECH_STAMP) | $(SOURCE_DEPS)
	@mkdir -p $(LOGS) $(STAMPS)
	$(if $(DERIVATIVE),$(PYTHON_EXE) scripts/design_sources.py $(DESIGN_FILE) --list > $(SOURCE_LIST))
	@test -s $(SOURCE_LIST) || { echo "synth: $(SOURCE_LIST) is missing or empty" >&2; exit 1; }
	$(SYNTH_RUN) $(SOURCE_LIST) $(BASE_FLOW_DIR) $(TECH_DIR) $(THREADS) 2>&1 | tee $(LOGS)/1_synth.log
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

$(CTS_STAMP): $(PLACE_STAMP)
	$(call layout_stage,flow/8_cts.tcl,8_cts)

# Global routes, two repair rounds that each start from the routes saved
# before them, and the saved result timed again in a fresh session
$(GRT_STAMP): $(CTS_STAMP)
	@mkdir -p $(LOGS) $(STAMPS)
	rm -f $(BASE_FLOW_DIR)/9_grt_round*.odb $(BASE_FLOW_DIR)/9_grt_round*.segments
	FLOW_DIR=$(BASE_FLOW_DIR) $(PNR_RUN) flow/9_route_global.tcl 2>&1 | tee $(LOGS)/9_grt.log
	for round in 1 2; do \
	    FLOW_DIR=$(BASE_FLOW_DIR) REPAIR_ROUND=$$round $(PNR_RUN) flow/9_route_repair.tcl 2>&1 \
	        | tee $(LOGS)/9_grt_round$$round.log || exit 1; \
	done
	FLOW_DIR=$(BASE_FLOW_DIR) $(PNR_RUN) scripts/route_session.tcl 2>&1 | tee $(LOGS)/9_grt_session.log
	@rm -f $(STAMPS)/9_grt.* && touch $@

$(ROUTE_STAMP): $(GRT_STAMP)
	$(call layout_stage,flow/10_route_detail.tcl,10_route)

$(ECO_STAMP): $(ROUTE_STAMP)
	$(call layout_stage,flow/11_eco.tcl,11_eco)

# Final database, DEF, netlist and parasitics
# The drop estimate runs in a session of its own with the TT corner alone.
$(FINISH_STAMP): $(ECO_STAMP)
	@mkdir -p $(LOGS) $(STAMPS)
	FLOW_DIR=$(BASE_FLOW_DIR) $(PNR_RUN) flow/12_finish.tcl 2>&1 | tee $(LOGS)/12_finish.log
	FLOW_DIR=$(BASE_FLOW_DIR) $(PNR_RUN) flow/12_finish_drop.tcl 2>&1 | tee $(LOGS)/12_finish_drop.log
	@rm -f $(STAMPS)/12_finish.* && touch $@

$(GDS_STAMP): $(LAST_STAMP)
	@mkdir -p $(PRODUCT_LOGS) $(PRODUCT_STAMPS)
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/final.def --tech $(GDS_TECH) \
	    --lef-list $(TECH_DIR)/lef.list --cells $(GDS_CELLS) --allow-empty '$(GDS_BLACK_BOX)' \
	    --top $(DESIGN) --out $(FLOW_DIR)/final.gds 2>&1 | tee $(PRODUCT_LOGS)/gds.log
	@rm -f $(PRODUCT_STAMPS)/gds.* && touch $@

# ============================================================================
# Hand-off views
# ============================================================================

# A derivative is handed off under a name of its own, so that a chip can
# hold it beside the base. Its GDS, netlist and SPEF are renamed copies of
# the signed-off files, the GDS proved equal by XOR and the netlist by
# equivalence.
FUNCTIONAL_MODE := $(shell sed -n 's/^set functional_mode *//p' flow/settings.tcl)
VIEW_CORNERS    := ss tt ff
TIMING_MODELS   := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                   $(VIEW_NAME)$(if $(filter $(FUNCTIONAL_MODE),$(mode)),,_$(mode))_$(corner).lib))
VIEWS_LOGS      := $(PRODUCT_LOGS)
VIEWS_XOR       := $(PYTHON_EXE) scripts/gds_xor.py --threads $(THREADS)
VIEWS_EQUIV     := $(EQUIV_RENAME_RUN)

# Each timing model in a session with its corner alone
define write_views
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	find $(VIEWS_DIR) -maxdepth 1 -type f -delete
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    VIEW=timing VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl 2>&1 \
	        | tee $(VIEWS_LOGS)/views_$${mode}_$$corner.log || exit 1; \
	done; done
	VIEW=abstract $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_abstract.log
	for mode in $(VIEW_MODES); do \
	    VIEW=sdc VIEW_MODE=$$mode $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_$$mode.log || exit 1; \
	done
	$(hand_off_layout)
endef

ifneq ($(DERIVATIVE),)
define hand_off_layout
	$(PYTHON_EXE) flow/rename_top.py --old $(DESIGN) --new $(VIEW_NAME) \
	    --gds $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(VIEW_NAME).gds \
	    --netlist $(FLOW_DIR)/final.v $(VIEWS_DIR)/$(VIEW_NAME).v \
	    --spef $(FLOW_DIR)/final.spef $(VIEWS_DIR)/$(VIEW_NAME).spef 2>&1 | tee $(VIEWS_LOGS)/views_rename.log
	$(VIEWS_XOR) $(FLOW_DIR)/final.gds $(DESIGN) $(VIEWS_DIR)/$(VIEW_NAME).gds $(VIEW_NAME) 2>&1 \
	    | tee $(VIEWS_LOGS)/views_xor.log
	$(VIEWS_EQUIV) $(FLOW_DIR)/final.v $(DESIGN) $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEW_NAME) \
	    $(VIEWS_DIR)/proof $(THREADS) 2>&1 | tee $(VIEWS_LOGS)/views_equiv.log
endef
else
define hand_off_layout
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(FLOW_DIR)/final.spef $(VIEWS_DIR)/$(DESIGN).spef
endef
endif

$(VIEWS_STAMP): $(GDS_STAMP)
	$(write_views)
	@rm -f $(PRODUCT_STAMPS)/views.* && touch $@

# The same from a finished layout in FLOW_DIR, which need not be this
# build's: no layout stage is redone.
views-write:
	$(write_views)

# The proofs of a derivative's renamed GDS and netlist alone
views-xor:
	$(VIEWS_XOR) $(FLOW_DIR)/final.gds $(DESIGN) $(VIEWS_DIR)/$(VIEW_NAME).gds $(VIEW_NAME)

views-equiv:
	$(VIEWS_EQUIV) $(FLOW_DIR)/final.v $(DESIGN) $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEW_NAME) \
	    $(VIEWS_DIR)/proof $(THREADS)

# The views that are committed under views/, those of a grade other than the
# main one under views/GRADE/, which sign-off holds equal to the built ones.
# GDS, netlist and SPEF stay build products. A view that the build no longer
# writes is taken out.
COMMITTED_VIEW_FILES := $(VIEW_NAME).lef $(TIMING_MODELS) $(VIEW_MODES:%=$(VIEW_NAME)_%.sdc)

views-copy: $(VIEWS_STAMP)
	@mkdir -p $(COMMITTED_VIEWS)
	find $(COMMITTED_VIEWS) -maxdepth 1 -type f \( -name '*.lef' -o -name '*.lib' -o -name '*.sdc' \) \
	    $(COMMITTED_VIEW_FILES:%=! -name %) -print -delete
	cp $(COMMITTED_VIEW_FILES:%=$(VIEWS_DIR)/%) $(COMMITTED_VIEWS)/

# Proofs against the RTL: the synthesized netlist, and the last netlist of
# the CI flow with its chains stitched
equiv: $(SYNTH_STAMP)
	$(EQUIV_RUN) $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/equiv_synth $(THREADS)

equiv-stitch: $(STITCH_STAMP)
	$(EQUIV_RUN) $(FLOW_DIR)/6_stitch.v $(FLOW_DIR)/equiv_stitch $(THREADS) stitched

# The last netlist of the landing flow, after repair and detailed placement
equiv-place: $(PLACE_STAMP)
	$(PNR_RUN) flow/write_netlist.tcl 2>&1 | tee $(LOGS)/write_netlist.log
	$(EQUIV_RUN) $(FLOW_DIR)/7_place.v $(FLOW_DIR)/equiv_place $(THREADS) stitched

# Arrangement B's condition: both laid-down bank orientations joined to the
# grid and routed without a router marker
trial-bank: $(TECH_STAMP)
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/trial_bank.tcl 2>&1 | tee $(LOGS)/trial_bank.log

# Trial of run 006: each bank probe's logic held in the channel beside its
# bank during global placement, in a build folder of its own. It stops at
# global routing, as recorded.
TRIAL_DIR := $(GRADE_DIR)/trial_regions
trial-regions: $(SCAN_STAMP)
	@mkdir -p $(TRIAL_DIR)/logs
	cp $(FLOW_DIR)/4_scan.odb $(TRIAL_DIR)/
	for stage in 5_place_global 6_scan_stitch 7_place_detail 8_cts; do \
	    FLOW_DIR=$(TRIAL_DIR) PROBE_REGIONS=1 $(PNR_RUN) flow/$$stage.tcl 2>&1 \
	        | tee $(TRIAL_DIR)/logs/$$stage.log || exit 1; \
	done
	PICTURE_DEF=$(TRIAL_DIR)/7_place.def PICTURE_PNG=$(CURDIR)/$(TRIAL_DIR)/placed.png \
	    $(PICTURE_RUN) flow/picture.tcl
	FLOW_DIR=$(TRIAL_DIR) $(PNR_RUN) flow/9_route_global.tcl 2>&1 | tee $(TRIAL_DIR)/logs/9_route_global.log

# Trial of a derivative's macro row on either long edge, each with its own
# pin plan, through global routing in build/p4/trial_EDGE
EDGE_TRIALS   := south north
trial-edges: $(SYNTH_STAMP)
	for edge in $(EDGE_TRIALS); do \
	    dir=$(GRADE_DIR)/trial_$$edge; mkdir -p $$dir/logs; cp $(FLOW_DIR)/1_synth.v $$dir/; \
	    for stage in 2_floorplan 3_pdn 4_scan_swap 5_place_global 6_scan_stitch 7_place_detail 8_cts 9_route_global; do \
	        FLOW_DIR=$$dir MACRO_ROW_EDGE=$$edge $(PNR_RUN) flow/$$stage.tcl > $$dir/logs/$$stage.log 2>&1 || \
	            { tail -n 20 $$dir/logs/$$stage.log; exit 1; }; \
	    done; \
	    PICTURE_DEF=$$dir/7_place.def PICTURE_PNG=$(CURDIR)/$$dir/placed.png $(PICTURE_RUN) flow/picture.tcl; \
	done

# Placed layout picture
picture: $(PLACE_STAMP)
	PICTURE_DEF=$(FLOW_DIR)/7_place.def PICTURE_PNG=$(CURDIR)/doc/figures/placed.png \
	    $(PICTURE_RUN) flow/picture.tcl

# Pictures of the tree, routed and final stages into the build folder, and
# the final layout into the documents
pictures: $(FINISH_STAMP)
	@mkdir -p $(FLOW_DIR)/pictures
	for stage in 8_cts 10_route final; do \
	    PICTURE_DEF=$(FLOW_DIR)/$$stage.def PICTURE_PNG=$(CURDIR)/$(FLOW_DIR)/pictures/$$stage.png \
	        $(PICTURE_RUN) flow/picture.tcl || exit 1; \
	done

# The final layout of each grade and ECO into the documents, and the spare
# cells over it, those in use marked
FIGURE_SUFFIX := $(if $(filter $(MAIN_GRADE),$(GRADE)),,_$(GRADE))$(if $(ECO),_$(ECO))$(if $(DERIVATIVE),_$(DERIVATIVE))

picture-routed: $(LAST_STAMP)
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(CURDIR)/doc/figures/routed$(FIGURE_SUFFIX).png \
	    $(PICTURE_RUN) flow/picture.tcl

# The routed clock trees alone: their wires, cells and the macros
picture-clock: $(LAST_STAMP)
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(CURDIR)/doc/figures/clock$(FIGURE_SUFFIX).png \
	    $(PICTURE_RUN) flow/clock_picture.tcl

picture-spares: $(LAST_STAMP)
	$(PYTHON_EXE) scripts/spare_map.py $(FLOW_DIR)/final.def doc/figures/spares$(FIGURE_SUFFIX).png \
	    $(if $(ECO),--used $(FLOW_DIR)/reports/eco_spares.rpt)

# ============================================================================
# Scan checks
# ============================================================================

include flow/scan.mk

# ============================================================================
# Sign-off and landing checks
# ============================================================================

include flow/signoff.mk
include trial_top/trial_top.mk

# Landing checks: bench, mutants, flow through placement, equivalence, early
# sign-off, floorplan and scan targets
.PHONY: ci
ci:
	scripts/ci.sh

clean:
	rm -rf $(FLOW_DIR) $(TECH_DIR) $(VIEWS_DIR)
