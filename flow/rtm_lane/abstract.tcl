source [file dirname [file normalize [info script]]]/setup.tcl
set corner [flow_env FLOW_CORNER ss]
set role [dict get {ss slow tt typical ff fast} $corner]
stage_start $level abstract_$role

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
read_timing $corner
load_stage 6_final

# The view is written without drivers, which write_timing_model would add to every arc, and with both
# lane clocks, the scan clock and the scan paths live, so that one view serves every mode of the top.
set ::no_driving_cell 1
set ::clock_tree_built 1
read_constraints $sdc f200
unset_case_analysis [get_pins {u_clk_mux.u_merge.u_cell/B}]
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${level}_$role $build_dir/${level}_$role.lib

# The view folds the lane's clock insertion into its arcs, so the top learns the mean arrival at the lane's
# registers from this file to count the descriptor budgets from it.
set out [open $build_dir/${level}_${role}_arrival.txt w]
foreach clock {CCLK LCLK_F LCLK_S} {
  puts $out [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $out

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
stage_done
