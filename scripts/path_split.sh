#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# path_split.sh    Tree and sign-off worst paths split at every stage
# ----------------------------------------------------------------------------

# Usage: path_split.sh --config NAME --signoff DIR --out DIR
# Run from the top folder with FLOW_DIR, CORE_PERIOD_PS and DERIVATIVE of
# the configuration, and PNR_RUN set. A stage whose database is missing
# fails, except the second global-route round, which runs only when the
# first leaves something failing.

set -euo pipefail

fail() { echo "PATH SPLIT FAIL: $*"; exit 1; }

config= signoff= out=
while [[ $# -gt 0 ]]; do
    case $1 in
        --config)  config=$2; shift 2 ;;
        --signoff) signoff=$2; shift 2 ;;
        --out)     out=$2; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done
[[ -n $config && -n $signoff && -n $out ]] || fail "--config, --signoff and --out are needed"
[[ -n ${PNR_RUN:-} ]] || fail "PNR_RUN is not set"
[[ -n ${FLOW_DIR:-} ]] || fail "FLOW_DIR is not set"
python=${PYTHON_EXE:-python3}

mkdir -p "$out/logs"
paths=$out/$config.paths.tsv
rm -f "$paths" "$out/$config".*.tsv
$python scripts/path_split.py signoff-worst --signoff "$signoff" --paths "$paths"

# Stages in flow order
tables=()
split() {
    local stage=$1 parasitics=$2 margin=$3 worst=$4
    if [[ ! -f $FLOW_DIR/$stage.odb ]]; then
        [[ $stage == 9_grt_round2 ]] && { echo "Path split: $stage not run"; return; }
        fail "missing $FLOW_DIR/$stage.odb"
    fi
    SPLIT_CONFIG=$config SPLIT_STAGE=$stage SPLIT_PARASITICS=$parasitics SPLIT_MARGIN=$margin \
        SPLIT_WORST=$worst SPLIT_PATHS=$paths SPLIT_OUT=$out/$config.$stage.tsv \
        $PNR_RUN scripts/path_split.tcl > "$out/logs/$config.$stage.log" 2>&1 \
        || { tail -3 "$out/logs/$config.$stage.log"; fail "$stage"; }
    grep "^Path split" "$out/logs/$config.$stage.log" || true
    tables+=("$out/$config.$stage.tsv")
}
split 8_cts placement 1 tree
split 9_grt_routed global_routing 0 none
split 9_grt_round1 global_routing 0 none
split 9_grt_round2 global_routing 0 none
split 9_grt global_routing 0 none
split 10_route spef 0 none
split final spef 0 none

$python scripts/path_split.py table --signoff-root "$(dirname "$signoff")" --out "$out/tables" "${tables[@]}"
echo "PATH SPLIT PASS: $config, ${#tables[@]} stages"
