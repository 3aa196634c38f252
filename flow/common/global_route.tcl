source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
source $flow_dir/lib/report.tcl

# The first session routes the tree stage's database and repairs f200, the main mode; shift and f100 were
# repaired after the tree. A second session (FLOW_MODE=shift) repairs hold in shift once more against the
# routed estimate, since the SDC's port references are measured for one mode a session and route-4's sign-off
# found the scan paths short by up to 29.4 ps in the lane and 53.9 ps at the top.
set mode [flow_env FLOW_MODE f200]
set first [expr {$mode eq "f200"}]
stage_start $level [expr {$first ? "global_route" : "route_hold_$mode"}]
set ::clock_tree_built 1
read_corners $repair_corners $corner_extra_libs
load_stage [flow_env FLOW_FROM 4_cts]
set scenes [define_mode_corners $sdc $mode $repair_corners]
# Extraction reads the lane's chain outputs slower than the routed estimate does: in route-4 the record
# outputs stood at -8.2 ps here and at -42.9 ps at sign-off, through a select net strung along the output
# edge. Repair here holds them to the lane SDC's chain budget less 35 ps; the margin is the flow's own and is
# taken off again before the stage's report.
set tighten_chain [expr {$first && $level eq "rtm_lane"}]
proc chain_output_budget {margin} {
  set_output_delay {*}[at_mean_arrival CCLK] -max [expr {$::chain_budget + $margin}] $::chain_outputs
}
if {$tighten_chain} {
  chain_output_budget 35.0
}
# The descriptor inputs read 32 ps worse at sign-off than here in route-5 (-23.6 ps against +8.6 ps for the
# lane clock at this stage), on paths that carry the shift mode's hold buffers, so repair holds them to the
# SDC's budget less 35 ps as well, and the stage's report reads the SDC's own budget again.
proc desc_input_budget {margin} {
  set_input_delay {*}[at_mean_arrival $::lane_clock] -max [expr {$::desc_budget + $margin}] $::desc_ports
}
if {$tighten_chain} {
  desc_input_budget 35.0
}
set_parasitics_model
set_layers $min_layer $max_layer
apply_dont_use

# Electrical repair at the slew margin that a level asks for. In a functional mode the inputs that the SDC
# holds (held_inputs) have their cases lifted meanwhile, as in placement: route-5's top read up to 421.5 ps
# of slew at SS on scan inputs' port buffers and 383.9 ps at TT on the register clock root's test_mode
# select, nets that this stage's routing had lengthened and that its repair did not see under the cases.
proc repair_electrical {} {
  set lift [expr {$::mode ne "shift"}]
  if {$lift} {
    unset_case_analysis [get_ports $::held_inputs]
  }
  repair_design -slew_margin [expr {[info exists ::slew_margin] ? $::slew_margin : 0}]
  if {$lift} {
    set_case_analysis 0 [get_ports $::held_inputs]
  }
}

set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
if {$first} {
  pin_access
}

# The router blocks its top layer over a block whose obstructions reach the layer below, so it would take
# every M7 track over the lanes. A level that names a router_top_layer routes with that layer on top at no
# capacity, which keeps M7 over the lanes and puts no guide above max_layer.
if {[info exists router_top_layer]} {
  set_routing_layers -signal $min_layer-$router_top_layer -clock M4-$router_top_layer
  set_global_routing_layer_adjustment $router_top_layer 1.0
}
# The router counts about 40% of M5 over a table macro as blocked, with no shape there, so the top's
# route keeps some overflow over the macros that the detailed router can clear. A level that names
# route_iterations stops the router after that many extra passes, and the stage reports what is left.
set congestion {}
if {[info exists route_iterations]} {
  set congestion [list -allow_congestion -congestion_iterations $route_iterations]
}
# A buffer that repair drops onto a block can lie further from a row than the legalizer looks by default,
# so a level may widen its search.
set legalize {}
if {[info exists legalize_distance]} {
  set legalize [list -max_displacement $legalize_distance]
}
if {$first} {
  file delete $build_dir/congestion.rpt
  global_route {*}$congestion -congestion_report_file $build_dir/congestion.rpt
  stage_mark route

  # Extraction reads slew on long nets up to 13% above the routed estimate in the lane, so a level may ask
  # repair for a slew margin.
  estimate_parasitics -global_routing
  repair_electrical
  global_route -start_incremental
  detailed_placement {*}$legalize
  global_route -end_incremental {*}$congestion

  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
} else {
  estimate_parasitics -global_routing
  report_hold_slack $build_dir/route_hold_$mode.txt $scenes
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 60
# Hold buffers can string a net out to a far pin: route-5's top read 555.5 ps of slew at SS at the port
# buffer of scan_out[20], behind the shift session's hold buffers. Electrical repair follows hold repair.
repair_electrical
if {$first || [llength $congestion] == 0} {
  global_route -start_incremental
  detailed_placement {*}$legalize
  file delete $build_dir/congestion.rpt
  global_route -end_incremental {*}$congestion
} else {
  # At a level that allows congestion, the second session routes again in full: its incremental route ends
  # without a congestion report, having no first route in the session to take the report's name from.
  detailed_placement {*}$legalize
  pin_access
  file delete $build_dir/congestion.rpt
  global_route {*}$congestion -congestion_report_file $build_dir/congestion.rpt
  # The full route moves wires that hold repair had counted on: route-5's top read shift hold at FF at +1.0 ps
  # before it and -30.5 ps on 33 endpoints after it. Hold is repaired once more on the new estimate, and an
  # incremental route places what that adds.
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 60
  repair_electrical
  global_route -start_incremental
  detailed_placement {*}$legalize
  file delete $build_dir/congestion.rpt
  global_route -end_incremental {*}$congestion
}
check_placement -verbose
stage_mark repair
write_overflow_report $congestion

if {[info exists router_top_layer]} {
  check_guides_below $max_layer
  set_layers $min_layer $max_layer
}

if {$tighten_chain} {
  chain_output_budget 0.0
  desc_input_budget 0.0
}
estimate_parasitics -global_routing
if {$first} {
  set report $build_dir/global_route_timing.txt
  report_clock_slack $report $scenes 2
} else {
  set report $build_dir/route_hold_$mode.txt
  report_hold_slack $report $scenes a
}
foreach scene [lsearch -all -inline $scenes *_ff] {
  report_checks -path_delay min -scenes $scene -format full_clock_expanded -digits 1 >> $report
}
global_connect
save_stage [flow_env FLOW_TO 5_1_global_route]
stage_done
