source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
set mode $::env(FLOW_MODE)
set corner [flow_env FLOW_CORNER ss]
set role [dict get {ss slow tt typical ff fast} $corner]
set out [flow_env FLOW_HANDOFF build/handoff/$level]
stage_start $level sdc_${mode}_$role
file mkdir $out

# The constraints as the final layout resolves them, with each port budget against its register of mean
# arrival, for tools that don't read the project's SDC. The descriptor budgets count from each lane's mean
# arrival at this corner, so every corner has a file of its own.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $role
read_timing $corner [expr {[dict exists $corner_extra_libs $corner] ? [dict get $corner_extra_libs $corner] : {}}]
load_stage 6_final
read_constraints $sdc $mode
write_sdc -no_timestamp $out/${level}_${mode}_$role.sdc
stage_done
