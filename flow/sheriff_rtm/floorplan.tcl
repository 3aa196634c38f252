source [file dirname [file normalize [info script]]]/setup.tcl
stage_start $level floorplan

read_physical [list $lane_lef]
read_timing $corner [list [lane_lib $corner]]
read_verilog $build_dir/1_synth.v
link_design $level
set block [ord::get_db_block]

# Outline: the lane band, the row channel and the macro row set the height, and the die is five
# times as wide. The utilization that this gives is checked against the plan.
lassign [master_size rtm_lane] lane_width lane_height
lassign [master_size [dict get $chip_plan table_macro]] table_width table_height
lassign [master_size [dict get $chip_plan hist_macro]] hist_width hist_height
set margin [dict get $chip_plan die_margin]
set row_channel [dict get $chip_plan row_channel]
set clock_channel [dict get $chip_plan clock_channel]
set grid [dict get $chip_plan lane_grid]
set port_rows [dict get $chip_plan port_rows]
set port_strip [expr {$port_rows * $kit_row_height}]
set die_height [snap_up [expr {$port_strip + $lane_height + $row_channel + $table_height + 2 * $margin}] \
                  $kit_row_height]
set die_width [snap_up [expr {$die_height * [dict get $chip_plan aspect]}] $grid]
set band [expr {[dict get $chip_plan lanes] * $lane_width + $clock_channel}]
if {$band > $die_width - 2 * $margin} {
  set die_width [snap_up [expr {$band + 2 * $margin}] $grid]
}
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# instances by master and name, g_lane[k] holds lane k and its two table macros
proc lane_of {inst} {
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    error "flow: no lane number in [$inst getName]"
  }
  return $lane
}

set lanes [dict create]
set tables [dict create]
set hist ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rtm_lane"} {
    dict set lanes [lane_of $inst] $inst
  } elseif {$master eq [dict get $chip_plan table_macro]} {
    if {![regexp {u_table_([ab])} [$inst getName] -> side]} {
      error "flow: table macro [$inst getName] is neither a nor b"
    }
    dict set tables [lane_of $inst] $side $inst
  } elseif {$master eq [dict get $chip_plan hist_macro]} {
    set hist $inst
  }
}
if {[dict size $lanes] != [dict get $chip_plan lanes] || [dict size $tables] != [dict get $chip_plan lanes] ||
    $hist eq ""} {
  error "flow: found [dict size $lanes] lanes, [dict size $tables] table pairs, histogram '$hist'"
}

# Lanes in two abutting groups of four around the clock channel, above a strip of rows along the south edge
# that holds the descriptor port buffers and their hold repair beside the ports and the lanes' pins.
set band_x [snap_near [expr {($die_width - $band) / 2}] $grid]

# The global router connects a block pin at the gcell under the pin's centre. When that gcell lies wholly
# inside a lane, every net between two pins of the lane's north row runs through blocked gcells. The lanes
# therefore sit the fewest rows below the plan's strip, at most two, that leave the pin gcell half clear of
# the lane, and the row channel takes the rows that the strip gives up.
proc pin_gcell_clear {lane_top pin_depth gcell} {
  set centre [expr {$lane_top - $pin_depth / 2}]
  set gcell_top [expr {(floor($centre / $gcell + 1e-9) + 1) * $gcell}]
  return [expr {($gcell_top - $lane_top) / $gcell}]
}

set_layers $min_layer $max_layer
set gcell [ord::dbu_to_microns [$block getGCellTileSize]]
set pin [lindex [[[[ord::get_db] findMaster rtm_lane] findMTerm test_mode] getMPins] 0]
set pin_depth [ord::dbu_to_microns [[$pin getBBox] dy]]
set lane_y ""
for {set rows $port_rows} {$rows >= $port_rows - 2} {incr rows -1} {
  set clear [pin_gcell_clear [expr {$margin + $rows * $kit_row_height + $lane_height}] $pin_depth $gcell]
  if {$clear >= 0.5} {
    set lane_y [expr {$margin + $rows * $kit_row_height}]
    break
  }
}
if {$lane_y eq ""} {
  error "flow: no strip of $port_rows rows or up to two fewer leaves the lane pin gcell half clear"
}
puts [format "flow: lanes on a strip of %d rows, pin gcell of %.3f um %.0f%% clear" $rows $gcell [expr {100 * $clear}]]
set half [expr {[dict get $chip_plan lanes] / 2}]
set lane_x [dict create]
dict for {lane inst} $lanes {
  set x [expr {$band_x + $lane * $lane_width + ($lane >= $half ? $clock_channel : 0)}]
  dict set lane_x $lane $x
  place_fixed $inst $x $lane_y R0
}
set channel_x [expr {$band_x + $half * $lane_width}]

# Table macros flush with the north core edge, back to back above their lane, a in R0 with its pins to
# the west gap and b mirrored with its pins to the east gap. Macro pins sit on M4 tracks.
set macro_grid 0.048
set macro_y [snap_down [expr {$die_height - $margin - $table_height}] $macro_grid]
dict for {lane pair} $tables {
  set center [expr {[dict get $lane_x $lane] + $lane_width / 2}]
  set x_a [snap_down [expr {$center - $pair_gap / 2 - $table_width}] $grid]
  set x_b [snap_up [expr {$center + $pair_gap / 2}] $grid]
  place_fixed [dict get $pair a] $x_a $macro_y R0
  place_fixed [dict get $pair b] $x_b $macro_y MY
}

# Histogram macro above the clock channel, halfway up the macro row. At the row's foot it left only the
# 10 um row channel for the nets between lane 3's east end and lane 4's west end, which lie under it, and
# route-6 and route-7 left 16 to 18 shorts at that corner. The export stage keeps the north middle above it.
set hist_x [snap_near [expr {$channel_x + $clock_channel / 2 - $hist_width / 2}] $grid]
set row_foot [expr {$lane_y + $lane_height + $row_channel}]
set hist_y [snap_near [expr {($row_foot + $macro_y + $table_height - $hist_height) / 2}] $macro_grid]
place_fixed $hist $hist_x $hist_y R0

# Hold buffers for the macro inputs need room beside the pin edge. A soft blockage keeps the global
# placer out of it, and the legalizer and the repairs can still use it.
set buffer_area [master_area [kit_cell BUFx2]]
set macros [list $hist]
dict for {lane pair} $tables {
  lappend macros [dict get $pair a] [dict get $pair b]
}
set rooms [dict create]
foreach macro $macros {
  set master [$macro getMaster]
  set inputs [llength [lsearch -all [lmap m [$master getMTerms] {$m getIoType}] INPUT]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set room [snap_up [expr {$inputs * $hold_buffers * $buffer_area / ($height * $hold_density)}] $kit_site_width]
  set box [$macro getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$macro getOrient] eq "MY"} {
    set region [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $room}] $y1]
  } else {
    set region [list [expr {$x0 - $macro_halo - $room}] $y0 [expr {$x0 - $macro_halo}] $y1]
  }
  create_blockage -region $region -soft
  dict set rooms [$macro getName] $room
}

# pins: descriptors straight below their lane's pins, the rest as the plan places them
set south_layer M5
set top_bits [dict create desc_valid 2 desc_first 2 desc_data 512]
set lane_master [[ord::get_db] findMaster rtm_lane]
set placed {}
dict for {lane inst} $lanes {
  foreach mterm [$lane_master getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(desc_\w+)\[([0-9]+)\]$} $name -> bus bit]} {
      continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set x [expr {[dict get $lane_x $lane] + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set top_name "$bus\[[expr {$lane * [dict get $top_bits $bus] + $bit}]\]"
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $south_layer] getWidth]]
    place_pin -pin_name $top_name -layer $south_layer -location [list $x 0.1] -pin_size [list $width 0.2] \
      -placed_status
    lappend placed $top_name
  }
}

# clocks, resets and test in the clock channel, lanes 0 to 3 to the west of the clock pins
set first_lanes [expr {$half * 8}]
set middle [concat [bits_between scan_in 0 [expr {$first_lanes - 1}]] \
              [bits_between scan_out 0 [expr {$first_lanes - 1}]] \
              cclk_rst_n lclk_rst_n test_mode lclk_f cclk sclk rclk lclk_s scan_en rclk_rst_n \
              [bits_between scan_in 64 67] [bits_between scan_out 64 67] \
              [bits_between scan_in $first_lanes 63] [bits_between scan_out $first_lanes 63]]
set export [concat [bus_bits exp_tdata 256] exp_tvalid exp_tlast exp_tready]
set register [concat reg_req reg_we [bus_bits reg_addr 16] [bus_bits reg_wdata 32] reg_ack \
                [bus_bits reg_rdata 32]]
check_pins_listed [concat $placed $middle $export $register]
place_edge_pins $middle south $channel_x [expr {$channel_x + $clock_channel}] {M5 M3}
set export_width 30.0
place_edge_pins $export north [expr {($die_width - $export_width) / 2}] [expr {($die_width + $export_width) / 2}] \
  {M5 M3}
set register_height 20.0
place_edge_pins $register west [expr {($die_height - $register_height) / 2}] \
  [expr {($die_height + $register_height) / 2}] {M4 M6}

# plan figures for the checks
set lane_area [expr {[dict get $chip_plan lanes] * $lane_width * $lane_height}]
set stats [read_stats $build_dir/synth_stats.txt]
set macro_area 0.0
foreach {name count} [dict get $chip_plan macros] {
  set macro_area [expr {$macro_area + $count * [master_area $name]}]
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
write_outline $build_dir/outline.txt [dict create \
  die_width $die_width die_height $die_height lane_width $lane_width lane_height $lane_height \
  top_cells [placed_cell_area $stats] macro_area $macro_area \
  top_utilization [expr {([placed_cell_area $stats] + $macro_area) / ($core_area - $lane_area)}] \
  row_channel [expr {$macro_y - $lane_y - $lane_height}] clock_channel $clock_channel \
  hold_room_table [dict get $rooms [[dict get $tables 0 a] getName]] hold_room_hist [dict get $rooms [$hist getName]]]

# Rows are cut around the lanes and macros here, before the supply grid, whose followpins run along the rows:
# cut only at tap insertion, the rows had given route-4 an M2 VDD rail across the foot of every lane and macro,
# 50 shorts with their obstructions in sign-off's routing check. Rows shorter than 14 um would get no tap.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

save_stage 2_1_floorplan
stage_done
