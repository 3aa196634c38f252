set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# one thread count everywhere, so that runs repeat exactly
set flow_threads [flow_env FLOW_THREADS 8]
set_thread_count $flow_threads

suppress_message STA 1212
suppress_message ODB 0227

proc stage_start {level stage} {
  global build_dir stage_name stage_clock
  set build_dir [flow_env FLOW_BUILD build/$level]
  set stage_name $stage
  set stage_clock [clock seconds]
  file mkdir $build_dir
  puts "flow: $level $stage"
}

# time since the stage began, for the run record
proc stage_mark {step} {
  global build_dir stage_name stage_clock
  set log [open $build_dir/stage_times.txt a]
  puts $log "$stage_name.$step [expr {[clock seconds] - $stage_clock}]"
  close $log
}

proc stage_done {} {
  global build_dir stage_name stage_clock
  set seconds [expr {[clock seconds] - $stage_clock}]
  set log [open $build_dir/stage_times.txt a]
  puts $log "$stage_name $seconds"
  close $log
  puts "flow: $stage_name done in $seconds s"
}

proc read_physical {{extra_lefs {}}} {
  global kit_tech_lef kit_cell_lefs
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  foreach lef [concat [kit_macro_lefs] $extra_lefs] {
    read_lef $lef
  }
}

# cell views of one corner, with the macros' typical view
proc read_timing {corner {extra_libs {}}} {
  foreach lib [concat [kit_cell_libs $corner] [kit_macro_libs] $extra_libs] {
    read_liberty $lib
  }
}

# Several corners in one session for repair. Each corner keeps the names of its own libraries for its
# scenes, and the macros' typical view, read once, serves all of them. The kit's cells are read first,
# because the first library sets the units (ps and fF) and the macros' views are in ns and pF.
proc read_corners {corners {extra_libs {}}} {
  global corner_libs
  set corner_libs [dict create]
  set macros {}
  foreach corner $corners {
    set before [lmap lib [get_libs -quiet *] {get_name $lib}]
    set extra [expr {[dict exists $extra_libs $corner] ? [dict get $extra_libs $corner] : {}}]
    foreach lib [concat [kit_cell_libs $corner] $extra] {
      read_liberty $lib
    }
    set names {}
    foreach lib [get_libs *] {
      if {[get_name $lib] ni $before} {
        lappend names [get_name $lib]
      }
    }
    dict set corner_libs $corner $names
    if {$macros eq ""} {
      set before [lmap lib [get_libs *] {get_name $lib}]
      foreach lib [kit_macro_libs] {
        read_liberty $lib
      }
      foreach lib [get_libs *] {
        if {[get_name $lib] ni $before} {
          lappend macros [get_name $lib]
        }
      }
    }
  }
  dict for {corner names} $corner_libs {
    dict set corner_libs $corner [concat $names $macros]
  }
}

# One mode a session, with a scene at each corner. The scenes come first, so that the SDC's mean clock
# arrivals are measured on them once the tree is built. Several modes can't share a session then, because
# the arrivals would mix their clocks.
proc define_mode_corners {sdc mode corners} {
  global corner_libs
  # In shift the SDC then holds the scan flops' enables rather than scan_en, so that the registers behind clock
  # gates keep their clock here (see the SDC's shift mode).
  set ::scan_enable_at_flops 1
  set_mode $mode
  set scenes {}
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    lappend scenes ${mode}_$corner
  }
  read_constraints $sdc $mode $mode
  return $scenes
}

proc stage_db {name} {
  global build_dir
  return $build_dir/$name.odb
}

proc load_stage {name} {
  read_db [stage_db $name]
}

proc save_stage {name} {
  write_db [stage_db $name]
}

# Any warning while the SDC is read stops the run, so that a pattern that matches nothing never passes.
# Without a mode name the SDC goes to the default mode.
proc read_constraints {sdc mode {sta_mode ""}} {
  set ::env(SIGNOFF_MODE) $mode
  set ::mode $mode
  set mode_args [expr {$sta_mode eq "" ? {} : [list -mode $sta_mode]}]
  utl::teeStringBegin
  set failed [catch {read_sdc {*}$mode_args $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "flow: $sdc ($mode): $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
  if {[llength $warnings] > 0} {
    error "flow: $sdc ($mode) has [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# a scene for each mode at one corner
proc define_mode_scenes {sdc modes corner} {
  set libs [lmap lib [get_libs *] {get_name $lib}]
  foreach mode $modes {
    read_constraints $sdc $mode $mode
  }
  foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }
}

proc set_parasitics_model {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  # clock wires are expected on M5, not at the platform's 51 ohm/um
  set_wire_rc -clock -layer M5
}

proc set_layers {min max} {
  set_routing_layers -signal $min-$max -clock M4-$max
}

# no route guide, wire or via, on a layer above max
proc check_guides_below {max} {
  set top [[[ord::get_db_tech] findLayer $max] getRoutingLevel]
  set above 0
  set guides 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      incr guides
      if {[[$guide getLayer] getRoutingLevel] > $top || [[$guide getViaLayer] getRoutingLevel] > $top} {
        incr above
      }
    }
  }
  if {$guides == 0} {
    error "flow: no route guides to check"
  }
  if {$above > 0} {
    error "flow: $above of $guides route guides above $max"
  }
  puts "flow: $guides route guides, none above $max"
}

# crossings and resets bounded by set_max_delay are listed apart from their capturing clock
proc slack_group {path} {
  if {[$path is_path_delay]} {
    return max_delay
  }
  return [get_name [$path target_clk]]
}

# worst and total setup slack of each clock in each scene
proc report_clock_slack {file scenes {path_count 5}} {
  set out [open $file w]
  puts $out [format "%-12s %-8s %10s %12s %8s" scene clock wns_ps tns_ps failing]
  foreach scene $scenes {
    set worst [dict create]
    set total [dict create]
    set count [dict create]
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] {
      set clock [slack_group $path]
      set slack [expr {[$path slack] * 1e12}]
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
      dict set total $clock 0.0
      dict set count $clock 0
    }
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set clock [slack_group $path]
      dict incr count $clock
      dict set total $clock [expr {[dict get $total $clock] + [$path slack] * 1e12}]
    }
    foreach clock [lsort [dict keys $worst]] {
      puts $out [format "%-12s %-8s %10.1f %12.1f %8d" $scene $clock [dict get $worst $clock] \
                   [dict get $total $clock] [dict get $count $clock]]
    }
  }
  puts $out ""
  close $out
  foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count $path_count -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $file
  }
}

# unconstrained endpoints fail the run
proc check_constrained {file} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $file
  set text [read [set in [open $file]]]
  close $in
  if {[regexp -line {^Warning|unconstrained|no clock|loop} $text]} {
    error "flow: check_setup found problems, see $file"
  }
}

# cells and pins without the nets, which would hide them under the grid; cells vanish below about
# 0.3 um a pixel
proc write_picture {file {resolution 0.1}} {
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -resolution $resolution -display_option {{Nets/*} false} $file
}

proc apply_dont_use {} {
  global kit_dont_use
  foreach pattern $kit_dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Every instance has both supply pins on a net, and the grid check follows. On the top grid the check
# takes longer than the placement (about 12 minutes a net), so the top leaves it to the sign-off.
proc check_supplies {{grid 1}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "flow: [llength $open] supply pins unconnected, first: [lrange $open 0 4]"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# macros and blocks inside the core, on the manufacturing grid, clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [ord::microns_to_dbu $::kit_mfg_grid]
  set core [$block getCoreArea]
  set boxes {}
  set bad {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend bad "$name not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend bad "$name off the grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "$name outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend bad "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $bad]} {
    error "flow: illegal macro placement: [lrange $bad 0 4]"
  }
  return [expr {[llength $boxes] / 2}]
}

# standard cell area over the area of the rows, blocks and macros left out
proc row_utilization {} {
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * double([$box dy])}]
  }
  return [expr {$cells / $rows}]
}

# the target density stays a fixed step above the utilization that the scan flops and taps reached
proc placement_density {step} {
  return [format %.3f [expr {min(0.92, [row_utilization] + $step)}]]
}
