source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
set mode $::env(FLOW_MODE)
stage_start $level clock_repair_$mode

# Repair against the built tree in one session a mode: f200 first, then hold in shift, then f100.
set ::clock_tree_built 1
read_corners $repair_corners $corner_extra_libs
load_stage $::env(FLOW_FROM)
set scenes [define_mode_corners $sdc $mode $repair_corners]
set_parasitics_model
set_layers $min_layer $max_layer
apply_dont_use

estimate_parasitics -placement
if {$mode eq "f200"} {
  report_clock_skew -setup > $build_dir/clock_skew.txt
  report_clock_latency -include_internal_latency >> $build_dir/clock_skew.txt
}
report_clock_slack $build_dir/clock_tree_$mode.txt $scenes 1

repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 60
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_slack $build_dir/clock_repair_$mode.txt $scenes 2
foreach scene [lsearch -all -inline $scenes *_ff] {
  report_checks -path_delay min -scenes $scene -format full_clock_expanded -digits 1 >> $build_dir/clock_repair_$mode.txt
}
global_connect
save_stage $::env(FLOW_TO)
stage_done
