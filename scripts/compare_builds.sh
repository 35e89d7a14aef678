#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# compare_builds.sh    Released configurations against a reference build
# ----------------------------------------------------------------------------
# Usage: scripts/compare_builds.sh REFERENCE_BUILD BUILD
# Exits 1 when a synthesized netlist differs and 2 when a file is missing.

set -uo pipefail

configurations=(flow 900ps/flow eco1/flow 900ps/eco1/flow p4/flow)
netlist=1_synth.v
layout_files=(final.def final.v)

# The derivative's netlist may carry either top name.
derivative=p4/flow
top_names='segrel_lir|segrel_lir_p4'

[[ $# -eq 2 ]] || { echo "usage: $0 REFERENCE_BUILD BUILD" >&2; exit 2; }
reference=$1
build=$2

short_sum() {
    sha256sum < "$1" | cut -c1-16
}

row() {
    printf '%-18s %-10s %-16s %-16s %s\n' "$@"
}

absent() {
    local path
    for path in "$@"; do
        [[ -s $path ]] || printf ' %s' "$path"
    done
}

# ============================================================================
# Synthesized netlists
# ============================================================================

missing=0
netlists_differ=0
row configuration file reference build result
for configuration in "${configurations[@]}"; do
    here=$build/$configuration/$netlist
    there=$reference/$configuration/$netlist
    if [[ ! -s $here || ! -s $there ]]; then
        row "$configuration" "$netlist" - - "MISSING$(absent "$there" "$here")"
        missing=$((missing + 1))
        continue
    fi
    result=equal
    if ! cmp -s "$there" "$here"; then
        result="DIFFERENT, $(cmp "$there" "$here" 2>&1 | sed -E 's/.*differ: //; s/^cmp: //')"
        if [[ $configuration == "$derivative" ]] && cmp -s \
            <(sed -E "s/^module ($top_names)\\b/module TOP/" "$there") \
            <(sed -E "s/^module ($top_names)\\b/module TOP/" "$here"); then
            result="equal but for the module name"
        else
            netlists_differ=$((netlists_differ + 1))
        fi
    fi
    row "$configuration" "$netlist" "$(short_sum "$there")" "$(short_sum "$here")" "$result"
done

# ============================================================================
# Layout files
# ============================================================================

# Every configuration is laid out again in this release, so only the files
# that changed are listed.
layouts_differ=0
for configuration in "${configurations[@]}"; do
    for file in "${layout_files[@]}"; do
        here=$build/$configuration/$file
        there=$reference/$configuration/$file
        if [[ ! -s $here || ! -s $there ]]; then
            row "$configuration" "$file" - - "MISSING$(absent "$there" "$here")"
            missing=$((missing + 1))
            continue
        fi
        if ! cmp -s "$there" "$here"; then
            row "$configuration" "$file" "$(short_sum "$there")" "$(short_sum "$here")" changed
            layouts_differ=$((layouts_differ + 1))
        fi
    done
done

# ============================================================================
# Verdict
# ============================================================================

netlists=${#configurations[@]}
layouts=$(( ${#configurations[@]} * ${#layout_files[@]} ))
if (( netlists_differ )); then
    echo "COMPARE FAIL: $netlists_differ of $netlists synthesized netlists differ"
fi
if (( missing )); then
    echo "COMPARE FAIL: $missing of $((netlists + layouts)) files missing"
    exit 2
fi
(( netlists_differ )) && exit 1
echo "COMPARE PASS: $netlists synthesized netlists equal, $layouts_differ of $layouts layout files changed"
