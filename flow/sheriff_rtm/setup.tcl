set level sheriff_rtm
source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
source $flow_dir/lib/plan.tcl

set lane_dir [flow_env FLOW_LANE build/rtm_lane]
set lane_lef $lane_dir/rtm_lane.lef
set lane_libs {ss slow tt typical ff fast}

set sdc [flow_env FLOW_SDC constraints/sheriff_rtm.sdc]
set modes {f200 f100}
set corner ss
set min_layer M2
set max_layer M7
set place_density 0.10
set scan_chains 4
# inputs that the SDC holds at 0 in f200 and f100, whose cases placement lifts while it buffers and repairs
set held_inputs {scan_en test_mode scan_in*}
# chains in the order of the scan ports: core clock first, then the register clock
set scan_split [list u_cclk_root.u_cell 3 u_rclk_root.u_cell 1]
set scan_ports_from 64
set scan_exclude {u_core_rst_sync.* u_reg_rst_sync.* u_reg_port.u_core_rst_sync.*}

# room for about five hold buffers on every macro input, beside the pin edge
set hold_buffers 5
set hold_density 0.6
set macro_halo 0.54
set pair_gap 0.864

proc lane_lib {corner} {
  global lane_dir lane_libs
  return $lane_dir/rtm_lane_[dict get $lane_libs $corner].lib
}

# clock tree and routing
set all_modes {f200 f100 shift}
set repair_corners {ss ff}
set corner_extra_libs [dict create ss [list [lane_lib ss]] tt [list [lane_lib tt]] ff [list [lane_lib ff]]]
# Extraction scatters about the routed estimate by net: on route-5's top, nets of 10 to 50 fF read 1.00 of
# the estimate in sum but 1.22 at the 90th percentile, and the histogram path that missed setup by 33.7 ps at
# sign-off had 17.5 ps here. Repair aims 40 ps above the clock.
set setup_margin 40
# Sign-off read hold at FF in f200 up to 23.5 ps worse than the global-route estimate here (route-4: +2.3 ps
# there, -21.2 ps at sign-off on 489 endpoints, between clock branches 112 ps apart), so repair aims above that.
set hold_margin 25
# route-5's sign-off read 81 pins over the 320 ps slew limit at SS, most of them within a quarter of it on long
# nets that repair had left at its limit, so repair aims 15% below it, as in the lane
set slew_margin 15
set route_adjustment 0.25
set router_top_layer M8
# legalizer search in um, enough to leave the middle of a lane
set legalize_distance {70 70}
# the router stops after this many extra passes, with its overflow reported
set route_iterations 3
