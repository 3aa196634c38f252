source [file dirname [file dirname [file normalize [info script]]]]/$::env(FLOW_LEVEL)/setup.tcl
source $flow_dir/common/eco_route.tcl
stage_start $level route_repair

load_stage 5_route
set_layers $min_layer $max_layer
set block [ord::get_db_block]

# violations that the router left
set report $build_dir/route_drc.rpt
if {![file exists $report]} {
  error "flow: no router report $report"
}
set in [open $report]
set left [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "flow: $left router violations in $report"

# A violation that stands through the router's last passes is its own search stuck on one path. The nets
# that the report names lose their wires, and a new session routes them afresh around the others. In route-6's
# top, 18 shorts at one lane's pins stood again after their 14 nets alone were routed again, so every net
# whose guides pass within a few microns of a violation loses its wires as well and can make room.
set reach 3.0
if {$left > 0} {
  set named [report_nets $block $report]
  if {[llength $named] == 0} {
    error "flow: $left router violations, and $report names no signal net"
  }
  set nets [lsort -unique [concat $named [nets_near $block [report_boxes $report] $reach]]]
  puts "flow: [llength $named] nets named, [llength $nets] within $reach um"
  foreach net $nets {
    puts "flow: routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build_dir/route_repair_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  puts "flow: [drt::detailed_route_num_drvs] router violations after routing [llength $nets] nets again"
  save_stage 5_route
}
stage_done
