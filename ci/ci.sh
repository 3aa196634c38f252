#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
group=()

# steps of a group run side by side, each with its own log
start() {
  local name=$1
  shift
  echo "ci: $name: $*"
  (
    begin=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    status=$?
    echo "$status $((SECONDS - begin))" > "$out/$name.status"
    exit $status
  ) &
  group+=("$name")
}

finish() {
  wait
  for name in "${group[@]}"; do
    read -r status seconds < "$out/$name.status"
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "ci: $name passed in $seconds s"
      grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF|Ran |OK|FAILED)' "$out/$name.log" || true
    else
      failed=$((failed + 1))
      echo "ci: $name failed after $seconds s"
      tail -40 "$out/$name.log"
    fi
  done
  group=()
  if [ "$failed" -ne 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
  fi
}

# model, RTL and bench, beside the lane's flow through placement with its floorplan check and the top's
# netlist with the lanes as black boxes
start model /usr/bin/python3 -m unittest discover -s model/tests -t .
start function_top signoff run signoff/sheriff_rtm.toml --only lock,design,bench,coverage,mutants --out "$out/function_top"
start function_lane signoff run signoff/rtm_lane.toml --only lock,design,bench,coverage,mutants --out "$out/function_lane"
start flow make ci-flow
start floorplan_cases make floorplan-cases
finish

# constraints of both levels
start early_lane signoff run signoff/rtm_lane.toml --early build/rtm_lane/3_place.odb --out "$out/early_lane"
start early_top signoff run signoff/sheriff_rtm.toml --early build/sheriff_rtm/1_synth.v --out "$out/early_top"
finish

echo "$passed passed, $failed failed"
