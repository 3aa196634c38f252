source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl
stage_start $level place

read_timing $corner
load_stage 3_1_global_place
define_mode_scenes $sdc $modes $corner
set scenes [lmap mode $modes {string cat ${mode}_$corner}]
set_parasitics_model
set_layers $min_layer $max_layer
apply_dont_use

# ports and electrical repair
# scan_en, test_mode and the scan inputs are held by case analysis in the functional modes, so neither port
# buffering nor repair sees them, and repair would leave every scan flop on one scan_en buffer. Their cases
# are lifted while the ports are buffered and repair builds their trees.
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports $held_inputs]
}
estimate_parasitics -placement
buffer_ports -inputs -outputs
buffer_scan_inputs
repair_design
foreach mode $modes {
  set_mode $mode
  set_case_analysis 0 [get_ports $held_inputs]
}
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_slack $build_dir/place_timing.txt $scenes

# repair buffers come without supply connections
global_connect
save_stage 3_place
check_supplies
write_floorplan_report $build_dir/floorplan.json [dict merge [read_stats $build_dir/outline.txt] \
  [dict create min_layer $min_layer max_layer $max_layer]] [bus_bits scan_in $scan_chains]
write_picture $build_dir/place.png
stage_done
