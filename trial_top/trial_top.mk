# ----------------------------------------------------------------------------
# trial_top.mk    Flat hold trial of the block in a test top
# ----------------------------------------------------------------------------

# Included by the Makefile after flow/signoff.mk. The block's routed netlist
# is timed flat in a test top with the sign-off's FF parasitics, against the
# block alone and against the top with the block's timing model. One corner
# and one mode a session, at most four threads each.
FLAT_TRIAL_DIR      ?= $(GRADE_DIR)$(if $(ECO),/$(ECO))/flat_trial
FLAT_TRIAL_NETLIST  ?= $(BUILD)/signoff/$(GRADE_NAME)/layout/final.v
FLAT_TRIAL_SPEF     ?= $(BUILD)/signoff/$(GRADE_NAME)/parasitics/FF.spef
FLAT_TRIAL_VIEWS    ?= $(VIEWS_DIR)
FLAT_TRIAL_MODES    ?= $(VIEW_MODES)
FLAT_TRIAL_RUN      := $(subst -threads $(THREADS),-threads 4,$(PNR_RUN))

# Balance buffers on the top registers' branch, so that they are clocked
# near the block's mean FF arrival (doc/integration.rst, sections 2 and 8.3)
FLAT_TRIAL_BALANCE_segrel_lir       := core_clk=7,ring_clk=6
FLAT_TRIAL_BALANCE_segrel_lir_900ps := core_clk=9,ring_clk=8
FLAT_TRIAL_BALANCE_segrel_lir_p4    := core_clk=10,ring_clk=11
FLAT_TRIAL_BALANCE  ?= $(FLAT_TRIAL_BALANCE_$(GRADE_NAME))

FLAT_TRIAL = PNR_RUN="$(FLAT_TRIAL_RUN)" PYTHON_EXE=$(PYTHON_EXE) trial_top/flat_trial.sh --config $(GRADE_NAME) \
             --views $(FLAT_TRIAL_VIEWS) --view-name $(VIEW_NAME) --functional $(FUNCTIONAL_MODE) \
             --balance "$(FLAT_TRIAL_BALANCE)" --tech $(TECH_DIR)

.PHONY: flat-trial flat-trial-fail

flat-trial:
	$(FLAT_TRIAL) --out $(FLAT_TRIAL_DIR) --netlist $(FLAT_TRIAL_NETLIST) --spef $(FLAT_TRIAL_SPEF) \
	    --modes "$(FLAT_TRIAL_MODES)"

# The func sessions twice: with the SPEF missing, and with the sign-off's
# netlist of another configuration against this one's parasitics
FLAT_TRIAL_BAD   := $(FLAT_TRIAL_DIR)_bad
FLAT_TRIAL_OTHER := $(BUILD)/signoff/$(if $(DERIVATIVE),$(DESIGN),$(DESIGN)_$(firstword $(DERIVATIVES)))/layout/final.v

flat-trial-fail:
	@mkdir -p $(FLAT_TRIAL_BAD)
	if $(FLAT_TRIAL) --out $(FLAT_TRIAL_BAD)/missing --netlist $(FLAT_TRIAL_NETLIST) \
	    --spef $(FLAT_TRIAL_BAD)/missing.spef --modes func > $(FLAT_TRIAL_BAD)/missing.log 2>&1; then \
	    echo "flat-trial-fail: a missing SPEF passed" >&2; exit 1; fi
	grep '^FLAT TRIAL' $(FLAT_TRIAL_BAD)/missing.log
	grep -q '^FLAT TRIAL FAIL: func alone: TRIAL_SPEF: missing input .*/missing.spef$$' $(FLAT_TRIAL_BAD)/missing.log
	grep -q '^FLAT TRIAL $(GRADE_NAME) func: not measured$$' $(FLAT_TRIAL_BAD)/missing.log
	if $(FLAT_TRIAL) --out $(FLAT_TRIAL_BAD)/mismatch --netlist $(FLAT_TRIAL_OTHER) \
	    --spef $(FLAT_TRIAL_SPEF) --modes func > $(FLAT_TRIAL_BAD)/mismatch.log 2>&1; then \
	    echo "flat-trial-fail: a netlist of another configuration passed" >&2; exit 1; fi
	grep '^FLAT TRIAL' $(FLAT_TRIAL_BAD)/mismatch.log
	grep -q '^FLAT TRIAL FAIL: func flat: the SPEF names [0-9]* nets or pins that the netlist lacks' \
	    $(FLAT_TRIAL_BAD)/mismatch.log
	@echo "flat-trial-fail: the bad inputs failed as expected"
