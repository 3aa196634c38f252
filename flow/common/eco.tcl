source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
set mode $::env(FLOW_MODE)
stage_start $level eco_$mode

# One round on the routed database, a session a mode, with the routed wires' own parasitics. Unchanged cells
# are locked for the legalization, so that only new and resized cells move and only their nets are routed again.
set ::clock_tree_built 1
read_corners $repair_corners $corner_extra_libs
load_stage $::env(FLOW_FROM)
set scenes [define_mode_corners $sdc $mode $repair_corners]
set_parasitics_model
set_layers $min_layer $max_layer
apply_dont_use
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_clock_slack $build_dir/eco_before_$mode.txt $scenes 1

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 60

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires and are routed again
set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
set touched 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "flow: $touched nets routed again"
# the routed wires fill the grid, so the few nets of the round may route through congestion for the router
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/congestion_eco_$mode.rpt
detailed_route -output_drc $build_dir/eco_drc_$mode.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
global_connect

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_clock_slack $build_dir/eco_after_$mode.txt $scenes 2
save_stage $::env(FLOW_TO)
stage_done
