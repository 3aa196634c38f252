source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/common/eco_clock.tcl
source $flow_dir/common/eco_route.tcl
set mode $::env(FLOW_MODE)
stage_start $level eco_$mode

# One round on the routed database, a session a mode. Unchanged cells are locked for the legalization, so
# that only new and resized cells move and only their nets are routed again.
set ::clock_tree_built 1
read_corners $repair_corners $corner_extra_libs
load_stage $::env(FLOW_FROM)
set scenes [define_mode_corners $sdc $mode $repair_corners]
set_parasitics_model
set_layers $min_layer $max_layer
apply_dont_use

# Extraction only annotates the database, and the timer left to itself sees no wires at all (27 ps of slew
# where sign-off reads 361). It reads them back from a SPEF. The placement estimate beforehand serves the
# nets that the round creates or changes.
# Extraction also rewrites every wire in order and drops the router's minimum-area patches, which gave the
# saved rounds thousands of routing violations. It therefore works on copies, and the wires go back unchanged.
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {file} {
  global kit_dir
  set block [ord::get_db_block]
  set originals {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      [odb::dbWire_create $net] append $wire
      lappend originals $net $wire
    }
  }
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $file
  $block destroyParasitics [$block getNets]
  foreach {net wire} $originals {
    odb::dbWire_destroy [$net getWire]
    $wire attach $net
    $net setWireOrdered 0
  }
  estimate_parasitics -placement
  read_spef $file
}

# setup by clock, then hold and slew violators of each scene
proc report_eco_timing {file scenes} {
  report_clock_slack $file $scenes 1
  set out [open $file a]
  puts $out [format "%-12s %10s %8s %8s" scene hold_ps failing slew_pins]
  foreach scene $scenes {
    set failing [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0]
    set worst [lindex [find_timing_paths -path_delay min -scenes $scene] 0]
    report_check_types -max_slew -violators -scenes $scene > $file.slew
    set slews [regexp -all {VIOLATED} [read [set in [open $file.slew]]]]
    close $in
    file delete $file.slew
    puts $out [format "%-12s %10.1f %8d %8d" $scene [expr {[$worst slack] * 1e12}] [llength $failing] $slews]
  }
  close $out
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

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

  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }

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

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # nets whose pins changed or moved lose their wires and are routed again
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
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
