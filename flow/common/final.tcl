source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
stage_start $level final

load_stage 5_route

# Plain fillers only, because decap cells placed after routing can break the spacing to the wires. Each
# threshold flavour needs its own, since a gap takes the implant of its neighbours.
set fillers {}
foreach vt $kit_vts {
  lappend fillers [kit_cell FILLER $vt] [kit_cell FILLERxp5 $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells $fillers $build_dir/6_final.v

# ASAP7 has one set of extraction rules, so one SPEF serves every corner of the views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# the kit's technology LEF has no antenna rules, so this is expected to find nothing
check_antennas -report_file $build_dir/antenna.txt
write_picture $build_dir/final.png
stage_done
