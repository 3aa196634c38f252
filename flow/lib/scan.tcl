# Clock root of a net: through buffers, inverters and clock gates back to a port or to a cell that
# merges clocks. Roots are kept by net, since a clock net has thousands of pins.
set clock_roots [dict create]

proc clock_root {net} {
  global clock_roots
  set key [$net getName]
  if {![dict exists $clock_roots $key]} {
    dict set clock_roots $key [trace_clock_root $net]
  }
  return [dict get $clock_roots $key]
}

proc trace_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "deep:[$net getName]"
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# DFFHQN becomes SDFH of the same drive and flavour, in place. Both have only QN, so the function is
# unchanged, and a chain inverts at every flop.
proc swap_scan_flops {scan_enable exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "flow: no net $scan_enable"
  }
  set swapped {}
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend kept $name
      }
      continue
    }
    if {[excluded $name $exclude]} {
      lappend kept $name
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "flow: no scan twin for $master ($name)"
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    if {$placed} {
      $flop setLocation $x $y
      $flop setOrient $orient
      $flop setPlacementStatus PLACED
    }
    lappend swapped $name
  }
  return [list $swapped $kept]
}

# Chains per clock domain are fixed by the plan, in the order of the scan ports, and none may exceed the
# longest chain allowed.
proc plan_chains {flops split max_length} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach {root count} $split {
    dict set domains $root {}
  }
  foreach name $flops {
    set root [clock_root [[[$block findInst $name] findITerm CLK] getNet]]
    if {![dict exists $split $root]} {
      error "flow: scan flop $name is on $root, which has no chains in the plan"
    }
    dict lappend domains $root $name
  }
  dict for {root count} $split {
    set length [expr {int(ceil(double([llength [dict get $domains $root]]) / $count))}]
    if {$length > $max_length} {
      error "flow: $root needs chains of $length flops, more than $max_length"
    }
  }
  return [list $domains $split]
}

proc write_chain_plan {file domains plan kept} {
  set out [open $file w]
  puts $out [format "%-28s %8s %8s %8s" domain flops chains longest]
  dict for {root chains} $plan {
    set flops [llength [dict get $domains $root]]
    puts $out [format "%-28s %8d %8d %8d" $root $flops $chains [expr {int(ceil(double($flops) / $chains))}]]
  }
  puts $out ""
  puts $out "not scanned [llength $kept]"
  foreach name [lsort $kept] {
    puts $out "  $name"
  }
  close $out
}

# every clock gate but those listed must take its test enable from the scan enable
proc check_clock_gates {scan_enable exempt file} {
  set out [open $file w]
  set bad {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    set net [[$inst findITerm SE] getNet]
    set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
    if {$net_name ne $scan_enable} {
      if {[excluded [$inst getName] $exempt]} {
        puts $out "exempt [$inst getName] SE=$net_name"
      } else {
        lappend bad "[$inst getName] SE=$net_name"
      }
    }
  }
  puts $out "clock_gates $count"
  foreach line $bad {
    puts $out "wrong $line"
  }
  close $out
  if {[llength $bad] > 0} {
    error "flow: [llength $bad] clock gates without the scan enable, first: [lindex $bad 0]"
  }
}

# scan flops of the block, by clock domain
proc scan_domains {} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
    }
  }
  return $domains
}

# position in a serpentine over bands of the given height: the band, then the distance along it
proc serpentine_key {x y band} {
  set row [expr {int([ord::dbu_to_microns [expr {int($y)}]] / $band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# Flops of one domain in a serpentine over bands of the given height, so that each chain cut from the
# order stays in one region.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list {*}[serpentine_key $x $y $band] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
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

# Flops grouped by the cell that drives their clock (a clock gate or the root), the groups in a serpentine of
# their centres and the flops of a group in a serpentine, so that a chain leaves a gated branch only once.
proc serpentine_by_gate {insts band} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [clock_driver $inst] $inst
  }
  set keyed {}
  dict for {driver members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set count [llength $members]
    lappend keyed [list {*}[serpentine_key [expr {$x / $count}] [expr {$y / $count}] $band] $members]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order {*}[serpentine [lindex $item 2] $band]
  }
  return $order
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc connect_port {iterm port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  $iterm connect $net
}

# Chains are stitched by location within each clock domain and never cross domains. A chain must not
# end on the first stage of a synchronizer, whose output can be metastable.
proc stitch_chains {plan inputs outputs file {band 10.0} {by_gate 0}} {
  set block [ord::get_db_block]
  set domains [scan_domains]
  set out [open $file w]
  puts $out [format "%-6s %-28s %8s %-32s %s" chain domain length first last]
  set chain 0
  dict for {root count} $plan {
    if {![dict exists $domains $root]} {
      error "flow: no scan flops on $root"
    }
    if {$by_gate} {
      set order [serpentine_by_gate [dict get $domains $root] $band]
    } else {
      set order [serpentine [dict get $domains $root] $band]
    }
    set total [llength $order]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set members [lrange $order $first $last]
      if {[string match *.u_cell_0 [[lindex $members end] getName]] && [llength $members] > 1} {
        set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
      }
      if {$chain >= [llength $inputs]} {
        error "flow: more chains than scan ports"
      }
      connect_port [[lindex $members 0] findITerm SI] [lindex $inputs $chain]
      for {set i 1} {$i < [llength $members]} {incr i} {
        [[lindex $members $i] findITerm SI] connect [output_net [[lindex $members [expr {$i - 1}]] findITerm QN]]
      }

      # the scan output leaves its tie cell for the chain's last flop
      set bterm [$block findBTerm [lindex $outputs $chain]]
      set old [$bterm getNet]
      $bterm disconnect
      set last_net [output_net [[lindex $members end] findITerm QN]]
      $bterm connect $last_net
      if {$old ne "NULL" && $old ne $last_net} {
        foreach iterm [$old getITerms] {
          if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
      }
      puts $out [format "%-6d %-28s %8d %-32s %s" $chain $root [llength $members] \
                   [[lindex $members 0] getName] [[lindex $members end] getName]]
      incr chain
    }
  }
  close $out
  return $chain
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

# Scan order after the tree. Chains are stitched by location before the tree exists, so most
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

proc read_chain_plan {file} {
  set plan [dict create]
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0 && [llength $line] == 4} {
    dict set plan [lindex $line 0] [lindex $line 2]
  }
  close $in
  return $plan
}

# Scan inputs are held by case analysis in the functional modes, so buffer_ports skips them. Each one with
# a load that is not a buffer (BUF or the HB cells that buffer_ports uses) gets its buffer at the port.
proc buffer_scan_inputs {} {
  set block [ord::get_db_block]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
    if {[llength $loads] == 0} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell [kit_cell BUFx2] -buffer_name port_buffer_ -net_name port_buffer_net_ \
      -load_pins [lmap iterm [$net getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    incr buffered
  }
  puts "flow: $buffered scan inputs buffered"
}
