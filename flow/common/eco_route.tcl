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
