source [file dirname [file normalize [info script]]]/setup.tcl
set corner [flow_env FLOW_CORNER ss]
set role [dict get {ss slow tt typical ff fast} $corner]
set out [flow_env FLOW_HANDOFF build/handoff/$level]
stage_start $level abstract_$role
file mkdir $out

# the block's own view for the chip, one corner a session, written without drivers
read_timing $corner [list [lane_lib $corner]]
load_stage 6_final
set ::no_driving_cell 1
set ::clock_tree_built 1
read_constraints $sdc f200
read_spef $build_dir/6_final.spef
foreach lane [get_cells -quiet g_lane*.u_lane] {
  read_spef -path [get_full_name $lane] $lane_dir/6_final.spef
}
write_timing_model -library_name ${level}_$role $out/${level}_$role.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
stage_done
