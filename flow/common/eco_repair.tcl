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
global_route -start_incremental

# With both corners in one session, hold reads up to 1 ps better than at sign-off, a corner a session.
repair_design -slew_margin 5
repair_timing -hold -hold_margin 3 -max_buffer_percent 1
stage_mark repair

legalize_changed $block $cells_before
global_connect

# nets whose pins changed or moved lose their wires
set changed [changed_nets $block $cells_before $pins_before]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: [dict size $changed] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/congestion_eco_repair_$mode.rpt

# The router keeps every other wire and checks the new ones against them. The access points saved in the
# database predate the new cells, so they are all found afresh. On route-8's lane the router still stopped on
# DRT-1231 at a pin far from every change, and the lane does not run this stage. Violations that it leaves
# stand in its report and in sign-off's routing check.
if {[dict size $changed]} {
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  detailed_route -output_drc $build_dir/eco_repair_drc_$mode.rpt -droute_end_iter 20 -or_seed 1 -verbose 1
  puts "flow: [drt::detailed_route_num_drvs] router violations after the repair"
}
stage_mark route
global_connect
save_stage $::env(FLOW_TO)

read_routed_parasitics $build_dir/eco_repair_$mode.spef
report_eco_timing $build_dir/eco_repair_after_$mode.txt $scenes
stage_done
