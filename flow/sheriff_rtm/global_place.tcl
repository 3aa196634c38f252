source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/scan.tcl
stage_start $level global_place

read_timing $corner [list [lane_lib $corner]]
load_stage 2_3_scan
define_mode_scenes $sdc $modes $corner
set_parasitics_model
set_layers $min_layer $max_layer
apply_dont_use
check_macros

global_placement -timing_driven -density [placement_density $place_density]

set scan_inputs [bits_between scan_in $scan_ports_from [expr {$scan_ports_from + $scan_chains - 1}]]
set scan_outputs [bits_between scan_out $scan_ports_from [expr {$scan_ports_from + $scan_chains - 1}]]
# A chain that wanders between the record merge's gated and free registers misses hold by the skew of the two
# branches at each step, so the top's chains keep each gate's registers together.
stitch_chains [read_chain_plan $build_dir/scan_plan.txt] $scan_inputs $scan_outputs $build_dir/scan_chains.txt \
  10.0 1
save_stage 3_1_global_place
check_constrained $build_dir/check_setup.txt
stage_done
