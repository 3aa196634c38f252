# The routed database in a session of one mode, with both repair corners. clock_repair.tcl opens its
# sessions with the same lines.
proc open_mode_session {mode} {
  global repair_corners corner_extra_libs sdc min_layer max_layer
  set ::clock_tree_built 1
  read_corners $repair_corners $corner_extra_libs
  load_stage $::env(FLOW_FROM)
  set scenes [define_mode_corners $sdc $mode $repair_corners]
  set_parasitics_model
  set_layers $min_layer $max_layer
  apply_dont_use
  return $scenes
}

# Extraction only annotates the database, and the timer left to itself sees no wires at all (27 ps of slew
# where sign-off reads 361). It reads them back from a SPEF.
# Extraction also rewrites every wire in order and drops the router's minimum-area patches, which gave the
# saved rounds thousands of routing violations. It therefore works on copies, and the wires go back unchanged.
proc read_routed_parasitics {file} {
  global kit_dir
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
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

# The kit's threshold-voltage flavours of a cell share one layout but for the implant layers, so a swap
# between them keeps every pin and wire where it is.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} name
  return $name
}

proc cell_state {inst} {
  return [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

proc net_pin_lists {block} {
  set lists [dict create]
  foreach net [$block getNets] {
    dict set lists [$net getName] [net_pins $net]
  }
  return $lists
}

# Cells that the round left as they were are locked for the legalization, so that only new and resized
# cells move. New cells keep a site free on either side, so that they take no pin access from a neighbour.
# That was tried against DRT-1231 on route-8's lane and did not cure it there, since the register that it
# named had no new cell near it.
proc legalize_changed {block cells_before} {
  set held {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend added $name
    } elseif {[dict get $cells_before $name] eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if {[llength $added]} {
    set_placement_padding -instances [get_cells $added] -left 1 -right 1
  }
  detailed_placement
  if {[llength $added]} {
    set_placement_padding -instances [get_cells $added] -left 0 -right 0
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# signal nets whose pins changed or moved, or that touch a new or changed cell
proc changed_nets {block cells_before pins_before} {
  set changed [dict create]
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
  return $changed
}

# Hold misses go first to cells of the failing paths, each moved one flavour slower (SL to L, L to R) where
# every setup path through it keeps the margin. Such a swap needs no routing, and the router stops on
# DRT-1231 in the lane's ECO routes. What the swaps leave gets buffers.
proc swap_for_hold {hold_margin setup_margin} {
  set slower {SL L L R}
  set swaps 0
  set tried [dict create]
  while {1} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $hold_margin]
    # Path ends go stale when a cell changes, so each is read out before the first swap.
    set paths [lmap end $ends {list [[$end path] pin] [$end slack] [[$end path] pins]}]
    set progress 0
    foreach path $paths {
      if {[swap_on_path {*}$path $slower $hold_margin $setup_margin tried]} {
        incr swaps
        set progress 1
      }
    }
    if {!$progress} {
      break
    }
  }
  puts "flow: $swaps cells swapped to a slower flavour for hold"
  return $swaps
}

# A slower register also needs more hold time at its own data inputs, which must keep the margin.
proc register_inputs {name} {
  if {[sta::find_pin $name/CLK] eq "NULL"} {
    return {}
  }
  set pins {}
  foreach input {D SI SE} {
    set pin [sta::find_pin $name/$input]
    if {$pin ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_hold {pins} {
  set worst 1.0
  foreach pin $pins {
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [$path slack])}]
    }
  }
  return $worst
}

# data path cells from the endpoint back to the launching register, whose clock tree is left alone
proc swap_on_path {endpoint slack pins slower hold_margin setup_margin tried_name} {
  upvar $tried_name tried
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set cell [$pin instance]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![dict exists $tried $name] && [regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
      dict set tried $name 1
      set target [get_lib_cells -quiet */$base[dict get $slower $flavour]]
      if {[llength $target]} {
        set inputs [register_inputs $name]
        set before [worst_hold $inputs]
        replace_cell $cell [lindex $target 0]
        set after [worst_hold [list $endpoint]]
        set setup [lindex [find_timing_paths -path_delay max -through $pin] 0]
        if {$after > $slack && ($setup eq "" || [$setup slack] * 1e12 >= $setup_margin) &&
            [worst_hold $inputs] >= min($before, $hold_margin * 1e-12)} {
          puts "flow: $name $master to [get_name [lindex $target 0]]"
          return 1
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
    }
    if {[sta::find_pin $name/CLK] ne "NULL"} {
      break
    }
  }
  return 0
}
