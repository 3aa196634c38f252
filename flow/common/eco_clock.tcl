proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the outputs of the buffers that share an input net with the driver of a net, that net included
proc branch_nets {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return [list $net]
  }
  return [buffer_outputs [[$driver findITerm A] getNet]]
}

proc net_driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  error "flow: clock net [$net getName] has no driver"
}

# The tree builder can cluster registers that lie in two groups far apart under one leaf buffer. Its wire
# then breaks the clock slew limit, and the far group is clocked late. Such a leaf is split at the widest
# gap between its registers: each group gets a buffer at its centre, fed from the branch net of the level
# above whose driver is nearest, so that both stay at the depth of the other leaves.
proc split_leaves_at_gap {spread_um min_sinks} {
  global clock_splits
  if {![info exists clock_splits]} {
    set clock_splits 0
  }
  set block [ord::get_db_block]
  set spread [ord::microns_to_dbu $spread_um]
  set split 0
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} {
      continue
    }
    set out [[$leaf findITerm Y] getNet]
    set in [[$leaf findITerm A] getNet]
    if {$out eq "NULL" || $in eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list {*}[inst_centre [$iterm getInst]] $iterm]
      }
    }
    if {[llength $sinks] < $min_sinks} {
      continue
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    if {[lindex $sinks end $axis] - [lindex $sinks 0 $axis] < $spread} {
      continue
    }
    set cut 0
    set widest -1
    for {set i 0} {$i < [llength $sinks] - 1} {incr i} {
      set gap [expr {[lindex $sinks [expr {$i + 1}] $axis] - [lindex $sinks $i $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set branches [branch_nets $in]
    set first 1
    foreach group [list [lrange $sinks 0 $cut] [lrange $sinks [expr {$cut + 1}] end]] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set feed ""
      set nearest ""
      foreach net $branches {
        lassign [net_driver_centre $net] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set feed $net
        }
      }
      if {$first} {
        set buffer $leaf
        if {$feed ne $in} {
          set pin [$leaf findITerm A]
          $pin disconnect
          $pin connect $feed
        }
      } else {
        incr clock_splits
        while {[$block findInst clock_split_$clock_splits] ne "NULL"} {
          incr clock_splits
        }
        set buffer [odb::dbInst_create $block [$leaf getMaster] clock_split_$clock_splits]
        set group_net [odb::dbNet_create $block clock_split_net_$clock_splits]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $group_net
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $group_net
        }
      }
      set master [$buffer getMaster]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set first 0
    }
    puts "flow: split [$leaf getName], [llength $sinks] registers over\
      [format %.1f [ord::dbu_to_microns [expr {[lindex $sinks end $axis] - [lindex $sinks 0 $axis]}]]] um"
    incr split
  }
  return $split
}
