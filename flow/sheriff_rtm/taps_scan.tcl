source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/scan.tcl
stage_start $level taps_scan

load_stage 2_2_pdn

# The floorplan has cut the rows around the lanes and macros; the halo and minimum width here are the same.
tapcell -distance 25 -tapcell_master [kit_cell TAPCELL] -endcap_master [kit_cell TAPCELL] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

lassign [swap_scan_flops scan_en $scan_exclude] swapped kept
lassign [plan_chains $swapped $scan_split 2000] domains chains
write_chain_plan $build_dir/scan_plan.txt $domains $chains $kept
check_clock_gates scan_en {} $build_dir/clock_gates.txt
puts "flow: [llength $swapped] scan flops, [llength $kept] registers kept plain"

global_connect
save_stage 2_3_scan
stage_done
