# ----------------------------------------------------------------------------
# scan.mk    Scan shift simulation and floorplan checks
# ----------------------------------------------------------------------------

# Included by the Makefile after its stage stamps. The simulator's Verilator
# front end is named in tools/tools.mk; plain Verilator serves otherwise.
VERILATE        ?= verilator
PYTHON          ?= python3

SCAN_WORK       := $(GRADE_DIR)/scan
SCAN_NETLIST    := $(FLOW_DIR)/6_stitch.v
SCAN_REPORT     := $(FLOW_DIR)/scan_chains.txt
FLOORPLAN_DEF   := $(FLOW_DIR)/7_place.def
START_DEF       := $(FLOW_DIR)/4_scan.def
SCAN_SHIFT      := VERILATE="$(VERILATE)" SCAN_THREADS=4 scripts/scan_shift.sh
FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py

.PHONY: scan-shift scan-shift-fail floorplan-check floorplan-check-fail scan-checks

scan-checks: scan-shift scan-shift-fail floorplan-check floorplan-check-fail

# ============================================================================
# Shift simulation
# ============================================================================

scan-shift: $(STITCH_STAMP)
	$(SCAN_SHIFT) --work $(SCAN_WORK)/shift $(SCAN_NETLIST) $(SCAN_REPORT)

# The simulation must fail when chain 3 is expected one flop longer, and when
# chain 5 is cut at its hundredth flop (SI tied to scan_en, high in shift).
scan-shift-fail: $(STITCH_STAMP)
	@mkdir -p $(SCAN_WORK)
	if $(SCAN_SHIFT) --offset 3:1 --work $(SCAN_WORK)/shift $(SCAN_NETLIST) $(SCAN_REPORT) \
	    > $(SCAN_WORK)/shift_long.log 2>&1; then \
	    echo "scan-shift-fail: a wrong chain length passed" >&2; exit 1; fi
	grep -q '^SCAN FAIL chain 3:' $(SCAN_WORK)/shift_long.log
	grep -q '^8 passed, 1 failed' $(SCAN_WORK)/shift_long.log
	flop=$$(awk '/^chain 5 /{inside=1; next} /^chain /{inside=0} inside && ++count == 100 {print $$1; exit}' \
	    $(SCAN_REPORT)); \
	test -n "$$flop"; \
	cell="\\$$flop " awk 'index($$0, ENVIRON["cell"]) {cut = 1} \
	    cut && sub(/\.SI\([^)]*\)/, ".SI(scan_en)") {cut = 0; done = 1} {print} \
	    END {exit !done}' $(SCAN_NETLIST) > $(SCAN_WORK)/cut_chain.v
	if $(SCAN_SHIFT) --work $(SCAN_WORK)/shift_cut $(SCAN_WORK)/cut_chain.v $(SCAN_REPORT) \
	    > $(SCAN_WORK)/shift_cut.log 2>&1; then \
	    echo "scan-shift-fail: a cut chain passed" >&2; exit 1; fi
	grep -q '^SCAN FAIL chain 5:' $(SCAN_WORK)/shift_cut.log
	grep -q '^8 passed, 1 failed' $(SCAN_WORK)/shift_cut.log
	@echo "scan-shift-fail: both bad inputs failed as expected"

# ============================================================================
# Floorplan and scan targets
# ============================================================================

floorplan-check: $(PLACE_STAMP)
	$(FLOORPLAN_CHECK) $(FLOORPLAN_DEF) --start-def $(START_DEF) --scan-report $(SCAN_REPORT)

# The planted faults are a turned macro, a cell in its halo and a result
# pin on the north edge, and nothing else may fail.
floorplan-check-fail:
	@mkdir -p $(SCAN_WORK)
	if $(FLOORPLAN_CHECK) tests/cases/floorplan_bad.def \
	    --scan-report tests/cases/floorplan_bad_chains.txt \
	    --settings tests/cases/floorplan_bad_settings.tcl > $(SCAN_WORK)/floorplan_bad.log; then \
	    echo "floorplan-check-fail: the bad layout passed" >&2; exit 1; fi
	cat $(SCAN_WORK)/floorplan_bad.log
	grep -q '^FAIL  macros: u_attr2 has orientation W' $(SCAN_WORK)/floorplan_bad.log
	grep -q 'scan_gate_2 in the halo of u_attr2' $(SCAN_WORK)/floorplan_bad.log
	grep -q '^FAIL  pin sides: .*res_valid is on the north edge' $(SCAN_WORK)/floorplan_bad.log
	grep -q '^4 passed, 2 failed' $(SCAN_WORK)/floorplan_bad.log
	@echo "floorplan-check-fail: the bad layout failed as expected"
