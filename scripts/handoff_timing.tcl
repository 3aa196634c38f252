# The delivered views as the chip reads them: the top's netlist with the lanes' timing views of one corner,
# the top's parasitics and the constraints of one mode and corner. Run by sta with HANDOFF_MODE, HANDOFF_ROLE
# and HANDOFF_OUT set.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/lib/kit.tcl
set mode $::env(HANDOFF_MODE)
set role $::env(HANDOFF_ROLE)
set corner [dict get {slow ss typical tt fast ff} $role]
set handoff $root/build/handoff/sheriff_rtm
set out $::env(HANDOFF_OUT)

# kit Liberty: a timing group on an output pin, repeated for hundreds of cells
suppress_msg 1212
foreach lib [concat [kit_cell_libs $corner] [kit_macro_libs] [list $root/build/rtm_lane/rtm_lane_$role.lib]] {
  read_liberty $lib
}
read_verilog $handoff/sheriff_rtm.v
link_design sheriff_rtm
read_spef $handoff/sheriff_rtm.spef
read_sdc $handoff/sheriff_rtm_${mode}_$role.sdc

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 2
set summary [open $out/${mode}_$role.txt w]
puts $summary [format "%-6s %-12s %10s %8s" check group worst_ps failing]
foreach {check delay} {setup max hold min} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    # Path ends last only until the next search, so each slack is read before the next one starts.
    set worst [lindex [find_timing_paths -path_group [list $group] -path_delay $delay] 0]
    if {$worst eq ""} {
      continue
    }
    set slack [expr {[$worst slack] * 1e12}]
    set failing [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0]
    puts $summary [format "%-6s %-12s %10.1f %8d" $check $group $slack [llength $failing]]
  }
}

# descriptor inputs, the budget that the lanes' clock pins and mean arrivals set
set descriptors [get_ports {desc_valid* desc_first* desc_data*}]
set ends [find_timing_paths -from $descriptors -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
set slacks [lmap end $ends {expr {[$end slack] * 1e12}}]
if {![llength $slacks]} {
  error "no hold path from the descriptor inputs"
}
set failing [llength [lmap slack $slacks {if {$slack < 0} {set slack} else continue}]]
puts $summary [format "%-6s %-12s %10.1f %8d" hold desc_* [tcl::mathfunc::min {*}$slacks] $failing]
puts $summary [format "descriptor hold paths timed: %d" [llength $ends]]
close $summary
report_checks -from $descriptors -path_delay min -group_path_count 3 > $out/${mode}_${role}_desc_paths.txt
