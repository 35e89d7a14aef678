# ----------------------------------------------------------------------------
# signoff.mk    Sign-off run and the project's own checks
# ----------------------------------------------------------------------------

# Included by the Makefile after flow/scan.mk. OpenROAD itself runs the
# extraction for the RC correlation, because the specification measures the
# pre-route values against OpenRCX. It also reads the hand-off views back,
# as a chip's flow would.
PYTHON          ?= python3
OPENROAD_RUN    ?= openroad -exit -no_splash -threads 4
SIGNOFF_CONFIG  := signoff/$(GRADE_NAME).toml
SIGNOFF_JOBS    := 8
SIGNOFF_REPORT  := $(BUILD)/signoff/$(GRADE_NAME)/report.json

CHECKS_DIR      := $(GRADE_DIR)$(if $(ECO),/$(ECO))/signoff_checks
FINAL_DB        := $(FLOW_DIR)/final.odb
FINAL_DEF       := $(FLOW_DIR)/final.def
FINAL_SPEF      := $(FLOW_DIR)/final.spef
RC_SPEF         := $(CHECKS_DIR)/rc/final.spef

CLOCK_TREE      = CLOCK_TREE_DB=$(FINAL_DB) CLOCK_TREE_SPEF=$(FINAL_SPEF) $(PNR_RUN) scripts/clock_tree_report.tcl
RESET_CHECK     := SIM_RUN="$(SIM_RUN)" scripts/reset_four_state.sh$(if $(ECO), --rtl $(ECO_SOURCES)/$(ECO)/rtl)$(if $(DERIVATIVE), --design $(DESIGN_FILE))
UTILIZATION     := $(PYTHON) scripts/utilization.py
SLVT_SHARE      := $(PYTHON) scripts/slvt_share.py
RC_SETTINGS     := --settings flow/settings.tcl$(if $(DERIVATIVE), --settings $(DERIVATIVE_SETTINGS))
RC_CORRELATION  := $(PYTHON) scripts/rc_correlation.py $(FINAL_DEF) $(RC_SPEF)
SLACK_CORRELATION := $(PYTHON) scripts/slack_correlation.py
VIEWS_READBACK  := $(OPENROAD_RUN) scripts/views_readback.tcl

.PHONY: signoff signoff-grade signoff-run own-checks own-checks-fail reset-four-state reset-four-state-fail \
        clock-tree clock-tree-fail slvt-share slvt-share-fail utilization utilization-fail \
        rc-extract rc-correlation rc-fit rc-correlation-fail slack-correlation slack-correlation-fail \
        stage-slack route-detours exception-endpoints views-readback views-readback-fail drop-maps \
        grade-check grade-check-fail grade-summary-fail endpoint-check-fail \
        abstract-check abstract-check-fail eco-wiring eco-wiring-fail release-compare release-compare-fail

# ============================================================================
# Whole sign-off
# ============================================================================

# Each grade in turn, main grade first, its base and then each ECO on that
# base, and then each derivative. A configuration's layout is rebuilt first,
# and every step after it runs even when one fails, so that the summary
# lists every miss.
SIGNOFF_LOGS    := $(BUILD)/signoff_checks/grades
SIGNOFF_RUNS    := $(foreach grade,$(GRADES),$(grade) $(ECOS:%=$(grade)_%)) $(DERIVATIVES)

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@for run in $(SIGNOFF_RUNS); do \
	    if [[ " $(DERIVATIVES) " == *" $$run "* ]]; then \
	        echo "== derivative $$run"; vars="DERIVATIVE=$$run"; \
	    else \
	        grade=$${run%%_*}; eco=$${run#$$grade}; eco=$${eco#_}; \
	        echo "== grade $$grade$${eco:+, $$eco}"; vars="GRADE=$$grade ECO=$$eco"; \
	    fi; \
	    $(MAKE) --no-print-directory $$vars signoff-grade 2>&1 | tee $(SIGNOFF_LOGS)/$$run.log; \
	done
	@$(PYTHON) scripts/grade_summary.py $(SIGNOFF_RUNS:%=$(SIGNOFF_LOGS)/%.log)

signoff-grade:
	STEP_MAKE="$(MAKE)" scripts/signoff_steps.sh --logs $(CHECKS_DIR)/steps --config $(GRADE_NAME) \
	    layout=views signoff=signoff-run reset_four_state=reset-four-state \
	    clock_tree=clock-tree slvt_share=slvt-share utilization=utilization \
	    rc_correlation=rc-correlation slack_correlation=slack-correlation \
	    scan_shift=scan-shift floorplan_check=floorplan-check views_readback=views-readback \
	    $(if $(ECO),eco_wiring=eco-wiring)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_FLAGS   ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-checks: reset-four-state clock-tree slvt-share utilization rc-correlation slack-correlation

own-checks-fail: reset-four-state-fail clock-tree-fail slvt-share-fail utilization-fail \
                 rc-correlation-fail slack-correlation-fail

# ============================================================================
# Four-state reset
# ============================================================================

reset-four-state:
	$(RESET_CHECK) --work $(CHECKS_DIR)/reset

# The ring node's waiting-response flag loses its reset in a copy of the RTL.
reset-four-state-fail:
	@mkdir -p $(CHECKS_DIR)
	if $(RESET_CHECK) --work $(CHECKS_DIR)/reset_bad \
	    --patch tests/cases/reset_four_state_ring_reset.patch > $(CHECKS_DIR)/reset_bad.log 2>&1; then \
	    echo "reset-four-state-fail: the bad input passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/reset_bad.log
	grep -q '^RESET4 FAULT .*no response to the write of 0004' $(CHECKS_DIR)/reset_bad.log
	grep -q '^RESET4 FAULT .*res_valid 1 with res_attr=.*x' $(CHECKS_DIR)/reset_bad.log
	@echo "reset-four-state-fail: the bad input failed as expected"

# ============================================================================
# Clock tree with the macros' clock pins
# ============================================================================

clock-tree:
	CLOCK_TREE_REPORT=$(CHECKS_DIR)/clock_tree.rpt $(CLOCK_TREE)

# One attribute macro's clock pin is made 60 ps late.
clock-tree-fail:
	@mkdir -p $(CHECKS_DIR)
	if CLOCK_TREE_REPORT=$(CHECKS_DIR)/clock_tree_bad.rpt CLOCK_TREE_CASE=tests/cases/clock_tree_late_macro.tcl \
	    $(CLOCK_TREE) > $(CHECKS_DIR)/clock_tree_bad.log 2>&1; then \
	    echo "clock-tree-fail: the bad input passed" >&2; exit 1; fi
	grep -E '^(core_clk|ring_clk|CLOCK TREE)' $(CHECKS_DIR)/clock_tree_bad.log
	grep -q '^CLOCK TREE FAIL: core_clk skew .* over the 30 ps limit .*u_macro/clk' $(CHECKS_DIR)/clock_tree_bad.log
	@echo "clock-tree-fail: the bad input failed as expected"

# ============================================================================
# SLVT share and utilization
# ============================================================================

slvt-share:
	$(SLVT_SHARE) $(FINAL_DEF)

slvt-share-fail:
	@mkdir -p $(CHECKS_DIR)
	if $(SLVT_SHARE) tests/cases/slvt_share_bad.def > $(CHECKS_DIR)/slvt_bad.log 2>&1; then \
	    echo "slvt-share-fail: the bad input passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/slvt_bad.log
	grep -q '^SLVT FAIL: 40.00% over the 25% cap' $(CHECKS_DIR)/slvt_bad.log
	@echo "slvt-share-fail: the bad input failed as expected"

utilization:
	$(UTILIZATION) $(BASE_FLOW_DIR)/4_scan.def --final-def $(FINAL_DEF)

utilization-fail:
	@mkdir -p $(CHECKS_DIR)
	if $(UTILIZATION) tests/cases/utilization_bad.def > $(CHECKS_DIR)/utilization_bad.log 2>&1; then \
	    echo "utilization-fail: the bad input passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/utilization_bad.log
	grep -q '^UTILIZATION FAIL: starting 54.00%' $(CHECKS_DIR)/utilization_bad.log
	@echo "utilization-fail: the bad input failed as expected"

# ============================================================================
# RC correlation
# ============================================================================

rc-extract:
	@mkdir -p $(CHECKS_DIR)/rc
	RC_DEF=$(FINAL_DEF) RC_SPEF=$(RC_SPEF) $(OPENROAD_RUN) scripts/rc_extract.tcl \
	    2>&1 | tee $(CHECKS_DIR)/rc/extract.log

rc-correlation: rc-extract
	$(RC_CORRELATION) $(RC_SETTINGS)

# Fitted values for the layer_rc block of the settings. RC_FIT_UPDATE names a
# settings file whose generated block takes them, RC_FIT_SOURCE the run and
# commit of the layout (a derivative's own fit: doc/flow.rst, section 7).
RC_FIT_UPDATE ?=
RC_FIT_SOURCE ?=
rc-fit: rc-extract
	$(RC_CORRELATION) $(RC_SETTINGS) --fit$(if $(RC_FIT_UPDATE), --update $(RC_FIT_UPDATE) --source "$(RC_FIT_SOURCE)")

rc-correlation-fail: rc-extract
	if $(RC_CORRELATION) --settings tests/cases/rc_correlation_bad_settings.tcl \
	    > $(CHECKS_DIR)/rc_bad.log 2>&1; then \
	    echo "rc-correlation-fail: the bad input passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/rc_bad.log
	grep -q '^RC CORRELATION FAIL: over 10%: .*M4 C +' $(CHECKS_DIR)/rc_bad.log
	@echo "rc-correlation-fail: the bad input failed as expected"

# ============================================================================
# Slack correlation
# ============================================================================

# The tree stage is the base's, for an ECO too.
SLACK_CTS_REPORTS := --cts-slack $(BASE_FLOW_DIR)/reports/8_cts_slack.rpt \
                     --cts-clock $(BASE_FLOW_DIR)/reports/8_cts_clock.rpt

slack-correlation:
	$(SLACK_CORRELATION) $(SLACK_CTS_REPORTS) --signoff $(SIGNOFF_REPORT)

# Post-CTS slack of 27.7 ps against a signed-off -60 ps
slack-correlation-fail:
	@mkdir -p $(CHECKS_DIR)
	if $(SLACK_CORRELATION) --cts-slack tests/cases/slack_correlation_slack.rpt \
	    --cts-clock tests/cases/slack_correlation_clock.rpt \
	    --signoff tests/cases/slack_correlation_report.json > $(CHECKS_DIR)/slack_bad.log 2>&1; then \
	    echo "slack-correlation-fail: the bad input passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/slack_bad.log
	grep -q '^SLACK CORRELATION FAIL: post-CTS is +87.7 ps from sign-off' $(CHECKS_DIR)/slack_bad.log
	@echo "slack-correlation-fail: the bad input failed as expected"

# ============================================================================
# Reports for the run record
# ============================================================================

# Worst setup slack into each pipeline stage at SS, with the sign-off run's
# parasitics, and the ten worst paths. SLACK_STAGE=place or cts reads that
# stage's database with the flow's estimate and the stage's margin instead.
SLACK_STAGE     ?= final

stage-slack:
	@mkdir -p $(CHECKS_DIR)
	SLACK_STAGE=$(SLACK_STAGE) STAGE_PATHS=10 STAGE_SPEF=$(BUILD)/signoff/$(GRADE_NAME)/parasitics/SS.spef \
	    $(PNR_RUN) scripts/stage_slack.tcl 2>&1 | tee $(CHECKS_DIR)/stage_slack_$(SLACK_STAGE).log

# Each signal net's load on global routes against the placement estimate,
# on the tree database, and the nets that cross a macro
route-detours:
	$(PNR_RUN) scripts/route_detours.tcl 2>&1 | tee $(LOGS)/route_detours.log

exception-endpoints:
	@mkdir -p $(CHECKS_DIR)
	for mode in $(VIEW_MODES); do \
	    EXCEPTION_MODE=$$mode $(PNR_RUN) scripts/exception_endpoints.tcl 2>&1 \
	        | tee $(CHECKS_DIR)/exceptions_$$mode.log || exit 1; \
	done

# ============================================================================
# Wiring kept by an ECO
# ============================================================================

# Every net but the ECO's keeps its base wiring, and so do the supplies.
ECO_WIRING      := $(PYTHON) scripts/eco_wiring.py $(BASE_FLOW_DIR)/final.def

eco-wiring: $(LAST_STAMP)
	@test -n "$(ECO)" || { echo "eco-wiring: give ECO" >&2; exit 1; }
	$(ECO_WIRING) $(FINAL_DEF) $(FLOW_DIR)/eco_patch_nets.txt | tee $(CHECKS_DIR)/eco_wiring.log

# The first routed net's first point moved one track in a copy
eco-wiring-fail: $(LAST_STAMP)
	@test -n "$(ECO)" || { echo "eco-wiring-fail: give ECO" >&2; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	awk '/^NETS / {inside = 1} inside && !moved && match($$0, /ROUTED M[0-9]+ \( [0-9]+/) { \
	    x = substr($$0, RSTART, RLENGTH); split(x, word, " "); \
	    sub(/ROUTED M[0-9]+ \( [0-9]+/, word[1] " " word[2] " ( " (word[4] + 48)); moved = 1 } \
	    {print} END {exit !moved}' $(FINAL_DEF) > $(CHECKS_DIR)/eco_wiring_bad.def
	if $(ECO_WIRING) $(CHECKS_DIR)/eco_wiring_bad.def $(FLOW_DIR)/eco_patch_nets.txt \
	    > $(CHECKS_DIR)/eco_wiring_bad.log; then \
	    echo "eco-wiring-fail: a moved wire passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/eco_wiring_bad.log
	grep -q '^ECO WIRING FAIL: 1 other nets changed' $(CHECKS_DIR)/eco_wiring_bad.log
	@echo "eco-wiring-fail: the bad input failed as expected"

# ============================================================================
# Endpoint check
# ============================================================================

# The endpoint check sets aside the spare flops alone, so a merge flop with
# its clock pin open on the placed layout must stop it.
endpoint-check-fail: $(PLACE_STAMP)
	@mkdir -p $(CHECKS_DIR)
	if FLOW_DIR=$(BASE_FLOW_DIR) $(PNR_RUN) tests/cases/endpoint_unclocked.tcl \
	    > $(CHECKS_DIR)/endpoint_bad.log 2>&1; then \
	    echo "endpoint-check-fail: the bad input passed" >&2; exit 1; fi
	grep -E '^(Case|STOP|Endpoints)' $(CHECKS_DIR)/endpoint_bad.log
	grep -q '^STOP: constraints leave endpoints untimed: .*others .*u_merge.merge_hit' $(CHECKS_DIR)/endpoint_bad.log
	@echo "endpoint-check-fail: the bad input failed as expected"

# ============================================================================
# Hand-off views read back
# ============================================================================

views-readback:
	@mkdir -p $(CHECKS_DIR)
	READBACK_VIEWS=$(COMMITTED_VIEWS) $(VIEWS_READBACK) 2>&1 | tee $(CHECKS_DIR)/views_readback.log

# Copies of the committed views, one with the block's MACRO renamed in the
# abstract, one with the cells' area in place of the footprint at TT
VIEWS_BAD       := $(CHECKS_DIR)/views_bad

views-readback-fail:
	@mkdir -p $(VIEWS_BAD)
	cp $(COMMITTED_VIEWS)/*.* $(VIEWS_BAD)/
	sed -i 's/^MACRO $(DESIGN)$$/MACRO $(DESIGN)_renamed/; s/^END $(DESIGN)$$/END $(DESIGN)_renamed/' \
	    $(VIEWS_BAD)/$(DESIGN).lef
	if READBACK_VIEWS=$(VIEWS_BAD) $(VIEWS_READBACK) > $(CHECKS_DIR)/views_readback_bad.log 2>&1; then \
	    echo "views-readback-fail: the bad input passed" >&2; exit 1; fi
	grep '^VIEWS READBACK' $(CHECKS_DIR)/views_readback_bad.log
	grep -q '^VIEWS READBACK FAIL: .*/$(DESIGN).lef has no MACRO $(DESIGN)$$' $(CHECKS_DIR)/views_readback_bad.log
	cp $(COMMITTED_VIEWS)/*.* $(VIEWS_BAD)/
	sed -i 's/^\( *area : \)[0-9.]*;/\115492.427;/' $(VIEWS_BAD)/$(DESIGN)_tt.lib
	if READBACK_VIEWS=$(VIEWS_BAD) $(VIEWS_READBACK) > $(CHECKS_DIR)/views_readback_area.log 2>&1; then \
	    echo "views-readback-fail: the cell area passed" >&2; exit 1; fi
	grep '^VIEWS READBACK' $(CHECKS_DIR)/views_readback_area.log | tail -n 1
	grep -q '^VIEWS READBACK FAIL: .*_tt.lib gives $(DESIGN) area 15492.4' $(CHECKS_DIR)/views_readback_area.log
	@echo "views-readback-fail: the bad inputs failed as expected"

# ============================================================================
# One abstract for every grade and ECO
# ============================================================================

# The committed abstracts of both grades' bases and ECOs, compared by
# outline, pins and obstructions, since each header names its build folder
ABSTRACT_LEFS   := $(foreach grade,$(GRADES),$(foreach eco,base $(ECOS),views$(if $(filter $(MAIN_GRADE),$(grade)),,/$(grade))$(if $(filter base,$(eco)),,/$(eco))/$(DESIGN).lef))
ABSTRACT_COMPARE := $(PYTHON) scripts/abstract_compare.py --macro $(DESIGN)

abstract-check:
	$(ABSTRACT_COMPARE) $(ABSTRACT_LEFS)

# res_hit moved one slot east in a copy of the last abstract
abstract-check-fail:
	@mkdir -p $(CHECKS_DIR)
	awk '$$1 == "PIN" {pin = ($$2 == "res_hit")} pin && $$1 == "RECT" {$$2 += 0.576; $$4 += 0.576; moved = 1} \
	    {print} END {exit !moved}' $(lastword $(ABSTRACT_LEFS)) > $(CHECKS_DIR)/abstract_moved.lef
	if $(ABSTRACT_COMPARE) $(ABSTRACT_LEFS) $(CHECKS_DIR)/abstract_moved.lef > $(CHECKS_DIR)/abstract_bad.log; then \
	    echo "abstract-check-fail: a moved pin passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/abstract_bad.log
	grep -q '^FAIL  .*abstract_moved.lef: 1 differences .*pin res_hit' $(CHECKS_DIR)/abstract_bad.log
	@echo "abstract-check-fail: the bad input failed as expected"

# ============================================================================
# Speed grades
# ============================================================================

# Each grade's design file equals the main one but for the core period and
# the rate, and its modes and locked limits give the same period.
GRADE_CONFIGS   := $(foreach grade,$(GRADES),signoff/$(DESIGN)$(if $(filter $(MAIN_GRADE),$(grade)),,_$(grade)).toml)
GRADE_CHECK     := $(PYTHON) scripts/check_grades.py

grade-check:
	$(GRADE_CHECK) $(GRADE_CONFIGS)

# A grade whose design file has lost a source and whose mode keeps the main
# period
grade-check-fail:
	@mkdir -p $(CHECKS_DIR)
	if $(GRADE_CHECK) tests/cases/grade_bad.toml > $(CHECKS_DIR)/grade_bad.log 2>&1; then \
	    echo "grade-check-fail: the bad input passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/grade_bad.log
	grep -q '^GRADES FAIL: tests/cases/grade_bad.json differs from design.json at files$$' $(CHECKS_DIR)/grade_bad.log
	grep -q '^GRADES FAIL: .*mode func sets CORE_PERIOD_PS 1000, design file 0.9 ns' $(CHECKS_DIR)/grade_bad.log
	@echo "grade-check-fail: the bad input failed as expected"

# A grade's log cut off before its verdict fails the summary.
grade-summary-fail:
	@mkdir -p $(CHECKS_DIR)
	if $(PYTHON) scripts/grade_summary.py tests/cases/grade_summary_cut.log > $(CHECKS_DIR)/grade_summary_bad.log 2>&1; then \
	    echo "grade-summary-fail: the bad input passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/grade_summary_bad.log
	grep -q '^MAKE SIGNOFF FAIL: 1 of 1 configurations failed' $(CHECKS_DIR)/grade_summary_bad.log
	@echo "grade-summary-fail: the bad input failed as expected"

# ============================================================================
# Drop maps
# ============================================================================

# The finish stage's estimate and the last sign-off's drop, both at the TT
# supply, drawn over the die of the abstract
DROP_SUPPLY     := 0.7
DROP_MAPS_DIR   := $(CHECKS_DIR)/drop_maps
SIGNOFF_IR_DIR  := $(BUILD)/signoff/$(GRADE_NAME)/ir
DIE_SIZE         = $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' views/$(DESIGN).lef)

drop-maps: $(FINISH_STAMP)
	@mkdir -p $(DROP_MAPS_DIR)
	$(PYTHON) scripts/ir_map.py --out $(DROP_MAPS_DIR)/finish.png --die $(DIE_SIZE) \
	    --panel VDD $(FLOW_DIR)/reports/12_finish_ir_VDD.csv $(DROP_SUPPLY) \
	    --panel VSS $(FLOW_DIR)/reports/12_finish_ir_VSS.csv 0
	$(PYTHON) scripts/ir_map.py --out $(DROP_MAPS_DIR)/signoff.png --die $(DIE_SIZE) \
	    --panel VDD $(SIGNOFF_IR_DIR)/VDD.voltage.csv $(DROP_SUPPLY) \
	    --panel VSS $(SIGNOFF_IR_DIR)/VSS.voltage.csv 0


# ============================================================================
# Released configurations unchanged
# ============================================================================

# The released configurations rebuilt here against a build of the release
# commit in RELEASE_BUILD (a clone's build folder): netlists and final DEFs
# equal by content.
RELEASE_BUILD   ?=
COMPARE_BUILDS  := scripts/compare_builds.sh

release-compare:
	@test -n "$(RELEASE_BUILD)" || { echo "release-compare: give RELEASE_BUILD" >&2; exit 1; }
	$(MAKE) --no-print-directory GRADE=$(MAIN_GRADE) ECO= finish
	$(MAKE) --no-print-directory GRADE=900ps ECO= finish
	$(MAKE) --no-print-directory GRADE=$(MAIN_GRADE) ECO=eco1 finish
	$(MAKE) --no-print-directory GRADE=900ps ECO=eco1 finish
	$(COMPARE_BUILDS) $(RELEASE_BUILD) $(BUILD) | tee $(BUILD)/release_compare.txt

# A copy of this build with one line added to the 900 ps ECO's final DEF
release-compare-fail:
	rm -rf $(BUILD)/compare_bad
	for dir in flow 900ps/flow eco1/flow 900ps/eco1/flow; do \
	    mkdir -p $(BUILD)/compare_bad/$$dir; \
	    cp $(BUILD)/$$dir/1_synth.v $(BUILD)/$$dir/final.def $(BUILD)/$$dir/final.v $(BUILD)/compare_bad/$$dir/ || exit 1; \
	done
	echo "# changed" >> $(BUILD)/compare_bad/900ps/eco1/flow/final.def
	if $(COMPARE_BUILDS) $(BUILD) $(BUILD)/compare_bad > $(BUILD)/compare_bad.log; then \
	    echo "release-compare-fail: a changed DEF passed" >&2; exit 1; fi
	cat $(BUILD)/compare_bad.log
	grep -q '^900ps/eco1/flow    final.def .* DIFFERENT$$' $(BUILD)/compare_bad.log
	grep -q '^COMPARE FAIL: 1 of 12 files differ' $(BUILD)/compare_bad.log
	@echo "release-compare-fail: the bad input failed as expected"
