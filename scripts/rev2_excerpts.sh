#!/bin/bash
# Writes the report excerpts of a layout revision 2 run record into runs/RUN/ from the run's build
# folder and the log of its make rev2-signoff:
#   scripts/rev2_excerpts.sh RUN BUILD_FOLDER MAKE_REV2_SIGNOFF_LOG [RELEASE_LOG RELEASE_OUT]
# RELEASE_LOG and RELEASE_OUT are the log and output folder of a 'signoff run --release' of the
# revision 2 configuration on the same build, when the run has one. Every excerpt names this script
# in its first line. It stops on the first missing input, so that no excerpt is left empty or stale.
set -euo pipefail

run=$1
build=$2
log=$3
release_log=${4:-}
release_out=${5:-}
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/runs/$run
rev2=$build/vanth_mwl_rev2
reports=$rev2/reports
signoff=$build/signoff/vanth_mwl_rev2

need() {
    for file in "$@"; do
        [ -s "$file" ] || { echo "missing or empty: $file" >&2; exit 1; }
    done
}

need "$log" "$signoff/report.json" "$reports/eco_record.json" "$reports/eco_report.txt" "$reports/lef_compare.txt" \
    "$reports/study.txt" "$reports/final_layout.png" "$rev2/logs/eco.log" "$reports/runtime_rev2.txt"
mkdir -p "$out"
head="# run $run, written by scripts/rev2_excerpts.sh"

{
    echo "$head: the summary lines of the sign-off command in make rev2-signoff, the own scripts' verdicts, and the fault and study lines; the lock line's folder name is given as <lock folder>"
    grep -E '^(PASS|FAIL|N/A|SIGNOFF|fault |lef compare|make rc|note: obstructions)|^(PASS|FAIL) ' "$log" \
        | sed -E 's#[.][.]/[a-z]+/lock#<lock folder>#g'
} > "$out/signoff_summary.txt"

{
    echo "$head: the figures of the sign-off command's report.json, as jq reads them"
    jq -r '.figures | to_entries[] | "\(.key) \(.value)"' "$signoff/report.json"
} > "$out/figures.txt"

{
    echo "$head: the ECO stage's summary lines from its log, and its run time"
    grep -E '^(eco|eco route|splice|eco finish|corners)[: ]' "$rev2/logs/eco.log"
    cat "$reports/runtime_rev2.txt"
} > "$out/eco_stage.txt"

{
    echo "$head: eco/report.py on the base and revision 2"
    cat "$reports/eco_report.txt"
} > "$out/eco_report.txt"

{
    echo "$head: the ECO record's spares and new cells"
    jq -r '.spares[] | "spare \(.name) cluster \(.cluster) \(.master) \(.function) at \(.origin)"' "$reports/eco_record.json"
    jq -r '.new_cells[] | "new \(.name) \(.master) at \(.origin) \(.orient): \(.function)"' "$reports/eco_record.json"
    jq -r '"fillers removed \(.fillers_removed | length), added \(.fillers_added | length), nets changed \(.nets_changed | length), tapped \(.nets_tapped | length), released \(.nets_released | length)"' "$reports/eco_record.json"
} > "$out/eco_record.txt"

{
    echo "$head: eco/study.py's table of the changed and tapped paths on the base and on revision 2"
    cat "$reports/study.txt"
} > "$out/study.txt"

{
    echo "$head: scripts/compare_lef.py, release 1.1's LEF against revision 2's"
    cat "$reports/lef_compare.txt"
} > "$out/lef_compare.txt"

need "$reports/corners_check.json" "$reports/corners_fix1.json"
{
    echo "$head: eco/corners.py's rounds on the spliced DEF and its check on the final database"
    for file in "$reports"/corners_fix*.json; do
        jq -r --arg file "$(basename "$file")" '"\($file): \(.faults) corner faults, \(.patches) patches, \(.left) left; unmended: \([.unmended[] | "\(.layer) \(.nets | join(" and ")) (\(.reason))"] | join(", "))"' "$file"
    done
    jq -r '"corners_check.json: \(.faults) corner faults at changed nets on the final database"' "$reports/corners_check.json"
} > "$out/corners.txt"

cp "$reports/final_layout.png" "$out/final_layout.png"

if [ -n "$release_log" ]; then
    need "$release_log" "$release_out/report.json"
    {
        echo "$head: the summary lines of 'signoff run signoff/vanth_mwl_rev2.toml --release' on the same build"
        grep -E '^(PASS|FAIL|N/A|SIGNOFF)' "$release_log"
        jq -r '"report.json: verdict \(.verdict), release \(.release)"' "$release_out/report.json"
    } > "$out/release_bars.txt"
fi
echo "excerpts written to $out"
