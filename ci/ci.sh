#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
source ci/steps.sh

# model, RTL and bench, beside the lane's flow through placement with its floorplan check and the top's
# netlist with the lanes as black boxes
start model /usr/bin/python3 -m unittest discover -s model/tests -t .
start rtl_probes make rtl-probes
start function_top signoff run signoff/sheriff_rtm.toml --only lock,design,bench,coverage,mutants --out "$out/function_top"
start function_lane signoff run signoff/rtm_lane.toml --only lock,design,bench,coverage,mutants --out "$out/function_lane"
start flow make ci-flow
start floorplan_cases make floorplan-cases
start analysis_cases make analysis-cases
finish

# constraints of both levels
start early_lane signoff run signoff/rtm_lane.toml --early build/rtm_lane/3_place.odb --out "$out/early_lane"
start early_top signoff run signoff/sheriff_rtm.toml --early build/sheriff_rtm/1_synth.v --out "$out/early_top"
finish

echo "$passed passed, $failed failed"
