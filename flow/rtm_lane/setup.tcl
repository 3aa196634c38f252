set level rtm_lane
source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
source $flow_dir/lib/plan.tcl

set sdc [flow_env FLOW_SDC constraints/rtm_lane.sdc]
set modes {f200 f100}
set corner ss
set min_layer M2
set max_layer M6
set place_density 0.10
set scan_chains 8
# inputs that the SDC holds at 0 in f200 and f100, whose cases placement lifts while it buffers and repairs
set held_inputs {scan_en test_mode scan_in*}
# chains in the order of the scan ports: core clock first, then the lane clock behind the clock mux
set scan_split [list cclk 3 u_clk_mux.u_test.u_cell 5]
set scan_exclude {u_clk_mux.* u_*_rst*_sync.*}

# clock tree and routing
set all_modes {f200 f100 shift}
set repair_corners {ss ff}
set corner_extra_libs {}
# Route-6's global route read +10.5 ps on CCLK at SS and sign-off -17.4 ps, through buffers of 66 and 50 loads
# in the histogram bins, so repair aims 40 ps above the clock, as at the top.
set setup_margin 40
# sign-off read hold at FF up to 8.4 ps worse than the routed estimate here (route-6)
set hold_margin 10
# route-6's sign-off read 3 pins up to 337.4 ps at SS against 320 after a 15% margin
set slew_margin 20
set route_adjustment 0.25
