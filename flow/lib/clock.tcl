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
    set sinks [lsort -integer -index $axis $sinks]
    set groups [expr {int(ceil(double($extent) / $limit))}]
    set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
    puts $out [format "%-60s %3d sinks over %6.1f um, %d stretches" [$net getName] [llength $sinks] \
                 [expr {double($extent) / [$block getDefUnits]}] $groups]
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      set group [lrange $sinks $first [expr {$first + $size - 1}]]
      if {$first == 0} {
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
        if {$first > 0} {
          $iterm disconnect
          $iterm connect $leaf
        }
        incr sx $x
        incr sy $y
      }
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
  }
  puts $out "$split buffers added"
  close $out
  return $split
}

# the instance that drives a flop's clock pin: a clock gate before the tree is built, a leaf buffer after it
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return root
}

# the scan flop whose scan input a net feeds, directly or through buffers that repair put on the net; the
# buffers passed go into the list named by hops
proc scan_successor {net hops} {
  upvar $hops passed
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend passed $inst
          lappend nets $out
        }
      }
    }
  }
  return ""
}

# the flops of a chain in shift order, from its first flop along the scan inputs that each QN net feeds;
# the buffers on the hops go into the list named by hops
proc chain_members {first last length {hops ""}} {
  if {$hops ne ""} {
    upvar $hops passed
  }
  set passed {}
  set block [ord::get_db_block]
  set inst [$block findInst $first]
  if {$inst eq "NULL"} {
    error "flow: no flop $first"
  }
  set members [list $inst]
  while {[$inst getName] ne $last} {
    set next ""
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
      set next [scan_successor $net passed]
    }
    if {$next eq "" || [llength $members] >= $length} {
      error "flow: the chain from $first breaks after [llength $members] flops at [$inst getName]"
    }
    set inst $next
    lappend members $inst
  }
  if {[llength $members] != $length} {
    error "flow: the chain from $first has [llength $members] flops, not $length"
  }
  return $members
}

# buffers of a list whose outputs drive nothing any more, removed until none is left
proc remove_idle_buffers {buffers} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach inst $buffers {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set again 1
      } else {
        lappend kept $inst
      }
    }
    set buffers $kept
  }
  return $removed
}

proc leaf_changes {members} {
  set changes 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    if {[clock_driver [lindex $members $i]] ne [clock_driver [lindex $members [expr {$i - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

# Scan order after the tree (uses scan.tcl). Chains are stitched by location before the tree exists, so most
# hops join flops on different clock leaves, whose skew the fast corner's hold check then asks buffers for:
# in route-6's first attempt 3,001 of the lane's 3,617 endpoints under the hold margin after the tree were
# scan inputs. Once the tree is built, each chain keeps its flops, its first and its last, and the flops
# between take the order of serpentine_by_gate: by the leaf buffer that clocks them, leaves in a serpentine
# of their centres. On route-5's lane tree this cut the hops between leaves from 12,515 to 1,367 and the scan
# inputs under the hold margin at FF from 2,568 to 115.
proc restitch_by_leaf {file band report} {
  set in [open $file]
  gets $in
  set out [open $report w]
  puts $out [format "%-6s %8s %14s %14s %8s" chain length "leaf changes" "after" "buffers removed"]
  set before_all 0
  set after_all 0
  while {[gets $in line] >= 0} {
    # words as written, since the names keep the database's escapes
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 5} {
      continue
    }
    lassign $words chain domain length first last
    set members [chain_members $first $last $length hops]
    set before [leaf_changes $members]
    set order [list [lindex $members 0] {*}[serpentine_by_gate [lrange $members 1 end-1] $band] [lindex $members end]]
    for {set i 1} {$i < [llength $order]} {incr i} {
      set si [[lindex $order $i] findITerm SI]
      $si disconnect
      $si connect [output_net [[lindex $order [expr {$i - 1}]] findITerm QN]]
    }
    set idle [remove_idle_buffers [lsort -unique $hops]]
    set after [leaf_changes [chain_members [[lindex $order 0] getName] [[lindex $order end] getName] $length]]
    puts $out [format "%-6s %8d %14d %14d %8d" $chain $length $before $after $idle]
    incr before_all $before
    incr after_all $after
  }
  close $in
  puts $out "leaf changes in all chains: $before_all before, $after_all after"
  close $out
  puts "flow: scan hops between clock leaves, $before_all before and $after_all after restitching"
}
