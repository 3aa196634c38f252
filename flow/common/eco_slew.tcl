source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
source $flow_dir/common/eco_timing.tcl
set mode $::env(FLOW_MODE)
stage_start $level eco_slew_$mode

# Nets still over the slew limit after the repair stage, whose drivers are at the largest size that helps,
# get a repeater halfway along the wire, in f200, with their loads over the limit behind it. Route-13's top
# kept one such net, 159 um from a BUFx24 down the clock channel, at 362.4 ps at sign-off. The shift session
# only times the result, since a repeater also changes the scan paths through the net.
set scenes [open_mode_session $mode]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_routed_parasitics $build_dir/eco_slew_$mode.spef

# The kit's limit, which sign-off judges, less the repair stage's margin of 5%, is the limit of this stage and
# of its reports.
set slew_limit_ps [flow_env FLOW_SLEW_LIMIT 320]
set_max_transition [expr {$slew_limit_ps * 0.95}] [current_design]
report_eco_timing $build_dir/eco_slew_before_$mode.txt $scenes

# Violating load pins by net. Clock nets are left out, since a repeater there would undo the clock stage's
# balance; their drivers were sized in the repair stage. So are the pins of the lanes and macros, whose views
# set no limit of their own and which only this stage's design-wide limit would judge.
proc slew_violators {} {
  set nets [dict create]
  set block_pins 0
  foreach name [slew_violator_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts "flow: $name over the slew limit is a port, left to the port buffers"
      continue
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr block_pins
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {[[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK"} {
      puts "flow: $name over the slew limit is on clock net $net_name, left as it is"
      continue
    }
    dict lappend nets $net_name $name
  }
  puts "flow: $block_pins pins of lanes and macros over this stage's limit, left as they are"
  return $nets
}

# a timing pin's place in database units; names of pins on the lanes differ between the two databases
proc pin_point {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc inside_block {block x y} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# The halfway point of the two L-shaped paths from driver to load, the first one that lies outside the
# lanes and macros, in database units.
proc halfway_point {block from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set half [expr {(abs($dx) + abs($dy)) / 2}]
  set sx [expr {$dx < 0 ? -1 : 1}]
  set sy [expr {$dy < 0 ? -1 : 1}]
  set across [expr {$half <= abs($dx) ? [list [expr {$x0 + $sx * $half}] $y0] :
                    [list $x1 [expr {$y0 + $sy * ($half - abs($dx))}]]}]
  set down [expr {$half <= abs($dy) ? [list $x0 [expr {$y0 + $sy * $half}]] :
                  [list [expr {$x0 + $sx * ($half - abs($dy))}] $y1]}]
  foreach point [list $across $down] {
    if {![inside_block $block {*}$point]} {
      return $point
    }
  }
  return {}
}

set cells_before [cell_states $block]
set pins_before [net_pin_lists $block]
set record [open $build_dir/eco_slew_$mode.txt w]
set inserted {}
set violators [expr {$mode eq "f200" ? [slew_violators] : {}}]
if {[dict size $violators]} {
  global_route -start_incremental
  dict for {net_name loads} $violators {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      puts "flow: $net_name over the slew limit has no driving cell, left as it is"
      continue
    }
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    set from [pin_point $driver]
    lassign $from x0 y0
    set farthest {}
    set reach -1
    foreach load $loads {
      lassign [pin_point [sta::find_pin $load]] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance > $reach} {
        set reach $distance
        set farthest [list $x1 $y1]
      }
    }
    set point [halfway_point $block $from $farthest]
    if {![llength $point]} {
      puts "flow: $net_name has no halfway point outside the blocks, left as it is"
      continue
    }
    set flavour R
    regexp {_ASAP7_75t_(SL|L|R)$} [[$driver_inst getMaster] getName] -> flavour
    set slew_before [slew_ratio [$driver instance]]
    set location [lmap value $point {ord::dbu_to_microns $value}]
    set load_pins [lmap load $loads {sta::find_pin $load}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_$flavour] 0] -buffer_name slew_buffer_ \
      -net_name slew_net_ -load_pins $load_pins -location $location
    set buffer [get_nets -of_objects [lindex $load_pins 0]]
    set buffer_cell [[lindex [get_pins -of_objects $buffer -filter "direction == output"] 0] instance]
    lappend inserted [get_full_name $buffer_cell]
    puts [format "flow: %s behind %s at (%.1f, %.1f) um, %d loads, %.2f of the limit before" \
            [get_full_name $buffer_cell] $net_name {*}$location [llength $loads] $slew_before]
    puts $record [format "%s\t%s\t%s\t%.1f\t%.1f\t%.2f" [get_full_name $buffer_cell] $net_name \
                    [join $loads ,] {*}$location $slew_before]
  }
}
close $record
puts "flow: [llength $inserted] repeaters inserted for slew"
stage_mark repair

if {[dict size $violators]} {
  legalize_changed $block $cells_before
  global_connect
  if {[unroute_changed $block $cells_before $pins_before $build_dir/congestion_eco_slew.rpt]} {
    route_changed $block $build_dir/eco_slew_drc.rpt "the repeaters"
  }
  stage_mark route
}
save_stage $::env(FLOW_TO)

read_routed_parasitics $build_dir/eco_slew_$mode.spef
report_eco_timing $build_dir/eco_slew_after_$mode.txt $scenes

# hold and slew through each repeater of the f200 session, in this session's mode
set in [open $build_dir/eco_slew_f200.txt]
foreach line [split [string trim [read $in]] \n] {
  if {$line eq ""} {
    continue
  }
  set name [lindex [split $line \t] 0]
  puts [format "flow: %s in %s: hold through it %.1f ps, slew %.2f of the limit" $name $mode \
          [expr {[worst_hold_through [list [list $name Y]]] * 1e12}] [slew_ratio [get_cells $name]]]
}
close $in
stage_done
