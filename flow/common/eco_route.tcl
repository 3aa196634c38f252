# The detailed router keeps a routed net's wires but still loads the net into every tile it crosses, and on
# this block its first pass then held more than 16 GB even when nothing had changed. A held net becomes a
# special net for the route: its wire is detached and its shapes stand as special wires, which the router
# takes for fixed blockages, as it does the supply grid.
proc hold_wires {nets} {
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set piece [$shape cget -shape]
        if {[$piece isVia]} {
          set point [$shape cget -point]
          set via [$piece getTechVia]
          if {$via eq "NULL"} {
            set via [$piece getVia]
          }
          odb::dbSBox_create $special $via [$point x] [$point y] NONE
        } else {
          set box [$piece getBox]
          odb::dbSBox_create $special [$piece getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc release_wires {held} {
  foreach pair $held {
    lassign $pair net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

proc save_guides {net} {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]
  }
}

proc restore_guides {net saved} {
  foreach guide $saved {
    lassign $guide layer via x0 y0 x1 y1 congested term jumper
    set made [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $made setIsConnectedToTerm $term
    $made setIsJumper $jumper
  }
}

# signal nets with pins to join and no wires
proc open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend open $net
    }
  }
  return $open
}

# signal nets that a router report names
proc report_nets {block file} {
  set in [open $file]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $in]] {set name}]]
  close $in
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "flow: $file names net $name, which the database lacks"
    }
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# the boxes of a router report's violations, in database units
proc report_boxes {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  }
  return $boxes
}

# signal nets whose route guides pass within reach (um) of any of the boxes
proc nets_near {block boxes reach} {
  set grow [ord::microns_to_dbu $reach]
  set near {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] <= $x1 + $grow && [$box xMax] >= $x0 - $grow &&
            [$box yMin] <= $y1 + $grow && [$box yMax] >= $y0 - $grow} {
          lappend near $net
          break
        }
      }
      if {[llength $near] && [lindex $near end] eq $net} {
        break
      }
    }
  }
  return $near
}
