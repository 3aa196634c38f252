source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
source $flow_dir/common/eco_timing.tcl
set mode $::env(FLOW_MODE)
stage_start $level eco_repair_$mode

# Slew and hold repair on the routed database, a session a mode, timed on the extracted wires. Route-7's top
# missed hold at sign-off by 18.5 ps on 124 endpoints after global route's repair to a 25 ps margin, and
# route-8's lane by 1.4 ps on one endpoint after a 10 ps margin.
set scenes [open_mode_session $mode]
set block [ord::get_db_block]

read_routed_parasitics $build_dir/eco_repair_$mode.spef
report_eco_timing $build_dir/eco_repair_before_$mode.txt $scenes

set cells_before [cell_states $block]
set pins_before [net_pin_lists $block]

# Swaps come first and are timed on the extracted wires alone. With the placement estimate on, the nets of
# each swapped cell went over to it, and a trial on route-8's lane read 8.4 ps short after its swaps where
# the same swaps without it read 2.9 ps short. Hold is held to 12 ps, since sign-off, a corner a session,
# read route-13's lane at least 6.1 ps below this session (tbl_rdata_b[80] at FF, -0.6 ps) and in shift at
# least 7.5 ps below it (scan_in[3], -2.0 ps).
set eco_hold_margin 12
swap_for_hold $eco_hold_margin 10 5
global_route -start_incremental

# Drivers over the slew limit are sized up, and in f200 the top's hold buffers come off setup misses, both
# timed on the extracted wires, ahead of the placement estimate, which the removal of cells would leave
# inconsistent (EST-0104). Hold buffers come off in f200 only, keeping the global route's hold margin, because
# the shift session that follows repairs hold again and the scan clock's budgets read about 22 ps tighter on
# route-10's top ports. Removed in f100 too, they would go unchecked in shift.
upsize_for_slew $eco_hold_margin 5
if {$level ne "rtm_lane" && $mode eq "f200"} {
  remove_hold_buffers 10 $hold_margin
}

# The top's slew is repaired with a margin, since route-7's top read 18 pins over the limit at sign-off
# after its own repair. Hold is repaired to the swaps' margin, and new and changed nets are timed on the
# placement estimate.
# The lane takes no new cells: its ECO routes stopped on DRT-1231 three times in a row, each time on another
# scan enable pin. Whatever the swaps leave there stands in the stage's report for sign-off to judge.
if {$level ne "rtm_lane"} {
  estimate_parasitics -placement
  read_spef $build_dir/eco_repair_$mode.spef
  repair_design -slew_margin 5
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
}
stage_mark repair

legalize_changed $block $cells_before
global_connect

set changed [unroute_changed $block $cells_before $pins_before $build_dir/congestion_eco_repair_$mode.rpt]
if {$changed} {
  route_changed $block $build_dir/eco_repair_drc_$mode.rpt "the repair"
}
stage_mark route
global_connect
save_stage $::env(FLOW_TO)

read_routed_parasitics $build_dir/eco_repair_$mode.spef
report_eco_timing $build_dir/eco_repair_after_$mode.txt $scenes
stage_done
