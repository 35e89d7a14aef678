#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# compare_builds.sh    Released configurations against a reference build
# ----------------------------------------------------------------------------
# Usage: scripts/compare_builds.sh REFERENCE_BUILD BUILD
# Compares the synthesized netlist, the final DEF and the final netlist of
# each released configuration by content. Exits 1 on a difference and 2 when
# a file is missing.

set -uo pipefail

configurations=(flow 900ps/flow eco1/flow 900ps/eco1/flow)
products=(1_synth.v final.def final.v)

[[ $# -eq 2 ]] || { echo "usage: $0 REFERENCE_BUILD BUILD" >&2; exit 2; }
reference=$1
build=$2

missing=0
differ=0
printf '%-18s %-10s %-16s %-16s %s\n' configuration product reference build result
for configuration in "${configurations[@]}"; do
    for product in "${products[@]}"; do
        here=$build/$configuration/$product
        there=$reference/$configuration/$product
        if [[ ! -s $here || ! -s $there ]]; then
            printf '%-18s %-10s %s\n' "$configuration" "$product" "MISSING ${here} or ${there}"
            missing=$((missing + 1))
            continue
        fi
        sum_here=$(sha256sum < "$here" | cut -c1-16)
        sum_there=$(sha256sum < "$there" | cut -c1-16)
        result=equal
        if [[ $sum_here != "$sum_there" ]]; then
            result=DIFFERENT
            differ=$((differ + 1))
        fi
        printf '%-18s %-10s %-16s %-16s %s\n' "$configuration" "$product" "$sum_there" "$sum_here" "$result"
    done
done

count=$(( ${#configurations[@]} * ${#products[@]} ))
if (( missing )); then
    echo "COMPARE FAIL: $missing of $count files missing"
    exit 2
fi
if (( differ )); then
    echo "COMPARE FAIL: $differ of $count files differ"
    exit 1
fi
echo "COMPARE PASS: $count files equal"
