#!/usr/bin/env bash
# Both levels from their sources to GDS, the sign-off command on each, and the project's own checks. Every
# step runs even when an earlier one fails, because the failures are the next work; the exit status is
# non-zero if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_checks
source ci/steps.sh

# layouts: the lane first, whose views the top needs
start layout_lane make lane lane-abstract
finish
start signoff_lane signoff run signoff/rtm_lane.toml
start layout_top make top handoff
finish keep

# the top's sign-off, and the netlist checks beside it
start signoff_top signoff run signoff/sheriff_rtm.toml
start scan_shift make scan-shift
start four_state make four-state
start clock_switch make clock-switch
finish keep
start netlist_cases make netlist-cases
start analysis_cases make analysis-cases
start flow_cases make flow-cases
start flat_timing make flat-timing
start handoff_timing make handoff-timing
finish keep

# checks on the sign-off runs' figures
start utilization make utilization
start slvt_share make slvt-share
start ir_split make ir-split
start clock_tree make clock-tree
finish keep

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
