# the nets that the buffers on a net drive
proc buffer_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend outputs $out
      }
    }
  }
  return $outputs
}

# clock pins of registers and blocks below a net, through the tree's buffers and, if asked, clock gates
proc clock_pins_below {net {through_gates 0}} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend nets {*}[buffer_outputs $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        continue
      } elseif {$through_gates && [string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc gated_clock_pins {gate} {
  return [clock_pins_below [[$gate findITerm GCLK] getNet]]
}

# the late arrival, or with midway the mean of early and late, as the port budgets count it
proc mean_arrival {pins {midway 0}} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    if {![string is double -strict $late]} {
      continue
    }
    if {$midway} {
      if {![string is double -strict $early]} {
        continue
      }
      set late [expr {($late + $early) / 2}]
    }
    set total [expr {$total + $late}]
    incr count
  }
  if {$count == 0} {
    error "flow: no clock arrival on [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# a buffer between an instance's clock input and its net, placed at the instance
proc delay_pin {inst pin master name} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

proc delay_gate {gate master} {
  global clock_delays
  delay_pin $gate CLK $master clock_delay_[incr clock_delays]
}

# whether a name matches one of a list of patterns
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The tree builder takes a clock gate for a sink with the insertion of its own subtree and balances it only
# coarsely, so gated registers can arrive hundreds of picoseconds ahead of the rest. Buffers go in front of
# each such gate until its registers' mean arrival is within a step of the ungated registers' mean. A gate
# that matches a pattern of exempt keeps its place, and its registers, like any register that matches one,
# stay out of the mean.
proc balance_gates {clock exempt master step report} {
  global clock_delays
  if {![info exists clock_delays]} {
    set clock_delays 0
  }
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set clocked [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
    dict set clocked [string map {\\ {}} [get_full_name $pin]] 1
  }
  set gates {}
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pins [gated_clock_pins $inst]
    if {[llength $pins] && [dict exists $clocked [string map {\\ {}} [lindex $pins 0]]]} {
      if {![matches_any $exempt [$inst getName]]} {
        lappend gates $inst
      }
      foreach pin $pins {
        dict set gated [string map {\\ {}} $pin] 1
      }
    }
  }
  set free {}
  dict for {name flag} $clocked {
    if {![dict exists $gated $name] && ![matches_any $exempt $name]} {
      lappend free $name
    }
  }
  set out [open $report w]
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival $free]
    puts $out [format "round %d: %d ungated registers at %.1f ps" $round [llength $free] $target]
    set added 0
    foreach gate $gates {
      set pins [gated_clock_pins $gate]
      set deficit [expr {$target - [mean_arrival $pins]}]
      set count [expr {$deficit > $step ? int(0.7 * $deficit / $step) + 1 : 0}]
      puts $out [format "  %-50s %5d registers %7.1f ps early, %d buffers" [$gate getName] [llength $pins] $deficit $count]
      for {set i 0} {$i < $count} {incr i} {
        delay_gate $gate $master
      }
      incr added $count
    }
    if {$added == 0} {
      break
    }
  }
  close $out
}

# A gate whose registers the tree builder hangs too deep for a port budget moves one level up: its clock pin
# leaves the net of the buffer that drives it for that buffer's own input net. In route-5 the record
# builder's slot registers, which launch the record outputs, reached 287.9 ps against a mean of 229.2 ps at
# sign-off, past the 44.4 ps that port registers may stray. A level leaves its raised gates out of
# balance_gates, which would otherwise delay them again by the step that they gained.
proc raise_gates {pattern report} {
  set block [ord::get_db_block]
  set out [open $report w]
  set raised 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "flow: clock gate [$inst getName] has no buffer driving its clock pin"
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $feed
    puts $out [format "%-50s from %s to %s" [$inst getName] [$net getName] [$feed getName]]
    incr raised
  }
  if {$raised == 0} {
    error "flow: no clock gate matches $pattern"
  }
  puts $out "$raised gates raised"
  close $out
}

# The tree builder can leave a leaf of twenty sinks strung across the whole block, where the sinks of a clock
# gate lie along an edge: in route-4 such leaves of the record builder's slots spanned 97 um, and their far
# clock pins saw up to 119.9 ps of slew at TT at sign-off, against 60. Each leaf whose sinks spread over more
# than the span in either direction is cut into stretches of that length along its longer side. The leaf's
# buffer keeps the first stretch and a copy of it, fed from the same net, drives each other one, every buffer
# at the centre of its stretch, so that no sink gets another stage.
# A level may name other buffers than the tree builder's leaves (patterns); a net that drives a buffer is no
# leaf and is left as it is.
proc split_clock_leaves {span report {patterns {clkbuf_leaf_*}}} {
  set block [ord::get_db_block]
  set limit [expr {round($span * [$block getDefUnits])}]
  set out [open $report w]
  set split 0
  foreach inst [$block getInsts] {
    if {![matches_any $patterns [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set feed [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $feed eq "NULL"} {
      continue
    }
    set sinks {}
    set drives_buffer 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set drives_buffer 1
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2 || $drives_buffer} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set extent [expr {max($dx, $dy)}]
    if {$extent <= $limit} {
      continue
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set groups [expr {int(ceil(double($extent) / $limit))}]
    set origin [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink $axis}]]
    set length [expr {double($extent) / $groups}]

    # Sinks are grouped by position. Groups of equal count straddled two clusters at opposite ends of a
    # leaf in route-7 (record slot 3), which put 81 um of wire on one copy's net.
    set stretches [dict create]
    foreach sink $sinks {
      set index [expr {min($groups - 1, int(([lindex $sink $axis] - $origin) / $length))}]
      dict lappend stretches $index $sink
    }
    puts $out [format "%-60s %3d sinks over %6.1f um, %d stretches" [$net getName] [llength $sinks] \
                 [expr {double($extent) / [$block getDefUnits]}] [dict size $stretches]]
    set first 1
    foreach index [lsort -integer [dict keys $stretches]] {
      set group [dict get $stretches $index]
      if {$first} {
        set buffer $inst
      } else {
        set name clock_split_[incr split]
        set buffer [odb::dbInst_create $block [$inst getMaster] $name]
        set leaf [odb::dbNet_create $block ${name}_net]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $leaf
      }
      set sx 0
      set sy 0
      foreach sink $group {
        lassign $sink iterm x y
        if {!$first} {
          $iterm disconnect
          $iterm connect $leaf
        }
        incr sx $x
        incr sy $y
      }
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set first 0
    }
  }
  puts $out "$split buffers added"
  close $out
  return $split
}
