source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/scan.tcl
stage_start $level clock

read_timing $corner [list [lane_lib $corner]]
load_stage 3_place
read_constraints $sdc f200
set_parasitics_model
set_layers $min_layer $max_layer
apply_dont_use
set block [ord::get_db_block]
set dbu_per_micron [expr {double([$block getDbUnitsPerMicron])}]

proc dbu {microns} {
  return [expr {round($microns * $::dbu_per_micron)}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2 * $::dbu_per_micron)}] [expr {([$box yMin] + [$box yMax]) / (2 * $::dbu_per_micron)}]]
}

# a clock buffer at x y (um) on net, returning the net that it drives
proc clock_buffer {name master x y net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell $master]] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $out
}

proc lane_name {k part} {
  return "g_lane\\\[$k\\\].$part"
}

# The CCLK trunk is built here down to one driver a branch, and the tree builder only fills in the
# register trees below the taps. Left to itself it gave the lanes and macros a tree of their own and
# balanced the registers against it with a chain of delay buffers at the root.

# root mux at the port
# The mux and a strong buffer stand at the port, so that the port's driver sees a short net and the mux
# drives one input.
set trunk BUFx16f
set driver BUFx12
set root [$block findInst u_cclk_root.u_cell]
set core_net [[$root findITerm Y] getNet]
set port_box [[$block findBTerm cclk] getBBox]
set center_x [expr {([$port_box xMin] + [$port_box xMax]) / (2 * $::dbu_per_micron)}]
set core_y [expr {[[$block getCoreArea] yMin] / $::dbu_per_micron}]
$root setLocation [dbu [expr {$center_x - 0.3}]] [dbu $core_y]
[$block findInst u_cclk_root.u_sel_inv] setLocation [dbu [expr {$center_x - 0.3}]] [dbu [expr {$core_y + 0.27}]]
set sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
set root_net [clock_buffer clock_root $trunk [expr {$center_x - 0.3}] [expr {$core_y + 0.54}] $core_net]

# trunk nodes
set lane_pin_x {}
for {set k 0} {$k < 8} {incr k} {
  lassign [[[$block findInst [lane_name $k u_lane]] findITerm cclk] getAvgXY] found x y
  lappend lane_pin_x [expr {$x / $::dbu_per_micron}]
}
set pair_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend pair_x [expr {([lindex $lane_pin_x [expr {2 * $pair}]] + [lindex $lane_pin_x [expr {2 * $pair + 1}]]) / 2}]
}
set half_x [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2}]]
set side_x [list [expr {($center_x + [lindex $half_x 0]) / 2}] [expr {($center_x + [lindex $half_x 1]) / 2}]]

# The trunk is a balanced binary tree in the channel between the lanes and the macros. Each buffer drives
# one segment of about 130 um, and a node with several branches has a buffer for each of them.
set channel_y 121.5
# the trunk's centre, side and half nodes at height y, returning the side nets and the half nets
proc trunk_nodes {prefix y root} {
  global trunk center_x side_x half_x
  set sides {}
  foreach side {0 1} {
    set net [clock_buffer ${prefix}_center$side $trunk [expr {$center_x + 0.6 * $side - 0.3}] $y $root]
    lappend sides [clock_buffer ${prefix}_side$side $trunk [lindex $side_x $side] $y $net]
  }
  set halves {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {[lindex $half_x [expr {$pair / 2}]] + ($pair % 2 ? 0.3 : -0.3)}]
    lappend halves [clock_buffer ${prefix}_half$pair $trunk $x $y [lindex $sides [expr {$pair / 2}]]]
  }
  return [list $sides $halves]
}

lassign [trunk_nodes clock_trunk $channel_y $root_net] side_nets pair_nets

# lanes and tables
# A table is clocked a fixed lead ahead of its lane's registers, which keeps the macros' 50 ps of hold on
# the inputs from the lane. Each table pin has a buffer beside it, since the mirrored table has its pins on
# the right edge.
set branches {}
set tree_nets {}
for {set k 0} {$k < 8} {incr k} {
  set pair [expr {$k / 2}]
  # The lane's driver stands 18 um toward its pin, which keeps the wire from the half node under the
  # 151 um at which repair_clock_nets would split it and brings the pin's slew under 60 ps at TT.
  set x [expr {[lindex $pair_x $pair] + ($k % 2 ? 0.6 : -0.6)}]
  set net [clock_buffer clock_lane$k $trunk [expr {$x + ($k % 2 ? 18.0 : -18.0)}] $channel_y [lindex $pair_nets $pair]]
  [[$block findInst [lane_name $k u_lane]] findITerm cclk] connect $net
  lappend branches [list lane$k clock_lane$k lane]
  set box [[$block findInst [lane_name $k u_table_a.u_macro]] getBBox]
  set net [clock_buffer clock_table$k $driver $x [expr {$channel_y + 1.0}] [lindex $pair_nets $pair]]
  set net [clock_buffer clock_table_mid$k $driver [expr {[$box xMin] / $::dbu_per_micron - 1.5}] \
             [expr {($channel_y + [$box yMax] / $::dbu_per_micron) / 2}] $net]
  foreach side {a b} {
    set macro [$block findInst [lane_name $k u_table_$side.u_macro]]
    set box [$macro getBBox]
    lassign [[$macro findITerm clk] getAvgXY] found x y
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] / $::dbu_per_micron - 1.5 : [$box xMax] / $::dbu_per_micron + 0.5}]
    [$macro findITerm clk] connect [clock_buffer clock_table_$side$k $driver $x [expr {$y / $::dbu_per_micron - 0.5}] $net]
  }
  lappend branches [list table$k clock_table$k table]
}

# lane clock trunks
# LCLK_F, LCLK_S and the scan clock reach the lanes' clock muxes, and each is built as the CCLK trunk is, a
# balanced binary tree along the channel, so that every lane's pin sees the same wire and cells. Left to the
# tree builder in route-6, the lanes' LCLK_F insertion spread from 799.7 to 931.2 ps at SS (lanes 2 and 5
# first, 0 and 7 last), and flat timing missed the descriptor inputs' hold by up to 70.2 ps at the far lanes.
# The scan clock had only repair's buffers, and in shift the lanes' sclk pins saw it from 259.8 to 687.9 ps at
# SS, against 569.0 to 585.4 ps at their cclk pins, which the CCLK trunk feeds through the root mux; flat
# timing then missed hold in shift by 185.6 ps inside the lanes.
# Each lane pin is traced back through buffers to the net that feeds them all, where other loads, such as the
# root muxes on sclk, stay; the buffers left without a load are removed.
proc trace_to_source {iterm} {
  set net [$iterm getNet]
  set buffers {}
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list $net $buffers]
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
}

set trunk_buffers_removed 0
foreach {name offset} {lclk_f -2.5 lclk_s -4.0 sclk -5.5} {
  set pins {}
  set sources {}
  set buffers {}
  for {set k 0} {$k < 8} {incr k} {
    set iterm [[$block findInst [lane_name $k u_lane]] findITerm $name]
    lassign [trace_to_source $iterm] source found
    lappend sources [$source getName]
    lappend buffers {*}$found
    dict set pins $k $iterm
  }
  set sources [lsort -unique $sources]
  if {[llength $sources] != 1} {
    error "flow: the lanes' $name pins trace back to [llength $sources] nets: $sources"
  }
  set net [$block findNet [lindex $sources 0]]
  dict for {k iterm} $pins {
    $iterm disconnect
  }
  incr trunk_buffers_removed [remove_idle_buffers [lsort -unique $buffers]]
  set port [$block findBTerm $name]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / (2 * $::dbu_per_micron)}]
  set y [expr {$channel_y + $offset}]
  set root [clock_buffer ${name}_root $trunk $port_x [expr {$core_y + 0.81}] $net]
  lassign [trunk_nodes $name $y $root] sides halves
  for {set k 0} {$k < 8} {incr k} {
    set pair [expr {$k / 2}]
    set x [expr {[lindex $pair_x $pair] + ($k % 2 ? 18.6 : -18.6)}]
    [dict get $pins $k] connect [clock_buffer ${name}_lane$k $trunk $x $y [lindex $halves $pair]]
  }
}
puts "flow: lane clock trunks built, $trunk_buffers_removed buffers without a load removed"

# export stage and histogram macro
# They sit at the north middle, so they hang on a spur from the nearer side node to the column west of
# the histogram macro. The spur is about one segment long, so that their branches keep the trunk's mix of
# wire and cells and track it from SS to FF.
set box [[$block findInst u_hist.u_ram.u_macro] getBBox]
set spur_x [expr {[$box xMin] / $::dbu_per_micron - 10.0}]
set spur_y [expr {($channel_y + [$box yMax] / $::dbu_per_micron) / 2}]
set side [expr {abs($spur_x - [lindex $side_x 0]) < abs($spur_x - [lindex $side_x 1]) ? 0 : 1}]
set spur_net [clock_buffer clock_trunk_spur $trunk [lindex $side_x $side] [expr {$channel_y + 1.0}] [lindex $side_nets $side]]
set hist [$block findInst u_hist.u_ram.u_macro]
lassign [[$hist findITerm clk] getAvgXY] found x y
set net [clock_buffer clock_hist $driver $spur_x $spur_y $spur_net]
[$hist findITerm clk] connect [clock_buffer clock_hist_pin $driver [expr {$x / $::dbu_per_micron - 1.5}] [expr {$y / $::dbu_per_micron - 0.5}] $net]
lappend branches [list hist clock_hist hist]

# registers and clock gates
set groups [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  lassign [center_of $inst] x y
  if {[string match ICG* [$master getName]]} {
    dict lappend groups gate,$name $iterm
  } elseif {[string match u_rec_merge.u_export.* $name]} {
    dict lappend groups export $iterm
  } else {
    set lane 0
    for {set k 1} {$k < 8} {incr k} {
      if {$x >= ([lindex $lane_pin_x [expr {$k - 1}]] + [lindex $lane_pin_x $k]) / 2} {
        set lane $k
      }
    }
    dict lappend groups lane$lane $iterm
  }
}
set gates 0
dict for {group members} $groups {
  if {[string match gate,* $group]} {
    # The tree builder moves a clock gate to the centre of its registers, so it goes there at once.
    # Gated branches start one node up, because the gate and its own tree take about a segment's delay.
    set gate [[lindex $members 0] getInst]
    set gx 0.0
    set gy 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [center_of [$iterm getInst]] x y
        set gx [expr {$gx + $x}]
        set gy [expr {$gy + $y}]
        incr count
      }
    }
    set gx [expr {$gx / $count}]
    set gy [expr {$gy / $count}]
    $gate setLocation [dbu $gx] [dbu $gy]
    set name clock_gate[incr gates]
    set half [expr {$gx < $center_x ? 0 : 1}]
    set net [clock_buffer $name $driver [lindex $half_x $half] [expr {$channel_y - 1.0}] [lindex $side_nets $half]]
    [lindex $members 0] connect $net
    lappend branches [list $name $name gate]
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  } else {
    # The tree builder moves a tree's driver to the centre of its registers too, which would stretch the
    # node's net, so each tap has a driver at the node and a root at the centre.
    set name clock_tap_$group
    if {$group eq "export"} {
      set net [clock_buffer $name $driver $spur_x $spur_y $spur_net]
    } else {
      set pair [expr {[string index $group end] / 2}]
      set net [clock_buffer $name $driver [lindex $pair_x $pair] [expr {$channel_y - 1.0}] [lindex $pair_nets $pair]]
    }
    set cx 0.0
    set cy 0.0
    foreach iterm $members {
      lassign [center_of [$iterm getInst]] x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set count [llength $members]
    set net [clock_buffer ${name}_root $driver [expr {$cx / $count}] [expr {$cy / $count}] $net]
    foreach iterm $members {
      $iterm connect $net
    }
    lappend branches [list $name $name regs]
    lappend tree_nets [$net getName]
  }
}

# register trees
# With -clk_nets the tree builder leaves the trunks alone and builds only the listed nets, so the gated nets
# and the register port's clock are listed too. Its double-spacing rule on the root nets is
# left off: with overflow left, the global router drops such a rule one net at a time and runs all its extra
# passes again after each.
lappend tree_nets reg_clk
clock_tree_synthesis -root_buf [kit_cell BUFx12] -buf_list [lmap size {4 8 12} {kit_cell BUFx$size}] \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -distance_between_buffers 100 -apply_ndr none -clk_nets [join $tree_nets " "]
stage_mark tree
repair_clock_nets

# The tree builder leaves a few registers on an upper level of a tree, or on a leaf far from their
# cluster, where their clock slew reached 200 ps. Each goes to the nearest leaf buffer of the same tree.
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set outputs [buffer_outputs $net]
    if {[llength $outputs] == 0} {
      lappend leaves $net
    }
    lappend nets {*}$outputs
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set strays [open $build_dir/clock_strays.txt w]
foreach name $tree_nets {
  set root [$block findNet $name]
  set leaves [leaf_nets $root]
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set limit [expr {$net in $leaves ? 40.0 : 15.0}]
    lassign [center_of $driver] dx dy
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [$master getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
        continue
      }
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      lassign [center_of $inst] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance < $limit} {
        continue
      }
      set best $net
      set best_distance $distance
      foreach leaf $leaves {
        if {[driver_of $leaf] eq ""} {
          continue
        }
        lassign [center_of [driver_of $leaf]] lx ly
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq $net} {
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts $strays [format "%s %s -> %s %.1f um" [$inst getName] [$net getName] [$best getName] $best_distance]
    }
  }
}
close $strays
# The register clock's tree is small enough that the tree builder ends it on buffers of its third level,
# not on leaves: in route-5 they drove up to 34 registers over 51 um, and 37 clock pins saw up to 111.3 ps
# of slew at TT at sign-off, against 60 ps. They are split as leaves are.
split_clock_leaves 30.0 $build_dir/clock_leaves_split.txt {clkbuf_leaf_* clkbuf_*_reg_clk}
detailed_placement

# branch balance
# Each branch is delayed to the latest lane or register branch, counting a lane's registers at its pin
# plus the lane's own mean insertion at this corner. Tables and the histogram macro get a lead.
set lane_file [open $lane_dir/rtm_lane_[dict get $lane_libs $corner]_arrival.txt]
set lane_arrival [dict get [read $lane_file] CCLK]
close $lane_file
set leads [dict create lane 0.0 regs 0.0 gate 0.0 table 50.0 hist 20.0]
set step 14.0
set branch_delays 0
set_propagated_clock [all_clocks]
set report [open $build_dir/clock_branches.txt w]
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set times [dict create]
  foreach branch $branches {
    lassign $branch name root kind
    set time [mean_arrival [clock_pins_below [[[$block findInst $root] findITerm Y] getNet] 1] 1]
    if {$kind eq "lane"} {
      set time [expr {$time + $lane_arrival}]
    }
    dict set times $name $time
  }
  if {$round == 0} {
    set target 0.0
    foreach branch $branches {
      if {[lindex $branch 2] in {lane regs gate}} {
        set target [expr {max($target, [dict get $times [lindex $branch 0]])}]
      }
    }
  }
  puts $report [format "round %d: target %.1f ps" $round $target]
  set added 0
  foreach branch $branches {
    lassign $branch name root kind
    set early [expr {$target - [dict get $leads $kind] - [dict get $times $name]}]
    set count 0
    if {$early > 0.6 * $step} {
      set count [expr {max(1, int(($round < 2 ? 0.8 : 1.0) * $early / $step + 0.4))}]
    }
    puts $report [format "  %-20s %-6s %7.1f ps %7.1f early, %d buffers" $name $kind [dict get $times $name] $early $count]
    for {set i 0} {$i < $count} {incr i} {
      delay_pin [$block findInst $root] A [kit_cell BUFx2] clock_branch_delay_[incr branch_delays]
    }
    incr added $count
  }
  if {$added == 0} {
    break
  }
}
close $report

# scan clock delay
# In shift the lanes' cclk pins receive SCLK through the root mux's second input and the CCLK trunk with its
# branch delays, and a lane is timed alone with its sclk and cclk pins on one edge, so the scan clock's trunk
# is delayed at its root until the lanes' sclk pins are within a step of their cclk pins at this corner. The
# session's SDC is the f200 one, without a scan clock, so one is made for the measure, and the CCLK arrival at
# the lane pins is moved by the difference between the root mux's two inputs.
create_clock -name flow_scan -period 10000.0 [get_ports sclk]
set_propagated_clock [get_clocks flow_scan]
set lane_pins {}
foreach name {cclk sclk} {
  dict set lane_pins $name [lmap k {0 1 2 3 4 5 6 7} {string cat "g_lane\[$k\].u_lane/" $name}]
}
set scan_delays 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set core [expr {[mean_arrival [dict get $lane_pins cclk]] + [mean_arrival u_cclk_root.u_cell/B1] -
                  [mean_arrival u_cclk_root.u_cell/A1]}]
  set scan [mean_arrival [dict get $lane_pins sclk]]
  set count 0
  if {$core - $scan > 0.6 * $step} {
    set count [expr {max(1, int(0.7 * ($core - $scan) / $step))}]
  }
  puts [format "flow: lanes' cclk pins at %.1f ps in shift, sclk pins at %.1f ps, %d delay buffers" $core $scan $count]
  if {$count == 0} {
    break
  }
  for {set i 0} {$i < $count} {incr i} {
    delay_pin [$block findInst sclk_root] A [kit_cell BUFx2] clock_scan_delay_[incr scan_delays]
  }
}
delete_clock [get_clocks flow_scan]

restitch_by_leaf $build_dir/scan_chains.txt 10.0 $build_dir/scan_restitched.txt

detailed_placement
check_placement -verbose
check_macros
global_connect
save_stage 4_1_cts
stage_done
