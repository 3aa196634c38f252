source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
source $flow_dir/common/eco_timing.tcl
set mode $::env(FLOW_MODE)
stage_start $level eco_setup_$mode

# Setup misses that the repair and clock stages leave, taken by threshold-voltage swaps on the routed
# database, a session a mode, timed on the extracted wires. A swap keeps every pin and wire, so the stage
# routes nothing. In f200 and f100, cells of the failing paths move one flavour faster (R to L, L to SL) where
# hold through them keeps the repair stage's margin; the shift session then times every swap of the two
# sessions before it against the scan paths and takes back those under which hold falls below that margin.
set scenes [open_mode_session $mode]
set_propagated_clock [all_clocks]
read_routed_parasitics $build_dir/eco_setup_$mode.spef
report_eco_timing $build_dir/eco_setup_before_$mode.txt $scenes

set eco_setup_margin 10
set eco_hold_margin 12
set faster {R L L SL}

proc worst_setup {} {
  set worst 1.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [$path slack])}]
  }
  return $worst
}

proc endpoint_setup {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  return [expr {$path eq "" ? 1.0 : [$path slack]}]
}

proc output_pins {cell} {
  return [get_pins -quiet -of_objects $cell -filter "direction == output"]
}

# Hold through a cell: the paths through its outputs, and for a register also those into its data inputs,
# whose hold time a faster flavour may change.
proc cell_hold {cell} {
  set name [get_full_name $cell]
  return [expr {min([worst_hold [output_pins $cell]], [worst_hold [register_inputs $name]])}]
}

# One swap on a failing path. A swap stands where the endpoint's slack rises, the design's worst setup slack
# does not fall, and hold through the cell keeps the margin or is no worse than it was.
proc swap_faster_on_path {endpoint pins hold_margin tried_name} {
  upvar $tried_name tried
  set slack [endpoint_setup $endpoint]
  set worst [worst_setup]
  foreach candidate [swap_candidates $pins $::faster $tried] {
    lassign $candidate pin name master target
    set cell [$pin instance]
    dict set tried $name 1
    if {[llength $target]} {
      set before [cell_hold $cell]
      replace_cell $cell [lindex $target 0]
      if {[endpoint_setup $endpoint] > $slack + 0.5e-12 && [worst_setup] >= $worst &&
          [cell_hold $cell] >= min($before, $hold_margin * 1e-12)} {
        puts [format "flow: %s %s to %s, setup at %s %.1f to %.1f ps" $name $master \
                [get_name [lindex $target 0]] [get_full_name $endpoint] [expr {$slack * 1e12}] \
                [expr {[endpoint_setup $endpoint] * 1e12}]]
        return [list $name $master [get_name [lindex $target 0]]]
      }
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
  }
  return {}
}

proc swap_for_setup {setup_margin hold_margin} {
  set swaps {}
  set tried [dict create]
  while {1} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max [expr {$setup_margin * 1e-12}]]
    # Path ends go stale when a cell changes, so each is read out before the first swap.
    set paths [lmap end $ends {list [[$end path] pin] [[$end path] pins]}]
    set progress 0
    foreach path $paths {
      set swap [swap_faster_on_path {*}$path $hold_margin tried]
      if {[llength $swap]} {
        lappend swaps $swap
        set progress 1
      }
    }
    if {!$progress} {
      break
    }
  }
  puts "flow: [llength $swaps] cells swapped to a faster flavour for setup"
  return $swaps
}

proc hold_text {slack} {
  return [expr {$slack >= 1.0 ? "no path" : [format "%.1f ps" [expr {$slack * 1e12}]]}]
}

set record $build_dir/eco_setup_$mode.txt
if {$mode ne "shift"} {
  set out [open $record w]
  foreach swap [swap_for_setup $eco_setup_margin $eco_hold_margin] {
    puts $out [join $swap \t]
  }
  close $out
} else {
  # Each swap of the functional sessions is timed here with and without it.
  set out [open $record w]
  set kept 0
  set undone 0
  foreach earlier {f200 f100} {
    set in [open $build_dir/eco_setup_$earlier.txt]
    foreach line [split [string trim [read $in]] \n] {
      if {$line eq ""} {
        continue
      }
      lassign [split $line \t] name master swapped
      set cell [get_cells $name]
      if {[get_property $cell ref_name] ne $swapped} {
        error "flow: $name is [get_property $cell ref_name], where the $earlier session left $swapped"
      }
      set now [cell_hold $cell]
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      set before [cell_hold $cell]
      if {$now >= min($before, $eco_hold_margin * 1e-12)} {
        replace_cell $cell [lindex [get_lib_cells */$swapped] 0]
        incr kept
        set verdict kept
      } else {
        incr undone
        set verdict undone
      }
      puts $out [format "%s\t%s\t%s\t%s\thold %s, %s without" $name $master $swapped $verdict \
                   [hold_text $now] [hold_text $before]]
    }
    close $in
  }
  close $out
  puts "flow: $kept setup swaps kept and $undone taken back for scan hold"
}
save_stage $::env(FLOW_TO)
report_eco_timing $build_dir/eco_setup_after_$mode.txt $scenes
stage_done
