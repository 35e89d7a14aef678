#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_tree.sh    Clock-tree check at every corner and mode
# ----------------------------------------------------------------------------
set -uo pipefail

usage() {
    echo "usage: $0 --db DB --parasitics DIR --out DIR [--corners LIST] [--modes LIST] [--case FILE]" >&2
    exit 2
}

database=
parasitics=
out=
corners="ss tt ff"
modes="func shift capture"
case_file=
while [[ $# -gt 0 ]]; do
    case $1 in
        --db)         database=$2; shift 2 ;;
        --parasitics) parasitics=$2; shift 2 ;;
        --out)        out=$2; shift 2 ;;
        --corners)    corners=$2; shift 2 ;;
        --modes)      modes=$2; shift 2 ;;
        --case)       case_file=$2; shift 2 ;;
        *)            usage ;;
    esac
done
[[ -n $database && -n $parasitics && -n $out && -n $corners && -n $modes ]] || usage
[[ -n ${PNR_RUN:-} ]] || { echo "CLOCK TREE FAIL: PNR_RUN is not set"; exit 1; }

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
say() {
    echo "$*" | tee -a "$summary"
}

# ============================================================================
# One session for each corner and mode
# ============================================================================

# Each corner reads the sign-off's own extraction for it (SS.spef, TT.spef,
# FF.spef).
sessions=0
failed=()
for corner in $corners; do
    for mode in $modes; do
        sessions=$((sessions + 1))
        name=${corner}_${mode}
        log=$out/$name.log
        CLOCK_TREE_DB=$database CLOCK_TREE_SPEF=$parasitics/${corner^^}.spef \
            CLOCK_TREE_CORNER=$corner CLOCK_TREE_MODE=$mode CLOCK_TREE_REPORT=$out/$name.rpt \
            CLOCK_TREE_CASE=$case_file $PNR_RUN scripts/clock_tree_report.tcl > "$log" 2>&1
        status=$?

        grep -E '^Clock tree: bad input ' "$log" | tee -a "$summary"
        if (( sessions == 1 )); then
            grep -E '^clock +corner ' "$log" | tee -a "$summary"
        fi
        grep -E '^(core_clk|ring_clk|Clock pins) ' "$log" | tee -a "$summary"
        verdicts=$(grep -E '^CLOCK TREE (PASS|FAIL): ' "$log")
        if [[ -n $verdicts ]]; then
            say "$verdicts"
        else
            say "CLOCK TREE FAIL: $corner $mode: no verdict (exit $status), see $log"
            tail -n 5 "$log"
        fi
        if [[ $status -ne 0 || $verdicts != "CLOCK TREE PASS: "* || $verdicts == *$'\n'* ]]; then
            failed+=("$corner $mode")
        fi
    done
done

# ============================================================================
# Verdict
# ============================================================================

if (( ${#failed[@]} )); then
    list=$(printf '%s, ' "${failed[@]}")
    say "CLOCK TREE FAIL: ${#failed[@]} of $sessions corner and mode sessions failed (${list%, })"
    exit 1
fi
say "CLOCK TREE PASS: $sessions corner and mode sessions"
