#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff_steps.sh    Sign-off steps in order, with a pending-aware summary
# ----------------------------------------------------------------------------
set -uo pipefail

# Each argument is KEY=TARGET, a make target run in turn. A failed step whose
# KEY has a row in signoff/pending is OPEN. The sign-off step itself is OPEN
# when the command says SIGNOFF OPEN, because its own rows carry its misses.

usage() {
    echo "usage: $0 [--logs DIR] [--pending FILE] [--config NAME] KEY=TARGET ..." >&2
    exit 2
}

logs=build/signoff_checks/steps
pending=signoff/pending
config=
while [[ ${1:-} == --* ]]; do
    case $1 in
        --logs)    logs=$2; shift 2 ;;
        --pending) pending=$2; shift 2 ;;
        --config)  config=$2; shift 2 ;;
        *)         usage ;;
    esac
done
[[ $# -gt 0 ]] || usage
mkdir -p "$logs"
make=${STEP_MAKE:-make}

# ============================================================================
# Pending rows of the project's own checks
# ============================================================================

# A key CHECK@NAME holds only for the configuration NAME.
declare -A reasons
if [[ -f $pending ]]; then
    while read -r key reason; do
        [[ -z $key || $key == \#* || $key == *:* ]] && continue
        if [[ $key == *@* ]]; then
            [[ ${key#*@} == "$config" ]] || continue
            key=${key%%@*}
        fi
        reasons[$key]=${reason:-no reason given}
    done < "$pending"
fi

# ============================================================================
# Steps
# ============================================================================

keys=()
declare -A verdicts notes
stopped=""
for step in "$@"; do
    key=${step%%=*}
    target=${step#*=}
    [[ -n $key && -n $target && $key != "$step" ]] || usage
    keys+=("$key")
    log=$logs/$key.log

    if [[ -n $stopped ]]; then
        verdicts[$key]=FAIL
        notes[$key]="not run, $stopped failed"
        continue
    fi

    echo "== $key (make $target)"
    start=$SECONDS
    $make --no-print-directory "$target" > "$log" 2>&1
    status=$?
    last=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' "$log" | tail -n 1)
    if [[ $status -eq 0 && $last == "SIGNOFF OPEN"* ]]; then
        verdicts[$key]=OPEN
        notes[$key]="$last"
    elif [[ $status -eq 0 ]]; then
        verdicts[$key]=PASS
        notes[$key]=$(grep -E '(PASS|OPEN)' "$log" | tail -n 1)
    elif [[ -n ${reasons[$key]:-} ]]; then
        verdicts[$key]=OPEN
        notes[$key]="listed: ${reasons[$key]}"
    else
        verdicts[$key]=FAIL
        notes[$key]=$(grep -E '(FAIL|ERROR|STOP)' "$log" | tail -n 1)
    fi
    if [[ ${verdicts[$key]} == PASS && -n ${reasons[$key]:-} ]]; then
        verdicts[$key]=FAIL
        notes[$key]="passes, so its row in $pending must be removed"
    fi
    echo "   ${verdicts[$key]} ($((SECONDS - start)) s), log $log"
    [[ $key == layout && ${verdicts[$key]} == FAIL ]] && stopped=layout
done

# ============================================================================
# Summary
# ============================================================================

echo
echo "Sign-off steps"
failed=0
open=0
for key in "${keys[@]}"; do
    printf '%-6s %-18s %s\n' "${verdicts[$key]}" "$key" "${notes[$key]:0:110}"
    [[ ${verdicts[$key]} == FAIL ]] && failed=$((failed + 1))
    [[ ${verdicts[$key]} == OPEN ]] && open=$((open + 1))
done
for key in "${!reasons[@]}"; do
    if [[ -z ${verdicts[$key]:-} ]]; then
        echo "FAIL   $key  has a row in $pending but is no step"
        failed=$((failed + 1))
    fi
done

if [[ $failed -gt 0 ]]; then
    echo "MAKE SIGNOFF FAIL: $failed failed, $open open"
    exit 1
elif [[ $open -gt 0 ]]; then
    echo "MAKE SIGNOFF OPEN: $open open, all listed in $pending or the sign-off's own rows"
    exit 0
fi
echo "MAKE SIGNOFF PASS"
