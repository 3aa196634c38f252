source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
set mode $::env(FLOW_MODE)
set out [flow_env FLOW_HANDOFF build/handoff/$level]
stage_start $level sdc_$mode
file mkdir $out

# The constraints as the final layout resolves them, with each port budget against its register of mean
# arrival, for tools that don't read the project's SDC.
set ::clock_tree_built 1
read_timing ss [expr {[dict exists $corner_extra_libs ss] ? [dict get $corner_extra_libs ss] : {}}]
load_stage 6_final
read_constraints $sdc $mode
write_sdc -no_timestamp $out/${level}_$mode.sdc
stage_done
