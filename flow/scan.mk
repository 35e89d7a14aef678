# ----------------------------------------------------------------------------
# scan.mk    Scan shift simulation and floorplan checks
# ----------------------------------------------------------------------------

# Included by the Makefile after its stage stamps. The simulator's Verilator
# front end is named in tools/tools.mk; plain Verilator serves otherwise.
VERILATE        ?= verilator
PYTHON          ?= python3

# The base is checked on its stitched and placed netlist, an ECO on its
# final one, against the base's chains.
SCAN_REPORT     := $(BASE_FLOW_DIR)/scan_chains.txt
START_DEF       := $(BASE_FLOW_DIR)/4_scan.def
ifeq ($(ECO),)
SCAN_WORK       := $(GRADE_DIR)/scan
SCAN_NETLIST    := $(FLOW_DIR)/6_stitch.v
SCAN_STAMP_USED := $(STITCH_STAMP)
FLOORPLAN_DEF   := $(FLOW_DIR)/7_place.def
FLOORPLAN_STAMP_USED := $(PLACE_STAMP)
else
SCAN_WORK       := $(GRADE_DIR)/$(ECO)/scan
SCAN_NETLIST    := $(FLOW_DIR)/final.v
SCAN_STAMP_USED := $(LAST_STAMP)
FLOORPLAN_DEF   := $(FLOW_DIR)/final.def
FLOORPLAN_STAMP_USED := $(LAST_STAMP)
endif
SCAN_SHIFT      := VERILATE="$(VERILATE)" SCAN_THREADS=4 scripts/scan_shift.sh
FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py

.PHONY: scan-shift scan-shift-fail floorplan-check floorplan-check-fail scan-checks

scan-checks: scan-shift scan-shift-fail floorplan-check floorplan-check-fail

# ============================================================================
# Shift simulation
# ============================================================================

scan-shift: $(SCAN_STAMP_USED)
	$(SCAN_SHIFT) --work $(SCAN_WORK)/shift $(SCAN_NETLIST) $(SCAN_REPORT)

# The simulation must fail when chain 3 is expected one flop longer, and when
# chain 5 is cut at its hundredth flop (SI tied to scan_en, high in shift).
scan-shift-fail: $(SCAN_STAMP_USED)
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

# The pins are held equal to the other grade's, whose layout is placed first.
# A derivative has a pin plan of its own, held equal to its committed
# abstract.
OTHER_PLACE_DEF := $(OTHER_GRADE_DIR)/flow/7_place.def
ABSTRACT_LEF    := $(COMMITTED_VIEWS)/$(VIEW_NAME).lef

ifeq ($(DERIVATIVE),)
floorplan-check: $(FLOORPLAN_STAMP_USED)
	$(MAKE) --no-print-directory GRADE=$(OTHER_GRADE) ECO= place
	$(FLOORPLAN_CHECK) $(FLOORPLAN_DEF) --start-def $(START_DEF) --scan-report $(SCAN_REPORT) \
	    --pins-of $(OTHER_PLACE_DEF)
else
floorplan-check: $(FLOORPLAN_STAMP_USED)
	$(FLOORPLAN_CHECK) $(FLOORPLAN_DEF) --start-def $(START_DEF) --scan-report $(SCAN_REPORT) \
	    --pins-lef $(ABSTRACT_LEF) --macro $(VIEW_NAME)
endif

# The planted faults are a turned macro, a cell in its halo, a result pin on
# the north edge and a layout without spare cells, and nothing else may
# fail. Then ring_out_data[0] leaves its west twin's slot in a copy of this
# layout, and res_hit is moved one slot east in a copy of the other grade's
# layout, or of a derivative's committed abstract.
floorplan-check-fail: $(FLOORPLAN_STAMP_USED)
	@mkdir -p $(SCAN_WORK)
	if $(FLOORPLAN_CHECK) tests/cases/floorplan_bad.def \
	    --scan-report tests/cases/floorplan_bad_chains.txt \
	    --settings tests/cases/floorplan_bad_settings.tcl > $(SCAN_WORK)/floorplan_bad.log; then \
	    echo "floorplan-check-fail: the bad layout passed" >&2; exit 1; fi
	cat $(SCAN_WORK)/floorplan_bad.log
	grep -q '^FAIL  macros: u_attr2 has orientation W' $(SCAN_WORK)/floorplan_bad.log
	grep -q 'scan_gate_2 in the halo of u_attr2' $(SCAN_WORK)/floorplan_bad.log
	grep -q '^FAIL  pin sides: .*res_valid is on the north edge' $(SCAN_WORK)/floorplan_bad.log
	grep -q '^FAIL  spare cells: the layout has no spare cells' $(SCAN_WORK)/floorplan_bad.log
	grep -q '^5 passed, 3 failed' $(SCAN_WORK)/floorplan_bad.log
	awk '$$1 == "-" {pin = ($$2 == "ring_out_data[0]")} pin && match($$0, /FIXED \( [0-9]+ [0-9]+/) { \
	    split(substr($$0, RSTART, RLENGTH), word, " "); \
	    sub(/FIXED \( [0-9]+ [0-9]+/, "FIXED ( " word[3] " " (word[4] + 384)); moved = 1; pin = 0 } \
	    {print} END {exit !moved}' $(FLOORPLAN_DEF) > $(SCAN_WORK)/side_moved.def
	if $(FLOORPLAN_CHECK) $(SCAN_WORK)/side_moved.def --start-def $(START_DEF) --scan-report $(SCAN_REPORT) \
	    > $(SCAN_WORK)/side_moved.log; then \
	    echo "floorplan-check-fail: an east pin off its west twin passed" >&2; exit 1; fi
	grep '^FAIL' $(SCAN_WORK)/side_moved.log
	grep -q '^FAIL  side slots: 1 east pins off their west slots: ring_out_data\[0\] at y ' $(SCAN_WORK)/side_moved.log
	grep -q '^7 passed, 1 failed' $(SCAN_WORK)/side_moved.log
ifeq ($(DERIVATIVE),)
	$(MAKE) --no-print-directory GRADE=$(OTHER_GRADE) ECO= place
	awk '$$1 == "-" {pin = ($$2 == "res_hit")} pin && match($$0, /FIXED \( [0-9]+/) { \
	    x = substr($$0, RSTART + 8, RLENGTH - 8); sub(/FIXED \( [0-9]+/, "FIXED ( " (x + 576)); moved = 1; pin = 0 } \
	    {print} END {exit !moved}' $(OTHER_PLACE_DEF) > $(SCAN_WORK)/pins_moved.def
	if $(FLOORPLAN_CHECK) $(FLOORPLAN_DEF) --start-def $(START_DEF) --scan-report $(SCAN_REPORT) \
	    --pins-of $(SCAN_WORK)/pins_moved.def > $(SCAN_WORK)/pins_moved.log; then \
	    echo "floorplan-check-fail: a moved pin passed" >&2; exit 1; fi
	grep '^FAIL' $(SCAN_WORK)/pins_moved.log
	grep -q '^FAIL  pin plan: 1 pins differ: res_hit at ' $(SCAN_WORK)/pins_moved.log
	grep -q '^8 passed, 1 failed' $(SCAN_WORK)/pins_moved.log
else
	awk '$$1 == "PIN" {pin = ($$2 == "res_hit")} pin && $$1 == "RECT" {$$2 += 0.576; $$4 += 0.576; moved = 1} \
	    {print} END {exit !moved}' $(ABSTRACT_LEF) > $(SCAN_WORK)/abstract_moved.lef
	if $(FLOORPLAN_CHECK) $(FLOORPLAN_DEF) --start-def $(START_DEF) --scan-report $(SCAN_REPORT) \
	    --pins-lef $(SCAN_WORK)/abstract_moved.lef --macro $(VIEW_NAME) > $(SCAN_WORK)/pins_moved.log; then \
	    echo "floorplan-check-fail: a moved pin passed" >&2; exit 1; fi
	grep '^FAIL' $(SCAN_WORK)/pins_moved.log
	grep -q '^FAIL  pin plan: 1 pins differ: res_hit at ' $(SCAN_WORK)/pins_moved.log
	grep -q '^8 passed, 1 failed' $(SCAN_WORK)/pins_moved.log
endif
	@echo "floorplan-check-fail: the bad layouts failed as expected"
