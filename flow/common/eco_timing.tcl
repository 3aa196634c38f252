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

# Signal nets whose pins changed or moved, or that touch a new or changed cell. A net that a round made
# afresh under an old name (a buffer put back) has the same pins and no wire.
proc changed_nets {block cells_before pins_before} {
  set changed [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] ||
        ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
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
# every setup path through it keeps the margin and its output nets' slew stays below the limit less the slew
# margin, or no worse than it was. Such a swap needs no routing, and the router stops on
# DRT-1231 in the lane's ECO routes. What the swaps leave gets buffers.
proc swap_for_hold {hold_margin setup_margin slew_margin} {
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
      if {[swap_on_path {*}$path $slower $hold_margin $setup_margin $slew_margin tried]} {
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

# highest slew over limit on the cell's output nets
proc slew_ratio {cell} {
  set file [file join $::build_dir slew_check.txt]
  set ratio 0.0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    report_check_types -max_slew -net $net -no_line_splits > $file
    set in [open $file]
    set text [read $in]
    close $in
    foreach {line limit slew} [regexp -all -inline -line {^\S+\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+\((?:MET|VIOLATED)\)} $text] {
      set ratio [expr {max($ratio, $slew / $limit)}]
    }
  }
  file delete $file
  return $ratio
}

# Output pins of the data path cells from the endpoint back to the launching register, whose clock tree is
# left alone. The walk also stops at a lane or a macro, whose clock pin is not named CLK, since the cells
# before it drive their clocks (route-10's top had a lane's LCLK_F trunk buffer swapped).
proc path_outputs {pins} {
  set outputs {}
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    lappend outputs $pin
    set cell [$pin instance]
    if {[sta::find_pin [get_full_name $cell]/CLK] ne "NULL" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      break
    }
  }
  return $outputs
}

# The cells on a path that have not been tried and have a flavour that next maps to another, each as its
# output pin, name, master and the library cells of that other flavour (none where the kit lacks it).
proc swap_candidates {pins next tried} {
  set candidates {}
  foreach pin [path_outputs $pins] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![dict exists $tried $name] && [regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour] &&
        [dict exists $next $flavour]} {
      lappend candidates [list $pin $name $master [get_lib_cells -quiet */$base[dict get $next $flavour]]]
    }
  }
  return $candidates
}

proc swap_on_path {endpoint slack pins slower hold_margin setup_margin slew_margin tried_name} {
  upvar $tried_name tried
  foreach candidate [swap_candidates $pins $slower $tried] {
    lassign $candidate pin name master target
    set cell [$pin instance]
    dict set tried $name 1
    if {[llength $target]} {
      set inputs [register_inputs $name]
      set before [worst_hold $inputs]
      set slew [slew_ratio $cell]
      replace_cell $cell [lindex $target 0]
      set after [worst_hold [list $endpoint]]
      set setup [lindex [find_timing_paths -path_delay max -through $pin] 0]
      if {$after > $slack && ($setup eq "" || [$setup slack] * 1e12 >= $setup_margin) &&
          [worst_hold $inputs] >= min($before, $hold_margin * 1e-12) && [slew_ratio $cell] <= max($slew, 1.0 - $slew_margin / 100.0)} {
        puts "flow: $name $master to [get_name [lindex $target 0]]"
        return 1
      }
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
  }
  return 0
}

# Hold buffers of earlier repairs on paths that now miss setup are taken off one at a time, where hold
# through the buffer's loads keeps the margin without it; otherwise the buffer is put back as it was.
# Route-10's top left five on exp_tready (143.9 ps at SS) with 88.0 ps of hold slack at FF in f200.
proc remove_hold_buffers {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set removed 0
  set tried [dict create]
  while {1} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $setup_margin]
    set names {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set cell [$pin instance]
        set name [get_full_name $cell]
        if {[regexp {^hold[0-9]+$} $name] && ![dict exists $tried $name] && $name ni $names} {
          lappend names $name
        }
      }
    }
    if {![llength $names]} {
      break
    }
    foreach name $names {
      dict set tried $name 1
      set inst [$block findInst $name]
      set undo [remove_buffer $inst]
      if {$undo eq ""} {
        continue
      }
      if {[worst_hold_through [lindex $undo 5]] >= $hold_margin * 1e-12} {
        puts "flow: hold buffer $name removed"
        incr removed
      } else {
        restore_buffer $undo
      }
    }
  }
  puts "flow: $removed hold buffers removed"
  return $removed
}

proc worst_hold_through {loads} {
  return [worst_slack_through min $loads]
}

# worst slack of the paths through each pin, delay min for hold and max for setup
proc worst_slack_through {delay loads} {
  set worst 1.0
  foreach load $loads {
    set pin [sta::find_pin [join $load /]]
    if {$pin eq "NULL"} {
      error "flow: no pin [join $load /] in the timing graph"
    }
    set path [lindex [find_timing_paths -path_delay $delay -through $pin] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [$path slack])}]
    }
  }
  return $worst
}

# a buffer's loads moved to its input net; the list returned puts it back
proc remove_buffer {inst} {
  set master [$inst getMaster]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]] || [$in isSpecial] || [$out isSpecial]} {
    return ""
  }
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
      $iterm connect $in
    }
  }
  set undo [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$out getName] $loads $in]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  return $undo
}

proc restore_buffer {undo} {
  lassign $undo name master location orient out_name loads in
  set block [ord::get_db_block]
  set out [odb::dbNet_create $block $out_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in
  [$inst findITerm Y] connect $out
  foreach load $loads {
    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    $iterm disconnect
    $iterm connect $out
  }
}

# Drivers over the slew limit on the extracted wires are sized up among the kit's buffers and inverters of
# their flavour, to the first size that brings their nets under the limit less the margin, where hold
# through them keeps its margin. repair_design judges a net on the placement estimate, which read route-10's
# scan_in[42] input buffer under the limit where its routed net gave 349 ps at SS.
proc upsize_for_slew {hold_margin slew_margin} {
  set sizes [dict create BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {xp33 xp67 1 2 3 4 5 6 8 11 13}]
  set drivers {}
  foreach name [slew_violator_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || $pin eq "NULL"} {
      error "flow: no pin or port $name in the timing graph"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [$driver instance]
      if {[get_full_name $cell] ni $drivers} {
        lappend drivers [get_full_name $cell]
      }
    }
  }
  set sized 0
  foreach name $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV)x([0-9a-z]+)(_ASAP7_75t_(?:SL|L|R))$} $master -> kind size flavour]} {
      puts "flow: $name ($master) over the slew limit, not a buffer or inverter, left as it is"
      continue
    }
    set before [worst_hold_through [list [list $name Y]]]
    set best [list [slew_ratio $cell] $master]
    set larger [lrange [dict get $sizes $kind] [expr {[lsearch -exact [dict get $sizes $kind] $size] + 1}] end]
    foreach size $larger {
      set target [get_lib_cells -quiet */${kind}x$size$flavour]
      if {![llength $target]} {
        continue
      }
      replace_cell $cell [lindex $target 0]
      set ratio [slew_ratio $cell]
      if {[worst_hold_through [list [list $name Y]]] < min($before, $hold_margin * 1e-12)} {
        break
      }
      if {$ratio < [lindex $best 0]} {
        set best [list $ratio [get_name [lindex $target 0]]]
      }
      if {$ratio <= 1.0 - $slew_margin / 100.0} {
        break
      }
    }
    replace_cell $cell [lindex [get_lib_cells */[lindex $best 1]] 0]
    if {[lindex $best 1] ne $master} {
      puts [format "flow: %s %s to %s for slew, %.2f of the limit" $name $master [lindex $best 1] [lindex $best 0]]
      incr sized
    } else {
      puts "flow: $name ($master) over the slew limit, no larger size helps"
    }
  }
  puts "flow: $sized drivers sized up for slew"
  return $sized
}

# Nets whose pins changed or moved lose their wires, and the incremental global route ends with guides for
# them. Returns their count.
proc unroute_changed {block cells_before pins_before congestion_report} {
  set changed [changed_nets $block $cells_before $pins_before]
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "flow: [dict size $changed] nets routed again"
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  return [dict size $changed]
}

# The router keeps every other wire and checks the new ones against them. The access points saved in the
# database predate the new cells, so they are all found afresh. On route-8's lane the router stopped in its
# first pass on DRT-1231, a pin without access point on a net that no repair touched. Such a net then loses
# its wires too and the router runs again, at most three times. Violations that it leaves stand in its
# report and in sign-off's routing check.
proc route_changed {block drc_report step} {
  for {set round 1} {1} {incr round} {
    foreach point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $point
    }
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter 20 -or_seed 1 -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$round == 3 || ![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
      }
      if {$iterm eq "NULL"} {
        error "flow: no pin $pin in the database"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "flow: $pin has no access point, net [$net getName] is routed again"
    }
  }
  puts "flow: [drt::detailed_route_num_drvs] router violations after $step"
}

# pins over the slew limit on the timer's present wires
proc slew_violator_pins {} {
  set file [file join $::build_dir slew_violators.txt]
  report_check_types -max_slew -violators -no_line_splits > $file
  set in [open $file]
  set text [read $in]
  close $in
  file delete $file
  return [lmap {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $text] {set name}]
}
