#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_trial.sh    Flat hold trial sessions of one configuration
# ----------------------------------------------------------------------------
set -uo pipefail

usage() {
    echo "usage: $0 --config NAME --out DIR --netlist V --spef SPEF --views DIR --view-name NAME" \
         "--functional MODE --modes LIST --balance LIST --tech DIR" >&2
    exit 2
}

while [[ $# -gt 0 ]]; do
    case $1 in
        --config)     config=$2; shift 2 ;;
        --out)        out=$2; shift 2 ;;
        --netlist)    netlist=$2; shift 2 ;;
        --spef)       spef=$2; shift 2 ;;
        --views)      views=$2; shift 2 ;;
        --view-name)  view_name=$2; shift 2 ;;
        --functional) functional=$2; shift 2 ;;
        --modes)      modes=$2; shift 2 ;;
        --balance)    balance=$2; shift 2 ;;
        --tech)       tech=$2; shift 2 ;;
        *)            usage ;;
    esac
done
for name in config out netlist spef views view_name functional modes balance tech; do
    [[ -n ${!name:-} ]] || { echo "FLAT TRIAL FAIL: no --${name//_/-} given"; usage; }
done
[[ -n ${PNR_RUN:-} ]] || { echo "FLAT TRIAL FAIL: PNR_RUN is not set"; exit 1; }
python=${PYTHON_EXE:-python3}

mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log "$out"/*.rpt "$out"/*.v

# ============================================================================
# Trial tops
# ============================================================================

# One top instantiates the netlist's module, the other the view's cell.
$python trial_top/make_top.py --netlist "$netlist" --balance "$balance" --out "$out/trial_top.v" \
    2>&1 | tee "$out/make_top.log"
$python trial_top/make_top.py --netlist "$netlist" --cell "$view_name" --balance "$balance" \
    --out "$out/trial_top_view.v" 2>&1 | tee -a "$out/make_top.log"

# ============================================================================
# Sessions, one mode and session at a time
# ============================================================================

# Every session runs even when one before it fails, so that the summary
# names every missing report.
for mode in $modes; do
    if [[ $mode == "$functional" ]]; then model=$views/${view_name}_ff.lib; else model=$views/${view_name}_${mode}_ff.lib; fi
    for session in alone flat view; do
        top=$out/trial_top.v
        [[ $session == view ]] && top=$out/trial_top_view.v
        TRIAL_SESSION=$session TRIAL_MODE=$mode TRIAL_TECH=$tech TRIAL_THREADS=4 \
        TRIAL_NETLIST=$netlist TRIAL_SPEF=$spef TRIAL_TOP=$top TRIAL_VIEW=$model \
        TRIAL_REPORT=$out/${mode}_$session.txt TRIAL_PATHS=$out/${mode}_$session.rpt \
            timeout 1800 $PNR_RUN trial_top/flat_trial.tcl > "$out/${mode}_$session.log" 2>&1
        status=$?
        (( status == 0 )) || echo "Flat trial: $mode $session exited $status, see $out/${mode}_$session.log"
    done
done

# ============================================================================
# Verdict
# ============================================================================

$python trial_top/flat_summary.py --dir "$out" --config "$config" --modes "$modes" | tee "$out/verdict.log"
