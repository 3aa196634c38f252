source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/common/eco_timing.tcl
set mode $::env(FLOW_MODE)
stage_start $level clock_eco_$mode

# Clock changes on the routed top, timed on the extracted wires. In f200, registers on port paths go to a
# leaf nearer their clock's mean arrival, and the lane clock trunks are balanced lane by lane; in shift, the
# scan clock trunk is balanced to the core clock at every lane.
set scenes [open_mode_session $mode]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_routed_parasitics $build_dir/clock_eco_$mode.spef
report_eco_timing $build_dir/clock_eco_before_$mode.txt $scenes

set cells_before [cell_states $block]
set pins_before [net_pin_lists $block]
global_route -start_incremental
set report [open $build_dir/clock_eco_$mode.txt w]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the first driver above a net that is not a buffer: a root mux, a clock gate or a port
proc tree_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list [$net getName] $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# late arrival at the slow corner and early arrival at the fast one, in ps
proc arrivals {pin} {
  set pin [get_pins $pin]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc mean_arrivals {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [arrivals $pin] late early
    set slow [expr {$slow + $late}]
    set fast [expr {$fast + $early}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

# the larger distance from a pair of means, over both corners
proc offset {times means} {
  lassign $times slow fast
  lassign $means mean_slow mean_fast
  return [expr {max(abs($slow - $mean_slow), abs($fast - $mean_fast))}]
}

if {$mode eq "f200"} {
  # port registers
  # Sign-off holds every register on a port path within 5% of the period of its clock's mean arrival over
  # all its registers, at each corner. The tree leaves a few far from the mean, such as route-11's last
  # flop of the chain to scan_out[65], 53.7 ps late at FF. Each register over 36 ps from the mean goes to
  # the leaf of its own tree, within reach, whose registers are nearest the mean. The session reads the late
  # arrival at SS and the early one at FF, which sits about 10% under sign-off's there.
  set limit 36.0
  set reach [expr {60.0 * [$block getDbUnitsPerMicron]}]
  set max_fanout 24
  set clock_pins [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set clock_pins [get_full_name $pin] $inst
    }
  }
  set port_registers [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    regsub {/[^/]+$} $pin /CLK pin
    if {[dict exists $clock_pins $pin]} {
      dict set port_registers $pin [get_name [get_property $path endpoint_clock]]
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100 \
                  -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path startpoint]]
    regsub {/[^/]+$} $pin /CLK pin
    if {[dict exists $clock_pins $pin]} {
      dict set port_registers $pin [get_name [get_property $path startpoint_clock]]
    }
  }

  set means [dict create]
  dict for {pin clock} $port_registers {
    if {![dict exists $means $clock]} {
      set members {}
      foreach register [dict keys $clock_pins] {
        if {[get_name [get_property [get_pins $register] clocks]] eq $clock} {
          lappend members $register
        }
      }
      dict set means $clock [mean_arrivals $members]
      puts $report [format "%s: mean arrival %.1f ps at SS, %.1f ps at FF over %d registers" $clock \
                      {*}[dict get $means $clock] [llength $members]]
    }
  }
  puts $report "[dict size $port_registers] registers on port paths"

  set moved 0
  dict for {pin clock} $port_registers {
    set times [arrivals $pin]
    set before [offset $times [dict get $means $clock]]
    if {$before <= $limit} {
      continue
    }
    set inst [dict get $clock_pins $pin]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set source [tree_source $net]
    lassign [center_of $inst] x y
    set best ""
    set best_offset $before
    foreach candidate [$block getNets] {
      if {[$candidate getSigType] ne "CLOCK" || $candidate eq $net} {
        continue
      }
      set driver [driver_of $candidate]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [center_of $driver] dx dy
      if {abs($dx - $x) + abs($dy - $y) > $reach} {
        continue
      }
      set sinks {}
      foreach other [$candidate getITerms] {
        set master [[$other getInst] getMaster]
        if {[$other isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend sinks "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      if {![llength $sinks] || [llength $sinks] >= $max_fanout || [tree_source $candidate] ne $source} {
        continue
      }
      set candidate_offset [offset [mean_arrivals $sinks] [dict get $means $clock]]
      if {$candidate_offset < $best_offset} {
        set best $candidate
        set best_offset $candidate_offset
      }
    }
    if {$best eq ""} {
      puts $report [format "%s %.1f ps from the mean, no nearer leaf within reach" $pin $before]
      continue
    }
    # A leaf on the other side of the mean can shift the register's clock by twice its offset, which
    # route-13 showed as hold misses of up to 133 ps on 157 endpoints. A move stands only where hold and
    # setup through the register keep 12 ps and 10 ps, and otherwise goes back.
    set data_pins {}
    foreach other [$inst getITerms] {
      if {[$other isClocked] || [[$other getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$other getNet] ne "NULL"} {
        lappend data_pins [list [$inst getName] [[$other getMTerm] getName]]
      }
    }
    $iterm disconnect
    $iterm connect $best
    if {[worst_hold_through $data_pins] < 12e-12 || [worst_slack_through max $data_pins] < 10e-12} {
      $iterm disconnect
      $iterm connect $net
      puts $report [format "%s %.1f ps from the mean, left on its leaf: %s would break hold or setup" \
                      $pin $before [$best getName]]
      continue
    }
    incr moved
    puts $report [format "%s %.1f ps from the mean (%.1f at SS, %.1f at FF), %s -> %s (%.1f ps from the mean)" \
                    $pin $before {*}$times [$net getName] [$best getName] $best_offset]
  }
  puts "flow: $moved port registers moved to another leaf"
  flush $report
}

# Lane clock trunks
# Each lane clock's trunk was balanced on the placement estimate, and its routed segments then differ: the
# west scan clock segments of route-11 carry half again the capacitance of the east ones. At FF there, lane
# 7's lclk_f pin saw LCLK_F 58 ps after lane 3's, and flat timing, which counts the descriptor budgets from
# the mean over every lane's registers, missed hold by 40.5 ps at lane 7. In shift, a lane's core-clock
# registers take SCLK through the root mux and the CCLK trunk, and its lane registers through the scan clock
# trunk and the lane's test mux, and the lane is signed off with its cclk and sclk pins on one edge; the west
# lanes' sclk pins were 117 to 135 ps after their cclk pins at SS, the east lanes' 17 to 37 ps.
# Each lane's pin gets delay buffers beside it, and the scan clock's root delay chain is shortened, by the
# counts that bring the worst lane nearest its target at both corners, each buffer's delay reckoned from a
# chain of them. The buffers stand at the pin, so that the last of them drives no long wire and the routed
# segment ahead of the lane's driver keeps its wires. Beside the driver, 46 um from the pin, a first trial
# on route-11 added about twice the reckoned delay.

# mean delay of a buffer in a chain, at SS and FF
proc chain_step {pattern} {
  set block [ord::get_db_block]
  set slow {}
  set fast {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![string match $pattern [$driver getName]]} {
      continue
    }
    lassign [arrivals [$inst getName]/A] in_slow in_fast
    lassign [arrivals [$inst getName]/Y] out_slow out_fast
    lappend slow [expr {$out_slow - $in_slow}]
    lappend fast [expr {$out_fast - $in_fast}]
  }
  if {[llength $slow] < 2} {
    error "flow: no chain of $pattern buffers to measure"
  }
  return [list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
}

# each lane pin's arrival less its reference pin's, or less the latest lane's without one
proc lane_offsets {pin reference} {
  set offsets {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set times [arrivals "g_lane\[$lane\].u_lane/$pin"]
    if {$reference ne ""} {
      set times [lmap time $times base [arrivals "g_lane\[$lane\].u_lane/$reference"] {expr {$time - $base}}]
    }
    lappend offsets $times
  }
  if {$reference eq ""} {
    set latest [list [tcl::mathfunc::max {*}[lmap times $offsets {lindex $times 0}]] \
                  [tcl::mathfunc::max {*}[lmap times $offsets {lindex $times 1}]]]
    set offsets [lmap times $offsets {lmap time $times base $latest {expr {$time - $base}}}]
  }
  return $offsets
}

# the distance from the target, over both corners, of a lane with some buffers added
proc shifted {times count step} {
  set worst 0.0
  foreach time $times delay $step {
    set worst [expr {max($worst, abs($time + $count * $delay))}]
  }
  return $worst
}

proc balance_trunk {trunk pin reference chain step report} {
  set block [ord::get_db_block]
  set offsets [lane_offsets $pin $reference]
  set best ""
  for {set removed 0} {$removed <= [llength $chain]} {incr removed} {
    set counts {}
    set worst 0.0
    foreach times $offsets {
      set count 0
      for {set added 1} {$added <= 20} {incr added} {
        if {[shifted $times [expr {$added - $removed}] $step] < [shifted $times [expr {$count - $removed}] $step]} {
          set count $added
        }
      }
      lappend counts $count
      set worst [expr {max($worst, [shifted $times [expr {$count - $removed}] $step])}]
    }
    if {$best eq "" || $worst < [lindex $best 0] - 0.5} {
      set best [list $worst $removed $counts]
    }
  }
  lassign $best worst removed counts
  foreach lane {0 1 2 3 4 5 6 7} times $offsets count $counts {
    puts $report [format "%s lane %d: %6.1f ps at SS, %6.1f ps at FF, %d delay buffers" $pin $lane {*}$times $count]
    set iterm [[$block findInst "g_lane\\\[$lane\\\].u_lane"] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y + [$block getDbUnitsPerMicron] / 2}]
    for {set i 1} {$i <= $count} {incr i} {
      set name ${trunk}_delay_${lane}_$i
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell BUFx2]] $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$buffer findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $out
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  foreach inst [lrange $chain 0 [expr {$removed - 1}]] {
    remove_buffer $inst
  }
  puts $report [format "%s: %d delay buffers taken off the root, worst lane %.1f ps from its target" $pin $removed $worst]
}

set trunks [dict create]
if {$mode eq "f200"} {
  set step [chain_step clock_branch_delay_*]
  dict set trunks lclk_f [list lclk_f "" {}]
  dict set trunks lclk_s [list lclk_s "" {}]
}
if {$mode eq "shift"} {
  set step [chain_step clock_scan_delay_*]
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match clock_scan_delay_* [$inst getName]]} {
      lappend chain $inst
    }
  }
  dict set trunks sclk [list sclk cclk $chain]
}
dict for {trunk setting} $trunks {
  puts $report [format "delay buffer %.1f ps at SS, %.1f ps at FF" {*}$step]
  balance_trunk $trunk {*}$setting $step $report
}
stage_mark edit

# new and changed nets are timed on the placement estimate
legalize_changed $block $cells_before
global_connect
estimate_parasitics -placement
read_spef $build_dir/clock_eco_$mode.spef
dict for {trunk setting} $trunks {
  foreach lane {0 1 2 3 4 5 6 7} times [lane_offsets {*}[lrange $setting 0 1]] {
    puts $report [format "%s lane %d estimated: %6.1f ps at SS, %6.1f ps at FF" $trunk $lane {*}$times]
  }
}
report_eco_timing $build_dir/clock_eco_estimate_$mode.txt $scenes

set changed [unroute_changed $block $cells_before $pins_before $build_dir/congestion_clock_eco_$mode.rpt]
if {$changed} {
  route_changed $block $build_dir/clock_eco_drc_$mode.rpt "the clock changes"
}
stage_mark route
global_connect
save_stage $::env(FLOW_TO)

read_routed_parasitics $build_dir/clock_eco_$mode.spef
dict for {trunk setting} $trunks {
  foreach lane {0 1 2 3 4 5 6 7} times [lane_offsets {*}[lrange $setting 0 1]] {
    puts $report [format "%s lane %d routed: %6.1f ps at SS, %6.1f ps at FF" $trunk $lane {*}$times]
  }
}
close $report
report_eco_timing $build_dir/clock_eco_after_$mode.txt $scenes
stage_done
