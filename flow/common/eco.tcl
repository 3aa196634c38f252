source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/common/eco_clock.tcl
source $flow_dir/common/eco_route.tcl
source $flow_dir/common/eco_timing.tcl
set mode $::env(FLOW_MODE)
stage_start $level eco_$mode

# One round on the routed database, a session a mode. Unchanged cells are locked for the legalization, so
# that only new and resized cells move and only their nets are routed again.
set scenes [open_mode_session $mode]

set block [ord::get_db_block]

# A database with open nets comes from a round that stopped at router violations, and only its open nets are
# routed, with no edits.
set changed [dict create]
foreach net [open_nets $block] {
  dict set changed [$net getName] $net
}
set drc_report $build_dir/eco_drc_$mode.rpt
if {[dict size $changed]} {
  set drc_report $build_dir/eco_drc_${mode}_open.rpt
  puts "flow: [dict size $changed] open nets routed"
} else {
  read_routed_parasitics $build_dir/eco_$mode.spef
  report_eco_timing $build_dir/eco_before_$mode.txt $scenes

  set cells_before [cell_states $block]
  set pins_before [net_pin_lists $block]

  global_route -start_incremental

  buffer_scan_inputs

  set split [split_leaves_at_gap 40.0 8]
  puts "flow: $split clock leaves split"

  # Sign-off times one corner a session. With both corners here, hold read up to 1 ps better than sign-off's
  # and the output paths' setup 5 ps better, hence the margins. Every hold buffer spreads the router's work
  # over more tiles: 434 buffers at 1.5 ps (1,718 at 4 ps) took its first pass past 16 GB.
  repair_design -slew_margin 5
  # Removing a buffer asks the global router to join the two routes, which it can't here (GRT-0703).
  repair_timing -setup -repair_tns 100 -setup_margin 8 -skip_buffer_removal
  repair_timing -hold -hold_margin 1.5 -allow_setup_violations -max_buffer_percent 60
  stage_mark repair

  legalize_changed $block $cells_before
  global_connect

  # nets whose pins changed or moved lose their wires and are routed again
  set changed [dict merge $changed [changed_nets $block $cells_before $pins_before]]
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "flow: [dict size $changed] nets routed again"

  # The global router counts every routed wire as a blockage, so the few new routes may cross congestion.
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/congestion_eco_$mode.rpt
}

# Only the changed nets may keep guides, and the others are held as fixed shapes.
set unguided {}
set keep {}
set guides [dict create]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    if {[llength [$net getGuides]] == 0 && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unguided [$net getName]
    }
  } else {
    dict set guides [$net getName] [save_guides $net]
    $net clearGuides
    lappend keep $net
  }
}
if {[llength $unguided]} {
  error "flow: [llength $unguided] changed nets have no guides, first: [lrange $unguided 0 4]"
}

# After routing, the router writes every access point back, and it crashed there on the pins of held nets
# while the old access points were still in the database. They go first, and the router finds them afresh.
set violations 0
if {[dict size $changed]} {
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  set held [hold_wires $keep]
  detailed_route -output_drc $drc_report -droute_end_iter 5 -or_seed 1 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  release_wires $held
  dict for {name saved} $guides {
    restore_guides [$block findNet $name] $saved
  }
  puts "flow: $violations router violations"
}
stage_mark route

# Some pins are reached only under held wires, which the router can't move. The nets that the report names
# lose their wires, and the stage run again from the database saved here routes them. That must be a new
# session, since the router keeps the design that it read and would still take the freed nets for held ones.
if {$violations} {
  set named [report_nets $block $drc_report]
  if {[llength $named] == 0} {
    error "flow: $violations router violations, and $drc_report names no signal net"
  }
  foreach net $named {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  save_stage $::env(FLOW_TO)_open
  error "flow: $violations router violations, [llength $named] nets that $drc_report names\
    are open in $::env(FLOW_TO)_open, run the stage again from it"
}
global_connect

save_stage $::env(FLOW_TO)

read_routed_parasitics $build_dir/eco_$mode.spef
report_eco_timing $build_dir/eco_after_$mode.txt $scenes
stage_done
