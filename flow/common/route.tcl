source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
stage_start $level route

load_stage 5_1_global_route
set_layers $min_layer $max_layer

detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
save_stage 5_route
stage_done
