proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {box} {
  return "\[[format %.3f [ord::dbu_to_microns [$box xMin]]], [format %.3f [ord::dbu_to_microns [$box yMin]]],\
    [format %.3f [ord::dbu_to_microns [$box xMax]]], [format %.3f [ord::dbu_to_microns [$box yMax]]]\]"
}

proc pin_side {box die} {
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side ""
  set best ""
  foreach {name distance} $distances {
    if {$best eq "" || $distance < $best} {
      set side $name
      set best $distance
    }
  }
  return $side
}

# The next scan input or scan output port after a net, through the buffers and inverters that port
# buffering and repair put into a chain. A long wire to a scan output can hold a dozen repeaters.
proc chain_next {net depth {visited {}}} {
  if {$visited eq ""} {
    set visited [dict create]
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
              ![dict exists $visited [[$output getNet] getName]]} {
            set found [chain_next [$output getNet] [expr {$depth - 1}] $visited]
            if {$found ne ""} {
              return $found
            }
          }
        }
      }
    }
  }
  return ""
}

# follow each chain from its scan input, and list the clock domains that it visits
proc trace_chains {inputs} {
  set block [ord::get_db_block]
  set chains {}
  foreach port $inputs {
    set net [[$block findBTerm $port] getNet]
    set length 0
    set domains {}
    set end ""
    set seen [dict create]
    while {$net ne "NULL"} {
      lassign [chain_next $net 40] kind item
      if {$kind eq "port"} {
        set end $item
        break
      }
      if {$kind ne "flop" || [dict exists $seen [$item getName]]} {
        break
      }
      dict set seen [$item getName] 1
      incr length
      set root [clock_root [[$item findITerm CLK] getNet]]
      if {[lsearch -exact $domains $root] < 0} {
        lappend domains $root
      }
      set net [[$item findITerm QN] getNet]
    }
    lappend chains [list $port $end $length $domains]
  }
  return $chains
}

# Everything that the floorplan check needs, as the database holds it after placement.
proc write_floorplan_report {file settings scan_inputs} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set cell_area 0.0
  set tap_area 0.0
  set cells 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
              lappend pins [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
            }
          }
        }
      }
      # pin face in the block's own frame: the edge nearest to the mean pin position
      set mean [expr {[llength $pins] ? [tcl::mathop::+ {*}$pins] / double([llength $pins]) : 0}]
      set face [expr {$mean < [$master getWidth] / 2.0 ? "west" : "east"}]
      lappend macros "{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]],\
        \"orient\": [json_string [$inst getOrient]], \"box\": [json_box [$inst getBBox]],\
        \"fixed\": [expr {[$inst isFixed] ? "true" : "false"}], \"pin_face\": [json_string $face],\
        \"inputs\": [llength [lsearch -all -inline [lmap m [$master getMTerms] {$m getIoType}] INPUT]]}"
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }

  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins "{\"name\": [json_string [$bterm getName]], \"layer\": [json_string [[$box getTechLayer] getName]],\
          \"side\": [json_string [pin_side $box $die]], \"box\": [json_box $box],\
          \"use\": [json_string [$bterm getSigType]]}"
      }
    }
  }

  set rows {}
  foreach row [$block getRows] {
    lappend rows [json_box [$row getBBox]]
  }

  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages "{\"box\": [json_box [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}],\
      \"max_density\": [$blockage getMaxDensity]}"
  }

  set chains {}
  foreach chain [trace_chains $scan_inputs] {
    lassign $chain port end length domains
    lappend chains "{\"scan_in\": [json_string $port], \"scan_out\": [json_string $end], \"length\": $length,\
      \"domains\": \[[join [lmap d $domains {json_string $d}] {, }]\]}"
  }

  set out [open $file w]
  puts $out "{"
  puts $out "  \"design\": [json_string [$block getName]],"
  puts $out "  \"die\": [json_box $die],"
  puts $out "  \"core\": [json_box $core],"
  puts $out "  \"cells\": $cells,"
  puts $out "  \"cell_area_um2\": [format %.3f $cell_area],"
  puts $out "  \"tap_area_um2\": [format %.3f $tap_area],"
  dict for {key value} $settings {
    if {[string is double -strict $value]} {
      puts $out "  [json_string $key]: $value,"
    } else {
      puts $out "  [json_string $key]: [json_string $value],"
    }
  }
  puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
  puts $out "  \"blockages\": \[\n    [join $blockages ",\n    "]\n  \],"
  puts $out "  \"chains\": \[\n    [join $chains ",\n    "]\n  \],"
  puts $out "  \"rows\": \[[join $rows {, }]\],"
  puts $out "  \"pins\": \[\n    [join $pins ",\n    "]\n  \]"
  puts $out "}"
  close $out
}

# overflow summed over the gcells of a congestion report, and the gcells
proc congestion_overflow {report} {
  set total 0
  set gcells 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {overflow:([0-9]+)} $line -> overflow]} {
      incr total $overflow
      incr gcells
    }
  }
  close $stream
  return [list $total $gcells]
}

# The last incremental route writes the first route's congestion report again, and writes none without
# overflow. Without -allow_congestion the router stops with an error on any overflow, so only then does a
# missing report mean none.
proc write_overflow_report {congestion} {
  global build_dir
  if {[file exists $build_dir/congestion.rpt]} {
    lassign [congestion_overflow $build_dir/congestion.rpt] overflow gcells
  } elseif {[llength $congestion] == 0} {
    lassign {0 0} overflow gcells
  } else {
    error "flow: the router allowed congestion and wrote no congestion report"
  }
  set stream [open $build_dir/global_route_overflow.txt w]
  puts $stream "overflow $overflow\ngcells $gcells"
  close $stream
  puts "flow: overflow $overflow in $gcells gcells after repair"
}

# worst hold slack and the count of endpoints that miss it, in each scene
proc report_hold_slack {file scenes {mode w}} {
  set out [open $file $mode]
  puts $out [format "%-12s %10s %8s" scene hold_ps failing]
  foreach scene $scenes {
    set worst none
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "none" || $slack < $worst} {
        set worst [format %.1f $slack]
      }
    }
    set failing [llength [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                            -endpoint_path_count 1 -slack_max 0]]
    puts $out [format "%-12s %10s %8d" $scene $worst $failing]
  }
  close $out
}
