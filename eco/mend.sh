#!/bin/bash
# Corner spacing at the changed nets, mended in rounds (design review D41).
# usage: eco/mend.sh DIR LIB_DIR RECORD REPORTS THREADS SIGNAL_LAYERS CLOCK_LAYERS
# Each round patches what eco/corners.py can mend in DIR's spliced DEF; a changed net whose fault
# no patch mends is routed again by eco/route.py with blocks over the held line ends that it met
# (every round's blocks, for the nets routed in that round), its new wiring spliced in, and the
# next round patches again. The result is DIR/mended.def; after four rounds with faults left the
# script fails.
set -u
dir=$1 lib=$2 record=$3 reports=$4 threads=$5 signal=$6 clock=$7
here=$(dirname "$0")
input=$dir/spliced.def
rm -f "$dir"/mended*.def "$dir"/again*.json "$dir"/again*.def "$dir"/respliced*.def
blocks='[]'
for round in 1 2 3 4; do
  openroad -no_splash -exit -threads 1 -python "$here/corners.py" fix "$input" "$dir/mended$round.def" \
    --lib "$lib" --record "$record" --report "$reports/corners_fix$round.json" --again "$dir/again$round.json"
  status=$?
  if [ $status -eq 0 ]; then
    mv "$dir/mended$round.def" "$dir/mended.def"
    echo "corners: no fault left after round $round"
    exit 0
  fi
  if [ ! -s "$dir/again$round.json" ] || [ ! -s "$dir/mended$round.def" ]; then
    echo "corners: round $round stopped (exit $status) without a DEF and a list of nets to route again" >&2
    exit 1
  fi
  blocks=$(jq -c --argjson old "$blocks" '$old + .blocks' "$dir/again$round.json")
  jq --argjson all "$blocks" '.nets as $nets | {nets: $nets, blocks: [$all[] | select(.[5] as $h | $nets | index($h) | not)]}' \
    "$dir/again$round.json" > "$dir/again${round}_all.json"
  echo "corners: round $round routes again $(jq -c .nets "$dir/again${round}_all.json") with $(jq '.blocks | length' "$dir/again${round}_all.json") blocks"
  openroad -no_splash -exit -python "$here/route.py" "$dir/mended$round.def" "$dir/again$round.def" --lib "$lib" \
    --record "$record" --threads "$threads" --signal-layers "$signal" --clock-layers "$clock" \
    --report "$reports/eco_drc_again$round.rpt" --nets "$dir/again${round}_all.json" || exit 1
  python3 "$here/splice.py" "$dir/mended$round.def" "$dir/again$round.def" "$dir/respliced$round.def" \
    --record "$record" --nets "$dir/again${round}_all.json" || exit 1
  input=$dir/respliced$round.def
done
echo "corners: faults left after four rounds" >&2
exit 1
