source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl
stage_start $level place

read_timing $corner [list [lane_lib $corner]]
load_stage 3_1_global_place
define_mode_scenes $sdc $modes $corner
set scenes [lmap mode $modes {string cat ${mode}_$corner}]
set_parasitics_model
set_layers $min_layer $max_layer
apply_dont_use
set scan_inputs [bits_between scan_in $scan_ports_from [expr {$scan_ports_from + $scan_chains - 1}]]

# The placer draws the export handshake register west to the EXPORTED count that it enables, 400 um
# from the gate that forms its input from exp_tready at the north edge. Halfway between the two, the tready
# path keeps what is left after the port's 400 ps, and the count's enable keeps the rest of the cycle.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match {u_rec_merge.sent*} [$inst getName]]} continue
  lassign [[[[$inst findITerm D] getNet] getFirstDriverInst] getLocation] source_x source_y
  lassign [$inst getLocation] x y
  $inst setLocation [expr {($x + $source_x) / 2}] [expr {($y + $source_y) / 2}]
}

# ports and electrical repair
# scan_en, test_mode and the scan inputs are held by case analysis in the functional modes, so neither port
# buffering nor repair sees them: route-4 left test_mode unbuffered on one net across the die (4.86 ns of
# slew at the register clock root's select at sign-off) and scan_in[67] on its first flop (2.26 ns). Their
# cases are lifted while the ports are buffered and repair builds their trees.
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports $held_inputs]
}
estimate_parasitics -placement
buffer_ports -inputs -outputs
buffer_scan_inputs

# A tie cell for each constant lane input, beside its pin. One tie net for all lanes runs along the row of
# lane pins from end to end of the die.
repair_tie_fanout -separation 0.5 [get_lib_pins */[kit_cell TIELOx1]/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */[kit_cell TIEHIx1]/H]

# The strip under the lanes is kept for the descriptor port buffers. Global routing has only M7 over a
# lane, so a repair buffer that the legalizer drops there strands its net under the lane.
set strip [odb::dbRegion_create $block descriptor_strip]
$strip setRegionType EXCLUSIVE
set core [$block getCoreArea]
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "rtm_lane"} continue
  set box [$lane getBBox]
  odb::dbBox_create $strip [$box xMin] [$core yMin] [$box xMax] [$box yMin]
}
set strip_cells [odb::dbGroup_create $strip descriptor_strip]
foreach port [get_ports {desc_valid* desc_first* desc_data*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      $strip_cells addInst [$iterm getInst]
    }
  }
}

repair_design
foreach mode $modes {
  set_mode $mode
  set_case_analysis 0 [get_ports $held_inputs]
}
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

estimate_parasitics -placement
report_clock_slack $build_dir/place_timing.txt $scenes

# repair buffers come without supply connections
global_connect
save_stage 3_place
check_supplies 0
write_floorplan_report $build_dir/floorplan.json [dict merge [read_stats $build_dir/outline.txt] \
  [dict create min_layer $min_layer max_layer $max_layer macro_halo $macro_halo]] $scan_inputs
write_picture $build_dir/place.png 0.25
stage_done
