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
CLOCK_ESTIMATE  := $(CHECKS_DIR)/rc/clock_estimate.spef

CLOCK_TREE      = PNR_RUN="$(PNR_RUN)" scripts/clock_tree.sh --db $(FINAL_DB) \
                  --parasitics $(BUILD)/signoff/$(GRADE_NAME)/parasitics --corners "ss tt ff" --modes "$(VIEW_MODES)"
RESET_CHECK     := SIM_RUN="$(SIM_RUN)" scripts/reset_four_state.sh$(if $(ECO), --rtl $(ECO_SOURCES)/$(ECO)/rtl)$(if $(DERIVATIVE), --design $(DESIGN_FILE))
UTILIZATION     := $(PYTHON) scripts/utilization.py
SLVT_SHARE      := $(PYTHON) scripts/slvt_share.py
RC_SETTINGS     := --settings flow/settings.tcl$(if $(DERIVATIVE), --settings $(DERIVATIVE_SETTINGS))
RC_CORRELATION  := $(PYTHON) scripts/rc_correlation.py $(FINAL_DEF) $(RC_SPEF) --clock-estimate $(CLOCK_ESTIMATE)
SLACK_CORRELATION := $(PYTHON) scripts/slack_correlation.py
VIEWS_READBACK  := $(OPENROAD_RUN) scripts/views_readback.tcl

.PHONY: signoff signoff-grade signoff-run own-checks own-checks-fail reset-four-state reset-four-state-fail \
        clock-tree clock-tree-fail slvt-share slvt-share-fail utilization utilization-fail \
        rc-extract rc-clock-estimate rc-correlation rc-fit rc-correlation-fail slack-correlation slack-correlation-fail \
        stage-slack route-detours exception-endpoints views-readback views-readback-fail views-model-fail \
        views-xor-fail views-equiv-fail drop-maps \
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
	@$(MAKE) --no-print-directory stage-table

signoff-grade:
	STEP_MAKE="$(MAKE)" scripts/signoff_steps.sh --logs $(CHECKS_DIR)/steps --config $(GRADE_NAME) \
	    layout=views signoff=signoff-run reset_four_state=reset-four-state \
	    clock_tree=clock-tree slvt_share=slvt-share utilization=utilization \
	    rc_correlation=rc-correlation slack_correlation=slack-correlation \
	    scan_shift=scan-shift floorplan_check=floorplan-check views_readback=views-readback \
	    drv_report=drv-report mode_endpoints=mode-endpoints \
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

# Every corner and mode on the sign-off run's parasitics, so it follows
# signoff-run.
clock-tree:
	$(CLOCK_TREE) --out $(CHECKS_DIR)/clock_tree

# The SS functional session twice: with the clock-path limit cut to 30 ps,
# and with one macro's clock pin made 60 ps late
clock-tree-fail:
	@mkdir -p $(CHECKS_DIR)
	if $(CLOCK_TREE) --corners ss --modes func --case tests/cases/clock_tree_tight_limit.sdc \
	    --out $(CHECKS_DIR)/clock_tree_bad_limit > $(CHECKS_DIR)/clock_tree_bad_limit.log 2>&1; then \
	    echo "clock-tree-fail: the lowered limit passed" >&2; exit 1; fi
	grep -E '^(Clock pins|CLOCK TREE)' $(CHECKS_DIR)/clock_tree_bad_limit.log
	grep -q '^CLOCK TREE FAIL: ss func: [0-9]* of [0-9]* clock-network pins over the 30.0 ps limit' \
	    $(CHECKS_DIR)/clock_tree_bad_limit.log
	if $(CLOCK_TREE) --corners ss --modes func --case tests/cases/clock_tree_late_macro_pin.tcl \
	    --out $(CHECKS_DIR)/clock_tree_bad_macro > $(CHECKS_DIR)/clock_tree_bad_macro.log 2>&1; then \
	    echo "clock-tree-fail: the late macro passed" >&2; exit 1; fi
	grep -E '^(core_clk|CLOCK TREE)' $(CHECKS_DIR)/clock_tree_bad_macro.log
	grep -q '^CLOCK TREE FAIL: ss func: core_clk skew .* over the 30 ps limit (latest sink .*/clk)$$' \
	    $(CHECKS_DIR)/clock_tree_bad_macro.log
	@echo "clock-tree-fail: the bad inputs failed as expected"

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

# Each clock net's estimated length, from the estimate that the tree stage
# makes, for the clock rows
rc-clock-estimate:
	@mkdir -p $(CHECKS_DIR)/rc
	CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(CLOCK_ESTIMATE) $(PNR_RUN) scripts/clock_estimate.tcl \
	    2>&1 | tee $(CHECKS_DIR)/rc/clock_estimate.log

rc-correlation: rc-extract rc-clock-estimate
	$(RC_CORRELATION) $(RC_SETTINGS)

# Fitted values for the layer_rc block of the settings, or with RC_FIT_CLOCK=1
# for the clock_wire_fit block. RC_FIT_UPDATE names a settings file whose
# generated block takes them, RC_FIT_SOURCE the run and commit of the layout
# (a derivative's own fit: doc/flow.rst, section 7).
RC_FIT_UPDATE ?=
RC_FIT_SOURCE ?=
RC_FIT_CLOCK  ?=
rc-fit: rc-extract rc-clock-estimate
	$(RC_CORRELATION) $(RC_SETTINGS) $(if $(RC_FIT_CLOCK),--fit-clock,--fit)$(if $(RC_FIT_UPDATE), \
	    --update $(RC_FIT_UPDATE) --source "$(RC_FIT_SOURCE)")

# A layer's C far from extraction, and the clock wires' C twice the routed
rc-correlation-fail: rc-extract rc-clock-estimate
	if $(RC_CORRELATION) --settings tests/cases/rc_correlation_bad_settings.tcl \
	    > $(CHECKS_DIR)/rc_bad.log 2>&1; then \
	    echo "rc-correlation-fail: the bad input passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/rc_bad.log
	grep -q '^RC CORRELATION FAIL: over 10%: .*M4 C +' $(CHECKS_DIR)/rc_bad.log
	if $(RC_CORRELATION) --settings tests/cases/rc_correlation_bad_clock_settings.tcl \
	    > $(CHECKS_DIR)/rc_bad_clock.log 2>&1; then \
	    echo "rc-correlation-fail: the bad clock input passed" >&2; exit 1; fi
	grep -E '^(clock |RC CORRELATION)' $(CHECKS_DIR)/rc_bad_clock.log
	grep -q '^RC CORRELATION FAIL: over 10%: .*clock C +' $(CHECKS_DIR)/rc_bad_clock.log
	@echo "rc-correlation-fail: the bad inputs failed as expected"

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

# Worst setup slack at SS and hold slack at FF of every configuration at each
# stage, synthesis to sign-off, from the reports of STAGE_TABLE_BUILD.
# STAGE_TABLE_UPDATE names a document whose generated block takes the
# tables, and STAGE_TABLE_SOURCE the run that made the build.
STAGE_TABLE       := $(PYTHON) scripts/stage_table.py
STAGE_TABLE_BUILD ?= $(BUILD)
STAGE_TABLE_DIR   := $(BUILD)/signoff_checks
STAGE_TABLE_BAD   := $(STAGE_TABLE_DIR)/stage_table_bad
STAGE_TABLE_UPDATE ?=
STAGE_TABLE_SOURCE ?=
STAGE_TABLE_FLAGS  = $(if $(STAGE_TABLE_UPDATE),--update $(STAGE_TABLE_UPDATE)) \
                     $(if $(STAGE_TABLE_SOURCE),--source "$(STAGE_TABLE_SOURCE)")

.PHONY: stage-table stage-table-fail
stage-table:
	@mkdir -p $(STAGE_TABLE_DIR)
	$(STAGE_TABLE) --build $(STAGE_TABLE_BUILD) --out $(STAGE_TABLE_DIR)/stage_table.rst \
	    --csv $(STAGE_TABLE_DIR)/stage_table.csv $(STAGE_TABLE_FLAGS)

# The build's stage reports, logs and sign-off reports copied, with the
# derivative's report after repair on global routes cut off in its ff line
stage-table-fail:
	rm -rf $(STAGE_TABLE_BAD)
	mkdir -p $(STAGE_TABLE_BAD)
	cd $(STAGE_TABLE_BUILD) && find . -path ./signoff_checks/stage_table_bad -prune -o \( -path '*flow/reports/*' \
	    \( -name '*_slack.rpt' -o -name '*_setup.rpt' -o -name '*_clock.rpt' -o -name 1_synth_estimate.rpt \) \
	    -o -path '*flow/logs/*.log' -o -path './signoff/*/report.json' \
	    -o -path '*signoff_checks/clock_tree/ss_func.rpt' \) -print \
	    | xargs cp --parents -t $(abspath $(STAGE_TABLE_BAD))
	cp tests/cases/stage_table_slack.rpt $(STAGE_TABLE_BAD)/p4/flow/reports/9_grt_slack.rpt
	if $(STAGE_TABLE) --build $(STAGE_TABLE_BAD) > $(STAGE_TABLE_DIR)/stage_table_bad.log 2>&1; then \
	    echo "stage-table-fail: the bad input passed" >&2; exit 1; fi
	cat $(STAGE_TABLE_DIR)/stage_table_bad.log
	grep -q '^STAGE TABLE FAIL: .*/p4/flow/reports/9_grt_slack.rpt:2: unparsed line$$' \
	    $(STAGE_TABLE_DIR)/stage_table_bad.log
	@echo "stage-table-fail: the bad input failed as expected"

# The tree stage's skew stop on its saved database, and with the stops of a
# case file set far below the tree's skew
SKEW_STOP_BAD := $(BUILD)/signoff_checks/skew_stop_bad.log
.PHONY: skew-stop skew-stop-fail
skew-stop:
	FLOW_DIR=$(BASE_FLOW_DIR) $(PNR_RUN) scripts/skew_stop.tcl 2>&1 | tee $(BASE_FLOW_DIR)/skew_stop.log
	grep -q '^SKEW STOP PASS: 8_cts$$' $(BASE_FLOW_DIR)/skew_stop.log

skew-stop-fail:
	@mkdir -p $(dir $(SKEW_STOP_BAD))
	if FLOW_DIR=$(BASE_FLOW_DIR) SKEW_CASE=tests/cases/skew_stops_low.tcl $(PNR_RUN) scripts/skew_stop.tcl \
	    > $(SKEW_STOP_BAD) 2>&1; then \
	    echo "skew-stop-fail: the low stops passed" >&2; exit 1; fi
	grep -E '^(Skew|STOP)' $(SKEW_STOP_BAD)
	grep -q '^STOP: skew over its stop: core_clk ss skew [0-9.]* ps, stop 5.0 ps at 8_cts' $(SKEW_STOP_BAD)
	@echo "skew-stop-fail: the bad input failed as expected"

# The saved global routes timed again in a fresh session against a copy of
# the stage's reports whose SS setup figure was changed
ROUTE_SESSION_BAD := $(BUILD)/signoff_checks/route_session_bad
.PHONY: route-session route-session-fail
route-session:
	$(PNR_RUN) scripts/route_session.tcl 2>&1 | tee $(LOGS)/9_grt_session.log

route-session-fail:
	rm -rf $(ROUTE_SESSION_BAD)
	mkdir -p $(ROUTE_SESSION_BAD)/reports
	ln -s $(abspath $(FLOW_DIR))/9_grt.odb $(abspath $(FLOW_DIR))/9_grt.segments $(ROUTE_SESSION_BAD)/
	cp $(FLOW_DIR)/reports/9_grt_clock.rpt $(ROUTE_SESSION_BAD)/reports/
	sed -E 's/^(ss +setup worst) +[-0-9.]+/\1    999.9/' $(FLOW_DIR)/reports/9_grt_slack.rpt \
	    > $(ROUTE_SESSION_BAD)/reports/9_grt_slack.rpt
	if FLOW_DIR=$(ROUTE_SESSION_BAD) $(PNR_RUN) scripts/route_session.tcl > $(ROUTE_SESSION_BAD).log 2>&1; then \
	    echo "route-session-fail: the bad input passed" >&2; exit 1; fi
	grep 'Session:\|ROUTE SESSION' $(ROUTE_SESSION_BAD).log
	grep -q '^ROUTE SESSION FAIL: 1 figures of 9_grt differ' $(ROUTE_SESSION_BAD).log
	@echo "route-session-fail: the bad input failed as expected"

# The tree stage's and the sign-off's worst setup paths split into clock,
# cell and wire delay at every stage, with the cells changed between stages
PATH_SPLIT_DIR := $(BUILD)/signoff_checks/path_split
.PHONY: path-split route-compare
path-split:
	PNR_RUN="$(PNR_RUN)" scripts/path_split.sh --config $(GRADE_NAME) \
	    --signoff $(BUILD)/signoff/$(GRADE_NAME) --out $(PATH_SPLIT_DIR)

# The global routes' estimate against the routed extraction, net by net, on
# the worst setup paths of the global routes
ROUTE_COMPARE_DIR := $(BUILD)/signoff_checks/route_compare/$(GRADE_NAME)
route-compare:
	@mkdir -p $(ROUTE_COMPARE_DIR)
	for side in global routed; do \
	    COMPARE_SIDE=$$side COMPARE_DIR=$(ROUTE_COMPARE_DIR) $(PNR_RUN) scripts/route_compare.tcl \
	        > $(ROUTE_COMPARE_DIR)/$$side.log 2>&1 || { tail -3 $(ROUTE_COMPARE_DIR)/$$side.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/route_compare.py --dir $(ROUTE_COMPARE_DIR) --routed-spef $(FLOW_DIR)/10_route.spef \
	    --label $(GRADE_NAME)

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

# Timed endpoints of each mode, setup and recovery at SS, hold and removal at
# FF, on the sign-off run's parasitics, so they follow signoff-run. The
# comparison lists the checks that capture alone times.
SIGNOFF_PARASITICS := $(BUILD)/signoff/$(GRADE_NAME)/parasitics
MODE_ENDPOINTS_DIR := $(CHECKS_DIR)/mode_endpoints
MODE_ENDPOINTS_BAD := $(CHECKS_DIR)/mode_endpoints_bad
MODE_ENDPOINT_RUN   = ENDPOINT_DB=$(FINAL_DB) $(PNR_RUN) scripts/mode_endpoints.tcl
MODE_ENDPOINTS_COMPARE := $(PYTHON) scripts/mode_endpoints.py --modes $(VIEW_MODES) --only capture

.PHONY: mode-endpoints mode-endpoints-fail drv-report
mode-endpoints:
	@mkdir -p $(MODE_ENDPOINTS_DIR)
	for mode in $(VIEW_MODES); do for corner in ss ff; do \
	    list=$(MODE_ENDPOINTS_DIR)/$${mode}_$$corner; \
	    ENDPOINT_MODE=$$mode ENDPOINT_CORNER=$$corner ENDPOINT_SPEF=$(SIGNOFF_PARASITICS)/$${corner^^}.spef \
	        ENDPOINT_LIST=$$list.txt $(MODE_ENDPOINT_RUN) > $$list.log 2>&1 || { tail -n 5 $$list.log >&2; exit 1; }; \
	    grep '^MODE ENDPOINTS' $$list.log; \
	done; done
	$(MODE_ENDPOINTS_COMPARE) $(MODE_ENDPOINTS_DIR) | tee $(CHECKS_DIR)/mode_endpoints.txt

# Constraints whose clocks reach no register, and copies of the lists with
# one slack unreadable and with capture's FF list emptied
mode-endpoints-fail: mode-endpoints
	rm -rf $(MODE_ENDPOINTS_BAD) && mkdir -p $(MODE_ENDPOINTS_BAD)
	if ENDPOINT_MODE=capture ENDPOINT_CORNER=ss ENDPOINT_SPEF=$(SIGNOFF_PARASITICS)/SS.spef \
	    ENDPOINT_SDC=tests/cases/mode_endpoints_no_clock.sdc ENDPOINT_LIST=$(MODE_ENDPOINTS_BAD)/capture_ss.txt \
	    $(MODE_ENDPOINT_RUN) > $(MODE_ENDPOINTS_BAD)/no_clock.log 2>&1; then \
	    echo "mode-endpoints-fail: constraints without a clock passed" >&2; exit 1; fi
	grep '^MODE ENDPOINTS' $(MODE_ENDPOINTS_BAD)/no_clock.log
	grep -q '^MODE ENDPOINTS FAIL: capture ss: no timed endpoint under tests/cases/mode_endpoints_no_clock.sdc$$' \
	    $(MODE_ENDPOINTS_BAD)/no_clock.log
	cp $(MODE_ENDPOINTS_DIR)/*.txt $(MODE_ENDPOINTS_BAD)/
	sed -i '0,/^setup  */s/^\(setup  *\)-\?[0-9.]*/\1INF/' $(MODE_ENDPOINTS_BAD)/capture_ss.txt
	if $(MODE_ENDPOINTS_COMPARE) $(MODE_ENDPOINTS_BAD) > $(MODE_ENDPOINTS_BAD)/unparsed.log; then \
	    echo "mode-endpoints-fail: an unreadable slack passed" >&2; exit 1; fi
	cat $(MODE_ENDPOINTS_BAD)/unparsed.log
	grep -q '^MODE ENDPOINTS FAIL: .*/capture_ss.txt:[0-9]*: unparsed line$$' $(MODE_ENDPOINTS_BAD)/unparsed.log
	cp $(MODE_ENDPOINTS_DIR)/capture_ss.txt $(MODE_ENDPOINTS_BAD)/
	sed '/^[a-z_]*  *-\?[0-9]*\.[0-9]*  /d; s/^count .*/count        0/' $(MODE_ENDPOINTS_DIR)/capture_ff.txt \
	    > $(MODE_ENDPOINTS_BAD)/capture_ff.txt
	if $(MODE_ENDPOINTS_COMPARE) $(MODE_ENDPOINTS_BAD) > $(MODE_ENDPOINTS_BAD)/empty.log; then \
	    echo "mode-endpoints-fail: an empty list passed" >&2; exit 1; fi
	cat $(MODE_ENDPOINTS_BAD)/empty.log
	grep -q '^MODE ENDPOINTS FAIL: .*/capture_ff.txt: capture at ff has no timed endpoint$$' $(MODE_ENDPOINTS_BAD)/empty.log
	@echo "mode-endpoints-fail: the bad inputs failed as expected"

# Transition, load and fanout of the final layout in func at SS, a record
drv-report:
	@mkdir -p $(CHECKS_DIR)
	DRV_DB=$(FINAL_DB) DRV_SPEF=$(SIGNOFF_PARASITICS)/SS.spef $(PNR_RUN) scripts/drv_report.tcl \
	    > $(CHECKS_DIR)/drv_report.log 2>&1 || { tail -n 5 $(CHECKS_DIR)/drv_report.log >&2; exit 1; }
	grep '^DRV' $(CHECKS_DIR)/drv_report.log | tee $(CHECKS_DIR)/drv_report.txt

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
# abstract, one with the cells' area in place of the footprint at TT, and
# one whose shift model at SS has lost the arcs of scan_out[3]
VIEWS_BAD       := $(CHECKS_DIR)/views_bad
SHIFT_MODEL_SS  := $(VIEW_NAME)_shift_ss.lib

views-readback-fail:
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	cp $(COMMITTED_VIEWS)/*.* $(VIEWS_BAD)/
	sed -i 's/^MACRO $(VIEW_NAME)$$/MACRO $(VIEW_NAME)_renamed/; s/^END $(VIEW_NAME)$$/END $(VIEW_NAME)_renamed/' \
	    $(VIEWS_BAD)/$(VIEW_NAME).lef
	if READBACK_VIEWS=$(VIEWS_BAD) $(VIEWS_READBACK) > $(CHECKS_DIR)/views_readback_bad.log 2>&1; then \
	    echo "views-readback-fail: the bad input passed" >&2; exit 1; fi
	grep '^VIEWS READBACK' $(CHECKS_DIR)/views_readback_bad.log
	grep -q '^VIEWS READBACK FAIL: .*/$(VIEW_NAME).lef has no MACRO $(VIEW_NAME)$$' $(CHECKS_DIR)/views_readback_bad.log
	cp $(COMMITTED_VIEWS)/*.* $(VIEWS_BAD)/
	sed -i 's/^\( *area : \)[0-9.]*;/\115492.427;/' $(VIEWS_BAD)/$(VIEW_NAME)_tt.lib
	if READBACK_VIEWS=$(VIEWS_BAD) $(VIEWS_READBACK) > $(CHECKS_DIR)/views_readback_area.log 2>&1; then \
	    echo "views-readback-fail: the cell area passed" >&2; exit 1; fi
	grep '^VIEWS READBACK' $(CHECKS_DIR)/views_readback_area.log | tail -n 1
	grep -q '^VIEWS READBACK FAIL: .*_tt.lib gives $(VIEW_NAME) area 15492.4' $(CHECKS_DIR)/views_readback_area.log
	cp $(COMMITTED_VIEWS)/*.* $(VIEWS_BAD)/
	awk -v pin='scan_out[3]' -f tests/cases/liberty_drop_arcs.awk $(COMMITTED_VIEWS)/$(SHIFT_MODEL_SS) \
	    > $(VIEWS_BAD)/$(SHIFT_MODEL_SS)
	if READBACK_VIEWS=$(VIEWS_BAD) $(VIEWS_READBACK) > $(CHECKS_DIR)/views_readback_arcs.log 2>&1; then \
	    echo "views-readback-fail: a model without arcs on scan_out[3] passed" >&2; exit 1; fi
	grep '^VIEWS READBACK' $(CHECKS_DIR)/views_readback_arcs.log | tail -n 1
	grep -q '^VIEWS READBACK FAIL: .*/$(SHIFT_MODEL_SS) lacks the arcs of 1 live ports of shift: scan_out\[3\] (no clock' \
	    $(CHECKS_DIR)/views_readback_arcs.log
	@echo "views-readback-fail: the bad inputs failed as expected"

# The SS shift model written with scan_en and test_mode held high, as
# shift.sdc holds them
views-model-fail:
	@mkdir -p $(CHECKS_DIR)
	if VIEWS_DIR=$(CHECKS_DIR)/views_held VIEW_FREE_PORTS= VIEW=timing VIEW_MODE=shift VIEW_CORNER=ss \
	    $(PNR_RUN) flow/views.tcl > $(CHECKS_DIR)/views_held.log 2>&1; then \
	    echo "views-model-fail: a shift model behind held clock gates passed" >&2; exit 1; fi
	grep '^STOP' $(CHECKS_DIR)/views_held.log
	grep -q '^STOP: shift model: [0-9]* clock gates have their test enable held at 1' $(CHECKS_DIR)/views_held.log
	@echo "views-model-fail: the bad input failed as expected"

# ============================================================================
# A derivative's renamed GDS and netlist
# ============================================================================

# A copy of the renamed GDS with one M2 shape of the top moved 48 nm, and a
# GDS that is missing
views-xor-fail:
	@test -n "$(DERIVATIVE)" || { echo "views-xor-fail: give DERIVATIVE" >&2; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) tests/cases/gds_shape_moved.py $(VIEWS_DIR)/$(VIEW_NAME).gds $(CHECKS_DIR)/xor_moved.gds \
	    $(VIEW_NAME) 20/0 48
	if $(VIEWS_XOR) $(FLOW_DIR)/final.gds $(DESIGN) $(CHECKS_DIR)/xor_moved.gds $(VIEW_NAME) \
	    > $(CHECKS_DIR)/xor_moved.log 2>&1; then \
	    echo "views-xor-fail: a moved shape passed" >&2; exit 1; fi
	grep -v ' 0 XOR polygons, 0 texts differ$$' $(CHECKS_DIR)/xor_moved.log
	grep -q '^GDS XOR FAIL: .* on 1 of [0-9]* layers: 20/0$$' $(CHECKS_DIR)/xor_moved.log
	if $(VIEWS_XOR) $(CHECKS_DIR)/missing.gds $(DESIGN) $(VIEWS_DIR)/$(VIEW_NAME).gds $(VIEW_NAME) \
	    > $(CHECKS_DIR)/xor_missing.log 2>&1; then \
	    echo "views-xor-fail: a missing GDS passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/xor_missing.log
	grep -q '^GDS XOR FAIL: cannot compare: missing .*/missing.gds$$' $(CHECKS_DIR)/xor_missing.log
	@echo "views-xor-fail: the bad inputs failed as expected"

# A copy of the renamed netlist with its first XOR2x2 made an XNOR2x2
views-equiv-fail:
	@test -n "$(DERIVATIVE)" || { echo "views-equiv-fail: give DERIVATIVE" >&2; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	sed '0,/^ XOR2x2_ASAP7_75t_L _/s// XNOR2x2_ASAP7_75t_L _/' $(VIEWS_DIR)/$(VIEW_NAME).v > $(CHECKS_DIR)/equiv_xnor.v
	! cmp -s $(VIEWS_DIR)/$(VIEW_NAME).v $(CHECKS_DIR)/equiv_xnor.v
	if $(VIEWS_EQUIV) $(FLOW_DIR)/final.v $(DESIGN) $(CHECKS_DIR)/equiv_xnor.v $(VIEW_NAME) \
	    $(CHECKS_DIR)/equiv_xnor $(THREADS) > $(CHECKS_DIR)/equiv_xnor.log 2>&1; then \
	    echo "views-equiv-fail: a changed gate passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/equiv_xnor.log
	grep -q '^NETLIST EQUIV FAIL: .*equiv_xnor.v ($(VIEW_NAME)) is not equivalent' $(CHECKS_DIR)/equiv_xnor.log
	@echo "views-equiv-fail: the bad input failed as expected"

# ============================================================================
# Abstracts and names of every configuration
# ============================================================================

# The committed views of every configuration. Those that share a block name
# must have one abstract, compared by outline, pins and obstructions since
# each header names its build folder, and no Liberty cell or library name
# may stand for two outlines.
ABSTRACT_VIEWS  := $(foreach grade,$(GRADES),$(foreach eco,base $(ECOS),views$(if $(filter $(MAIN_GRADE),$(grade)),,/$(grade))$(if $(filter base,$(eco)),,/$(eco)))) \
                   $(DERIVATIVES:%=views/%)
ABSTRACT_COMPARE := $(PYTHON) scripts/abstract_compare.py
ABSTRACT_BAD    := $(CHECKS_DIR)/abstract_bad

abstract-check:
	$(ABSTRACT_COMPARE) $(ABSTRACT_VIEWS)

# res_hit moved one slot east in a copy of the main grade's ECO, and a copy
# of the first derivative under the base's name
abstract-check-fail:
	rm -rf $(ABSTRACT_BAD) && mkdir -p $(ABSTRACT_BAD)/moved $(ABSTRACT_BAD)/shared
	cp views/eco1/$(DESIGN).lef views/eco1/*.lib $(ABSTRACT_BAD)/moved/
	awk '$$1 == "PIN" {pin = ($$2 == "res_hit")} pin && $$1 == "RECT" {$$2 += 0.576; $$4 += 0.576; moved = 1} \
	    {print} END {exit !moved}' views/eco1/$(DESIGN).lef > $(ABSTRACT_BAD)/moved/$(DESIGN).lef
	if $(ABSTRACT_COMPARE) $(ABSTRACT_VIEWS) $(ABSTRACT_BAD)/moved > $(CHECKS_DIR)/abstract_bad.log; then \
	    echo "abstract-check-fail: a moved pin passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/abstract_bad.log
	grep -q '^FAIL  .*moved/$(DESIGN).lef: MACRO $(DESIGN) as in .*, with 1 differences: pin res_hit' $(CHECKS_DIR)/abstract_bad.log
	derivative=$(firstword $(DERIVATIVES)); \
	cp views/$$derivative/*.lef views/$$derivative/*.lib $(ABSTRACT_BAD)/shared/ && \
	sed -i 's/^MACRO $(DESIGN)_'$$derivative'$$/MACRO $(DESIGN)/; s/^END $(DESIGN)_'$$derivative'$$/END $(DESIGN)/' \
	    $(ABSTRACT_BAD)/shared/*.lef && \
	sed -i 's/^\( *cell *( *"\?\)$(DESIGN)_'$$derivative'\("\? *)\)/\1$(DESIGN)\2/' $(ABSTRACT_BAD)/shared/*.lib
	if $(ABSTRACT_COMPARE) $(ABSTRACT_VIEWS) $(ABSTRACT_BAD)/shared > $(CHECKS_DIR)/abstract_shared.log; then \
	    echo "abstract-check-fail: two outlines under one name passed" >&2; exit 1; fi
	cat $(CHECKS_DIR)/abstract_shared.log
	grep -q '^FAIL  .*shared/.*\.lef: MACRO $(DESIGN) as in .*, with [0-9]* differences: size ' $(CHECKS_DIR)/abstract_shared.log
	grep -q '^FAIL  Liberty cell $(DESIGN) stands for 2 outlines' $(CHECKS_DIR)/abstract_shared.log
	@echo "abstract-check-fail: the bad inputs failed as expected"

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
DIE_SIZE         = $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(COMMITTED_VIEWS)/$(VIEW_NAME).lef)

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

# Every configuration laid out again here and compared with a build of the
# release commit in RELEASE_BUILD (a clone's build folder). The RTL and
# synthesis are frozen, so each synthesized netlist must equal the release's,
# and the layout files that changed are listed without failing.
RELEASE_BUILD   ?=
COMPARE_BUILDS  := scripts/compare_builds.sh

release-compare:
	@test -n "$(RELEASE_BUILD)" || { echo "release-compare: give RELEASE_BUILD" >&2; exit 1; }
	$(MAKE) --no-print-directory GRADE=$(MAIN_GRADE) ECO= DERIVATIVE= finish
	$(MAKE) --no-print-directory GRADE=900ps ECO= DERIVATIVE= finish
	$(MAKE) --no-print-directory GRADE=$(MAIN_GRADE) ECO=eco1 DERIVATIVE= finish
	$(MAKE) --no-print-directory GRADE=900ps ECO=eco1 DERIVATIVE= finish
	$(MAKE) --no-print-directory GRADE=$(MAIN_GRADE) ECO= DERIVATIVE=p4 finish
	$(COMPARE_BUILDS) $(RELEASE_BUILD) $(BUILD) | tee $(BUILD)/release_compare.txt

# A copy of this build, first with one line added to the 900 ps ECO's final
# DEF, which is listed, and then with one line of the 1000 ps ECO's
# synthesized netlist changed, which fails
COMPARE_BAD     := $(BUILD)/compare_bad

release-compare-fail:
	rm -rf $(COMPARE_BAD)
	for dir in flow 900ps/flow eco1/flow 900ps/eco1/flow p4/flow; do \
	    mkdir -p $(COMPARE_BAD)/$$dir; \
	    cp $(BUILD)/$$dir/1_synth.v $(BUILD)/$$dir/final.def $(BUILD)/$$dir/final.v $(COMPARE_BAD)/$$dir/ || exit 1; \
	done
	echo "# changed" >> $(COMPARE_BAD)/900ps/eco1/flow/final.def
	$(COMPARE_BUILDS) $(BUILD) $(COMPARE_BAD) > $(BUILD)/compare_bad_def.log
	cat $(BUILD)/compare_bad_def.log
	grep -q '^900ps/eco1/flow    final.def .* changed$$' $(BUILD)/compare_bad_def.log
	grep -q '^COMPARE PASS: 5 synthesized netlists equal, 1 of 10 layout files changed$$' $(BUILD)/compare_bad_def.log
	sed -i '5s|$$| // changed|' $(COMPARE_BAD)/eco1/flow/1_synth.v
	if $(COMPARE_BUILDS) $(BUILD) $(COMPARE_BAD) > $(BUILD)/compare_bad.log; then \
	    echo "release-compare-fail: a changed netlist passed" >&2; exit 1; fi
	cat $(BUILD)/compare_bad.log
	grep -q '^eco1/flow          1_synth.v .* DIFFERENT, byte [0-9]*, line 5$$' $(BUILD)/compare_bad.log
	grep -q '^COMPARE FAIL: 1 of 5 synthesized netlists differ$$' $(BUILD)/compare_bad.log
	@echo "release-compare-fail: the bad input failed as expected"
