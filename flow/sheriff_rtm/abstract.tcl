source [file dirname [file normalize [info script]]]/setup.tcl
set corner [flow_env FLOW_CORNER ss]
# The SDC sets its own 'role' from SIGNOFF_ROLE, for the lane arrival that it reads (slow without it): the
# view's role goes to the SDC through that variable and keeps a name of its own here, since with 'role' the
# typical and fast sessions of route-4 wrote their views over the slow one.
set view_role [dict get {ss slow tt typical ff fast} $corner]
set ::env(SIGNOFF_ROLE) $view_role
set out [flow_env FLOW_HANDOFF build/handoff/$level]
stage_start $level abstract_$view_role
file mkdir $out

# the block's own view for the chip, one corner a session, written without drivers
read_timing $corner [list [lane_lib $corner]]
load_stage 6_final
set ::no_driving_cell 1
set ::clock_tree_built 1
read_constraints $sdc f200
# The lanes are blocks here, timed by their own views, so their parasitics have no nets to annotate.
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${level}_$view_role $out/${level}_$view_role.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
stage_done
