proc read_stats {file} {
  set stats [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[llength $line] >= 2} {
      dict set stats [lindex $line 0] [lindex $line 1]
    }
  }
  close $in
  return $stats
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_near {value grid {offset 0.0}} {
  return [expr {$offset + round(($value - $offset) / $grid) * $grid}]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "flow: no master $name"
  }
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "flow: no master $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# cell area as placed: every scan candidate grows to its scan twin
proc placed_cell_area {stats} {
  set growth [expr {[master_area [kit_cell SDFHx1]] - [master_area [kit_cell DFFHQNx1]]}]
  return [expr {[dict get $stats area_um2] + [dict get $stats scan_candidates] * $growth}]
}

# The lane and the die are sized together. The lane core takes the lane's cells at its utilization, the
# die holds the lanes, the macros and the top's cells at the top's utilization over the core less the
# lanes, and the lane height is what the die leaves under the row channel and the macro row.
proc derive_outline {plan lane_stats top_stats} {
  set lane_cells [placed_cell_area $lane_stats]
  set top_cells [placed_cell_area $top_stats]
  set lane_core_area [expr {$lane_cells / [dict get $plan lane_utilization]}]
  set macro_area 0.0
  foreach {name count} [dict get $plan macros] {
    set macro_area [expr {$macro_area + $count * [master_area $name]}]
  }
  lassign [master_size [dict get $plan table_macro]] table_width table_height
  set lane_margin [dict get $plan lane_margin]
  set die_margin [dict get $plan die_margin]
  set lanes [dict get $plan lanes]
  set aspect [dict get $plan aspect]

  set die_height 200.0
  for {set i 0} {$i < 50} {incr i} {
    set core_height [expr {$die_height - 2 * $die_margin}]
    set lane_height [expr {$core_height - [dict get $plan row_channel] - $table_height}]
    set lane_width [expr {$lane_core_area / ($lane_height - 2 * $lane_margin) + 2 * $lane_margin}]
    set top_core_area [expr {$lanes * $lane_width * $lane_height + \
                               ($top_cells + $macro_area) / [dict get $plan top_utilization]}]
    set core_width [expr {$top_core_area / $core_height}]
    set next_height [expr {($core_width + 2 * $die_margin) / $aspect}]
    if {abs($next_height - $die_height) < 1e-4} {
      break
    }
    set die_height [expr {($die_height + $next_height) / 2}]
  }

  # Once the lanes outgrow the plan, the 5:1 strip at the top's utilization is too narrow for the lane
  # band. The band then sets the width, and the lane height is found where the strip is 5:1 again.
  set channel [dict get $plan clock_channel]
  set band [expr {$lanes * $lane_width + $channel}]
  if {$band > $core_width} {
    set low [expr {2 * $lane_margin + 1.0}]
    set high 1000.0
    for {set i 0} {$i < 100} {incr i} {
      set lane_height [expr {($low + $high) / 2}]
      set lane_width [expr {$lane_core_area / ($lane_height - 2 * $lane_margin) + 2 * $lane_margin}]
      set die_height [expr {$lane_height + [dict get $plan row_channel] + $table_height + 2 * $die_margin}]
      set strip [expr {$aspect * $die_height - 2 * $die_margin}]
      if {$lanes * $lane_width + $channel > $strip} {
        set low $lane_height
      } else {
        set high $lane_height
      }
    }
    set lane_height $high
    set lane_width [expr {$lane_core_area / ($lane_height - 2 * $lane_margin) + 2 * $lane_margin}]
  }

  # lane edges on the pin tracks of M3 and M5, lane rows on whole rows and sites
  set lane_grid [dict get $plan lane_grid]
  set lane_width [snap_up $lane_width $lane_grid]
  set lane_core_height [snap_up [expr {$lane_height - 2 * $lane_margin}] $::kit_row_height]
  set lane_height [expr {$lane_core_height + 2 * $lane_margin}]
  set die_height [snap_up [expr {$lane_height + [dict get $plan row_channel] + $table_height + \
                                   2 * $die_margin}] $::kit_row_height]
  set die_width [snap_up [expr {$die_height * $aspect}] $lane_grid]
  set band [expr {$lanes * $lane_width + $channel}]
  if {$band > $die_width - 2 * $die_margin} {
    set die_width [snap_up [expr {$band + 2 * $die_margin}] $lane_grid]
  }
  return [dict create lane_cells $lane_cells top_cells $top_cells macro_area $macro_area \
            lane_width $lane_width lane_height $lane_height \
            lane_core_width [expr {$lane_width - 2 * $lane_margin}] lane_core_height $lane_core_height \
            die_width $die_width die_height $die_height \
            lane_utilization [expr {$lane_cells / (($lane_width - 2 * $lane_margin) * $lane_core_height)}] \
            top_utilization [expr {($top_cells + $macro_area) / \
              (($die_width - 2 * $die_margin) * ($die_height - 2 * $die_margin) - $lanes * $lane_width * $lane_height)}]]
}

proc write_outline {file outline} {
  set out [open $file w]
  dict for {key value} $outline {
    puts $out [format "%s %.4f" $key $value]
  }
  close $out
}

proc track_of {layer_name direction} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [ord::dbu_to_microns $origin] [ord::dbu_to_microns $step]]
}

# Pins in the given order, spread evenly between two points of one edge, on the listed layers in turn,
# each on a track of its layer.
proc place_edge_pins {names edge from to layers {depth 0.2}} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set die [ord::get_die_area]
  lassign $die x0 y0 x1 y1
  set along [expr {$edge in {north south} ? "x" : "y"}]
  set pitch [expr {($to - $from) / $count}]
  set used [dict create]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign [track_of $layer $along] origin step
    set position [snap_near [expr {$from + ($i + 0.5) * $pitch}] $step $origin]
    while {[dict exists $used $layer,[format %.3f $position]]} {
      set position [expr {$position + $step}]
    }
    dict set used $layer,[format %.3f $position] 1
    set width [expr {[ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]}]
    switch $edge {
      north { set location [list $position [expr {$y1 - $depth / 2}]]; set size [list $width $depth] }
      south { set location [list $position [expr {$y0 + $depth / 2}]]; set size [list $width $depth] }
      west  { set location [list [expr {$x0 + $depth / 2}] $position]; set size [list $depth $width] }
      east  { set location [list [expr {$x1 - $depth / 2}] $position]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr i
  }
}

# bit names of a bus port, lowest bit first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc bits_between {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# every port that is placed must be listed exactly once
proc check_pins_listed {listed} {
  set all [lsort [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
  set given [lsort $listed]
  set missing {}
  foreach name $all {
    if {[lsearch -sorted -exact $given $name] < 0} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $given {
    if {[lsearch -sorted -exact $all $name] < 0} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra] || [llength $given] != [llength [lsort -unique $given]]} {
    error "flow: pin plan: missing [lrange $missing 0 9], unknown [lrange $extra 0 9]"
  }
}

# chip plan shared by both levels; the outline itself is derived from the synthesized areas
set chip_plan [dict create \
  lanes 8 \
  lane_utilization 0.58 \
  top_utilization 0.52 \
  aspect 5.0 \
  row_channel 10.0 \
  clock_channel 11.952 \
  port_rows 10 \
  lane_margin 0.54 \
  die_margin 1.08 \
  lane_grid 0.432 \
  table_macro fakeram7_256x256 \
  hist_macro fakeram7_64x256 \
  macros {fakeram7_256x256 16 fakeram7_64x256 1}]
