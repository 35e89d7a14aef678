#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Equivalence of a netlist against the RTL with eqcheck
# ----------------------------------------------------------------------------
#
# tools/eqcheck/run.sh NETLIST WORK_DIR THREADS [stitched]
# Run from the repository root after synthesis. A netlist with stitched
# chains is compared with scan_out taken off both sides, since the RTL ties
# it low. Only exit 0 is a pass.

set -euo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ] || { [ $# -eq 4 ] && [ "$4" != stitched ]; }; then
    echo "usage: tools/eqcheck/run.sh NETLIST WORK_DIR THREADS [stitched]" >&2
    exit 2
fi
netlist=$1
threads=$3
stitched=${4:-}
root=$(pwd -P)
stages=${FLOW_DIR:-build/flow}/1_synth_stages
for needed in "$netlist" rtl/files.f build/tech/lib_ss.list "$stages/hints.lec"; do
    [ -e "$needed" ] || { echo "equiv: missing $needed" >&2; exit 1; }
done

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$2"
work=$(cd "$2" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"

mapfile -t sources < <(grep -v '^\s*$\|^\s*#\|^\s*//' rtl/files.f)
mapfile -t libraries < <(grep -v '^#' build/tech/lib_ss.list)
lib_flags=()
for library in "${libraries[@]}"; do lib_flags+=(--lib "$library"); done

if [ "$stitched" = stitched ]; then
    gatesyn ref --top segrel_lir "${lib_flags[@]}" --remove-port scan_out -o "$work/in/ref.v" \
        --findings "$work/in/ref.findings" "${sources[@]}"
    python3 "$root/tools/eqcheck/drop_port.py" scan_out "$netlist" "$work/in/net.v"
else
    gatesyn ref --top segrel_lir "${lib_flags[@]}" -o "$work/in/ref.v" \
        --findings "$work/in/ref.findings" "${sources[@]}"
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

for library in "${libraries[@]}"; do
    case $library in
        *.gz) gzip -dc "$library" > "$work/in/$(basename "${library%.gz}")" ;;
        *)    cp "$library" "$work/in/" ;;
    esac
done
liberty=$(cd "$work" && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)

sed -e "s|@LIBERTY@|$liberty|" -e "s|@HINTS@|'in/stages'|" -e "s|@THREADS@|$threads|" \
    "$root/tools/eqcheck/job.yaml.in" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
