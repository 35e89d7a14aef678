#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# rename.sh    Renamed netlist against the signed-off one with eqcheck
# ----------------------------------------------------------------------------
#
# tools/eqcheck/rename.sh GOLDEN GOLDEN_TOP CANDIDATE CANDIDATE_TOP WORK_DIR THREADS
# Run from the repository root. Only exit 0 is a pass.

set -euo pipefail

if [ $# -ne 6 ]; then
    echo "usage: tools/eqcheck/rename.sh GOLDEN GOLDEN_TOP CANDIDATE CANDIDATE_TOP WORK_DIR THREADS" >&2
    exit 2
fi
golden=$1
golden_top=$2
candidate=$3
candidate_top=$4
threads=$6
root=$(pwd -P)
for needed in "$golden" "$candidate" build/tech/lib_ss.list; do
    [ -s "$needed" ] || { echo "NETLIST EQUIV FAIL: missing $needed"; exit 1; }
done

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$5"
work=$(cd "$5" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

mapfile -t libraries < <(grep -v '^#' build/tech/lib_ss.list)
for library in "${libraries[@]}"; do
    case $library in
        *.gz) gzip -dc "$library" > "$work/in/$(basename "${library%.gz}")" ;;
        *)    cp "$library" "$work/in/" ;;
    esac
done
liberty=$(cd "$work" && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)

sed -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_TOP@|$golden_top|" -e "s|@CANDIDATE_TOP@|$candidate_top|" \
    -e "s|@THREADS@|$threads|" "$root/tools/eqcheck/rename_job.yaml.in" > "$work/job.yaml"

status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
grep -E 'Verdict|suspect' "$work/run.log" || true
case $status in
    0) echo "NETLIST EQUIV PASS: $candidate ($candidate_top) equals $golden ($golden_top) register by register" ;;
    1) echo "NETLIST EQUIV FAIL: $candidate ($candidate_top) is not equivalent to $golden ($golden_top)" ;;
    2) echo "NETLIST EQUIV FAIL: no answer for $candidate against $golden" ;;
    *) echo "NETLIST EQUIV FAIL: the equivalence checker stopped with exit $status, see $work/run.log" ;;
esac
exit $status
