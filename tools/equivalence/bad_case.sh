#!/usr/bin/env bash
set -euo pipefail

level=${1:?usage: tools/equivalence/bad_case.sh LEVEL [NETLIST]}
repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
netlist=${2:-build/$level/6_final.v}
bad=build/eq/bad/$level
mkdir -p "$bad"

# One AND2 before a flop becomes an OR2, which the proof must refuse.
python3 tools/equivalence/prepare.py mutate --netlist "$netlist" --output "$bad/netlist_bad.v" > "$bad/change.txt" 2>&1 \
  || { echo "bad case $level: FAIL (no gate changed, see $bad/change.txt)"; exit 1; }
cat "$bad/change.txt"

if EQ_DIR="$bad/run" tools/equivalence/run.sh "$level" "$bad/netlist_bad.v"; then
  echo "bad case $level: FAIL (the changed netlist was proved equal)"
  exit 1
fi

# Only a found difference counts, not a failure to run or an open proof.
report=$(cd -P "$bad/run" && pwd)/eq.report.json
if python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); sys.exit(not (r["exit_code"] == 1 and r["comparison"]["differences_found"] > 0))' "$report" 2>/dev/null; then
  echo "bad case $level: PASS (the changed netlist was refused with a difference)"
  exit 0
fi
echo "bad case $level: FAIL (the proof failed without a difference, see $report)"
exit 1
