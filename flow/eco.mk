# ----------------------------------------------------------------------------
# eco.mk    Metal-only ECO on a grade's base layout
# ----------------------------------------------------------------------------

# Included by the Makefile after the base stages. Without ECO the products
# (GDS, views, checks) are the base's; with ECO=eco1 they are the ECO'd
# layout's, in a folder of its own.

# ============================================================================
# Patched sources
# ============================================================================

# The RTL, reference model and testbench of an ECO are the frozen ones with
# the ECO's patches applied, in a copy that every grade shares.
ECO_SOURCES   := $(BUILD)/eco_sources
ECO_STAMPS    := $(ECO_SOURCES)/stamps

# A patched copy is made from the frozen RTL of rtl/files.f, whichever
# configuration is built; a derivative's RTL_FILES name the copy itself, so
# they would give the copy a hash of its own and rebuild it by date.
BASE_RTL_FILES := $(shell cat rtl/files.f)

define eco_source_vars
$(1)_PATCHES  := $(sort $(wildcard eco/$(1)_*.patch))
$(1)_SRC_HASH := $$(call content_hash,$$($(1)_PATCHES) rtl/files.f $$(BASE_RTL_FILES) tb/files.f $$(shell cat tb/files.f),$(1))
$(1)_SRC_STAMP := $(ECO_STAMPS)/$(1).$$($(1)_SRC_HASH)
$(1)_RTL_HASH := $$(call content_hash,eco/$(1)_rtl.patch rtl/files.f $$(BASE_RTL_FILES),$(1))
endef
$(foreach eco,$(ECOS),$(eval $(call eco_source_vars,$(eco))))

.PHONY: $(ECOS:%=%-sources)
$(foreach eco,$(ECOS),$(eval $(eco)-sources: $($(eco)_SRC_STAMP)))

# Patched copy of rtl/ and tb/, with file lists that name the copy
define eco_source_rule
$($(1)_SRC_STAMP):
	@mkdir -p $(ECO_STAMPS)
	rm -rf $(ECO_SOURCES)/$(1)
	mkdir -p $(ECO_SOURCES)/$(1)
	cp -r rtl tb $(ECO_SOURCES)/$(1)/
	for patch in $($(1)_PATCHES); do \
	    patch --batch --forward -p1 -d $(ECO_SOURCES)/$(1) < $$$$patch || exit 1; \
	done
	sed 's|^rtl/|$(ECO_SOURCES)/$(1)/rtl/|' $(ECO_SOURCES)/$(1)/rtl/files.f > $(ECO_SOURCES)/$(1)/files.f
	sed 's|^tb/|$(ECO_SOURCES)/$(1)/tb/|' $(ECO_SOURCES)/$(1)/tb/files.f > $(ECO_SOURCES)/$(1)/bench.f
	@rm -f $(ECO_STAMPS)/$(1).* && touch $$@
endef
$(foreach eco,$(ECOS),$(eval $(call eco_source_rule,$(eco))))

ifeq ($(ECO),)

# ============================================================================
# Base products
# ============================================================================

LAST_HASH      := $(FINISH_HASH)
LAST_STAMP     := $(FINISH_STAMP)
PRODUCT_STAMPS := $(STAMPS)
PRODUCT_LOGS   := $(LOGS)

else

# ============================================================================
# ECO stages
# ============================================================================

ECO_PLAN      := eco/$(ECO)_plan.tcl
ECO_SRC       := $(ECO_SOURCES)/$(ECO)
ECO_MODULE    := $(shell sed -n 's/^set eco_module *//p' $(ECO_PLAN))
ECO_SOURCE    := $(shell sed -n 's/^set eco_source *//p' $(ECO_PLAN))
PRODUCT_STAMPS := $(FLOW_DIR)/stamps
PRODUCT_LOGS   := $(FLOW_DIR)/logs

ECO_LOGIC_HASH  := $(call content_hash,tools/eco_synth.tcl flow/settings.tcl $(ECO_PLAN),$($(ECO)_RTL_HASH) $(TECH_HASH) $(TOOL_VERSIONS))
ECO_SYNTH_HASH  := $(call content_hash,scripts/netlist_splice.py $(ECO_PLAN),$(SYNTH_HASH) $(ECO_LOGIC_HASH))
ECO_LAYOUT_HASH := $(call content_hash,flow/eco_spares.tcl flow/eco_route.tcl flow/eco_load.tcl scripts/def_splice.py $(ECO_PLAN) $(STAGE_COMMON),$(FINISH_HASH) $(ECO_LOGIC_HASH))
LAST_HASH       := $(call content_hash,flow/12_finish.tcl flow/12_finish_drop.tcl $(CLOSING_COMMON),$(ECO_LAYOUT_HASH) $(ECO_SYNTH_HASH))

ECO_SYNTH_STAMP  := $(PRODUCT_STAMPS)/1_synth.$(ECO_SYNTH_HASH)
ECO_LOGIC_STAMP  := $(PRODUCT_STAMPS)/logic.$(ECO_LOGIC_HASH)
ECO_LAYOUT_STAMP := $(PRODUCT_STAMPS)/11_eco.$(ECO_LAYOUT_HASH)
LAST_STAMP       := $(PRODUCT_STAMPS)/12_finish.$(LAST_HASH)

.PHONY: eco-synth eco-logic eco-layout
eco-synth:  $(ECO_SYNTH_STAMP)
eco-logic:  $(ECO_LOGIC_STAMP)
eco-layout: $(ECO_LAYOUT_STAMP)

# The sign-off's netlist of the patched RTL: the base's synthesized netlist
# with the new module's own synthesis spliced in at the plan's registers. A
# fresh flat synthesis of the patched RTL redraws the bank address logic,
# and its proof against the ECO'd layout left bank address pins undecided
# (runs/017).
$(ECO_SYNTH_STAMP): $(SYNTH_STAMP) $(ECO_LOGIC_STAMP)
	@mkdir -p $(PRODUCT_LOGS) $(PRODUCT_STAMPS)
	$(PYTHON_EXE) scripts/netlist_splice.py $(BASE_FLOW_DIR)/1_synth.v $(FLOW_DIR)/eco_logic.v $(ECO_PLAN) \
	    $(FLOW_DIR)/1_synth.v 2>&1 | tee $(PRODUCT_LOGS)/1_synth.log
	@rm -f $(PRODUCT_STAMPS)/1_synth.* && touch $@

# The new logic alone, mapped onto the spare mix
$(ECO_LOGIC_STAMP): $(TECH_STAMP) | $($(ECO)_SRC_STAMP)
	@mkdir -p $(PRODUCT_LOGS) $(PRODUCT_STAMPS)
	$(ECO_SYNTH_RUN) $(ECO_MODULE) $(FLOW_DIR)/eco_logic.v $(TECH_DIR) \
	    $(ECO_SRC)/rtl/lir_pkg.sv $(ECO_SRC)/$(ECO_SOURCE) 2>&1 | tee $(PRODUCT_LOGS)/eco_logic.log
	@rm -f $(PRODUCT_STAMPS)/logic.* && touch $@

# Spares wired on the base's final database, the changed nets routed with
# every other wire held, and the routed nets spliced back
$(ECO_LAYOUT_STAMP): $(FINISH_STAMP) $(ECO_LOGIC_STAMP)
	@mkdir -p $(PRODUCT_LOGS) $(PRODUCT_STAMPS)
	rm -f $(FLOW_DIR)/eco_avoid.txt $(PRODUCT_LOGS)/eco_route.log
	spares=1; for pass in 1 2 3; do \
	    if [ $$spares = 1 ]; then \
	        ECO_PLAN=$(ECO_PLAN) ECO_LOGIC=$(FLOW_DIR)/eco_logic.v ECO_BASE=$(BASE_FLOW_DIR)/final.odb \
	            $(PNR_RUN) flow/eco_spares.tcl > $(PRODUCT_LOGS)/eco_spares.log 2>&1 \
	            || { tail -n 5 $(PRODUCT_LOGS)/eco_spares.log >&2; exit 1; }; \
	    fi; \
	    $(PNR_RUN) flow/eco_route.tcl > $(PRODUCT_LOGS)/eco_route_$$pass.log 2>&1; \
	    status=$$?; cat $(PRODUCT_LOGS)/eco_route_$$pass.log >> $(PRODUCT_LOGS)/eco_route.log; \
	    grep '^ECO route:' $(PRODUCT_LOGS)/eco_route_$$pass.log; \
	    case $$status in 3) spares=0 ;; 4) spares=1 ;; *) break ;; esac; \
	done; test $$status -eq 0 || { echo "ECO route failed on pass $$pass" >&2; exit 1; }
	$(PYTHON_EXE) scripts/def_splice.py $(FLOW_DIR)/eco_patched.def $(FLOW_DIR)/eco_routed.def \
	    $(FLOW_DIR)/eco_patch_nets.txt $(FLOW_DIR)/eco.def 2>&1 | tee $(PRODUCT_LOGS)/eco_splice.log
	$(PNR_RUN) flow/eco_load.tcl 2>&1 | tee $(PRODUCT_LOGS)/eco_load.log
	@rm -f $(PRODUCT_STAMPS)/11_eco.* && touch $@

$(LAST_STAMP): $(ECO_LAYOUT_STAMP) $(ECO_SYNTH_STAMP)
	@mkdir -p $(PRODUCT_LOGS) $(PRODUCT_STAMPS)
	$(PNR_RUN) flow/12_finish.tcl 2>&1 | tee $(PRODUCT_LOGS)/12_finish.log
	$(PNR_RUN) flow/12_finish_drop.tcl 2>&1 | tee $(PRODUCT_LOGS)/12_finish_drop.log
	@rm -f $(PRODUCT_STAMPS)/12_finish.* && touch $@

endif
