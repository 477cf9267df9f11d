#!/bin/bash
# Writes the report excerpts of a run record into runs/RUN/ from the run's
# build folder and the log of its make signoff:
#   scripts/run_excerpts.sh RUN BUILD_FOLDER MAKE_SIGNOFF_LOG [RELEASE_LOG RELEASE_OUT]
# RELEASE_LOG and RELEASE_OUT are the log and output folder of a
# 'signoff run --release' on the same build, when the run has one.
# DESIGN_NAME picks another build of the flow, such as vanth_mwl_rev3.
# Every excerpt names this script in its first line. It stops on the first
# missing input, so that no excerpt is left empty or stale.
set -euo pipefail

run=$1
build=$2
log=$3
release_log=${4:-}
release_out=${5:-}
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/runs/$run
name=${DESIGN_NAME:-vanth_mwl}
design=$build/$name
reports=$design/reports
signoff=$build/signoff/$name

need() {
    for file in "$@"; do
        [ -s "$file" ] || { echo "missing or empty: $file" >&2; exit 1; }
    done
}

need "$log" "$design/logs/views.log" "$reports/final_layout.png" "$reports/eco_changes.txt" "$reports/eco_clock_slew.txt" \
    "$signoff/report.json" "$design/views/vanth_mwl.lef"
for corner in SS TT FF; do
    need "$reports/clock_tree_$corner.txt" "$reports/interface_timing_$corner.txt"
done
mkdir -p "$out"

head="# run $run, written by scripts/run_excerpts.sh"

{
    echo "$head: the summary lines of the sign-off command in make signoff, then the own scripts' verdicts and make's return code"
    grep -E '^(PASS|FAIL|N/A|SIGNOFF|make rc)' "$log"
} > "$out/signoff_summary.txt"
grep -q '^SIGNOFF ' "$out/signoff_summary.txt" || { echo "no SIGNOFF line in $log" >&2; exit 1; }

{
    echo "$head: scripts/check_views.py on the views (make views inside make signoff), its output as printed in logs/views.log"
    sed -n '/^ *views  *build/,/check_views:/p' "$design/logs/views.log"
} > "$out/views_readback.txt"
grep -q '^PASS check_views:' "$out/views_readback.txt" || { echo "no passing check_views verdict in $design/logs/views.log" >&2; exit 1; }

{
    echo "$head: the four worst paths of each timing report of the sign-off command, by scripts/worst_paths.py"
    python3 "$root/scripts/worst_paths.py" "$signoff/timing"
} > "$out/worst_paths.txt"

{
    echo "$head: scripts/lef_readout.py on the abstract LEF view"
    python3 "$root/scripts/lef_readout.py" "$design/views/vanth_mwl.lef"
} > "$out/lef_readout.txt"

{
    echo "$head: the figures of the sign-off command's report.json, as jq reads them"
    jq -r '.figures | to_entries[] | "\(.key) \(.value)"' "$signoff/report.json"
} > "$out/figures.txt"

if [ -n "$release_log" ]; then
    need "$release_log" "$release_out/report.json"
    {
        echo "$head: the summary lines of signoff run --release, then its report.json's verdict and release flag"
        grep -E '^(PASS|FAIL|N/A|SIGNOFF|release rc)' "$release_log"
        jq -r '"report.json: verdict \(.verdict), release \(.release)"' "$release_out/report.json"
    } > "$out/release_bars.txt"
    grep -q '^SIGNOFF ' "$out/release_bars.txt" || { echo "no SIGNOFF line in $release_log" >&2; exit 1; }
fi

for corner in SS TT FF; do
    cp "$reports/clock_tree_$corner.txt" "$reports/interface_timing_$corner.txt" "$out/"
done
cp "$reports/eco_changes.txt" "$reports/eco_clock_slew.txt" "$out/"
cp "$reports/final_layout.png" "$out/final_layout.png"
convert "$out/final_layout.png" -resize 400x "$out/final_layout_small.png"
echo "excerpts of run $run in $out"
