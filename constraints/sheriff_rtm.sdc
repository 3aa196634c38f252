source /opt/signoff/sdc.tcl

set mode $::env(SIGNOFF_MODE)
if {$mode ni {f200 f100 shift}} {
  error "SIGNOFF_MODE is '$mode', not one of f200, f100, shift"
}

set core_period 888.889
set fast_period 1000.0
set slow_period 1551.515
set reg_period 10000.0
set scan_period 10000.0

# clocks
if {$mode eq "shift"} {
  create_clock -name SCLK -period $scan_period [get_ports sclk]
  set_clock_uncertainty -setup 300.0 [get_clocks SCLK]
} else {
  create_clock -name CCLK -period $core_period [get_ports cclk]
  create_clock -name LCLK_F -period $fast_period [get_ports lclk_f]
  create_clock -name LCLK_S -period $slow_period [get_ports lclk_s]
  create_clock -name RCLK -period $reg_period [get_ports rclk]
  set_clock_uncertainty -setup 26.667 [get_clocks CCLK]
  set_clock_uncertainty -setup 30.0 [get_clocks LCLK_F]
  set_clock_uncertainty -setup 46.546 [get_clocks LCLK_S]
  set_clock_uncertainty -setup 300.0 [get_clocks RCLK]
}
set_clock_uncertainty -hold 8.0 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The table and histogram macros have a typical view only, which is used at every corner.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# mode
if {$mode eq "shift"} {
  # shift: the clock roots and the lanes' test muxes pass SCLK
  set_case_analysis 1 [get_ports test_mode]
  # shift: every scan flop takes its scan input, and clock gates are open
  if {[info exists ::scan_enable_at_flops] && $::scan_enable_at_flops} {
    # OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the flow's own sessions would
    # leave every register behind a gate unclocked. The flow holds the scan flops' enables instead.
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  } else {
    set_case_analysis 1 [get_ports scan_en]
  }
  # The MAC clocks are held low while the chains shift, because the lanes' glitch-free muxes that they feed
  # are not scanned and the lanes' test muxes have deselected them.
  set_case_analysis 0 [get_ports {lclk_f lclk_s}]
  # The descriptor inputs reach only the lanes' scan flops' data inputs, so nothing that they do while the
  # chains shift is captured; the scan shift simulation drives them at random every cycle and checks every
  # chain. They are held here so that the data-input checks, which the flops' Liberty models keep whatever
  # scan_en is, ask no hold delay of them, as in the lane's own shift mode.
  set_case_analysis 0 [get_ports {desc_valid* desc_first* desc_data*}]
} else {
  # functional: the clock roots pass cclk and rclk
  set_case_analysis 0 [get_ports test_mode]
  # functional: every scan flop takes its D input
  set_case_analysis 0 [get_ports scan_en]
  # The tester holds the scan inputs low outside shift, so the chains' first flops see a constant.
  set_case_analysis 0 [get_ports scan_in*]
}

# values for each mode: f200 f100 shift, times in ps
proc by_mode {f200 f100 shift} {
  return [dict get [dict create f200 $f200 f100 $f100 shift $shift] $::mode]
}

# The lanes' timing view has its checks and outputs against both lane clock pins, because one view serves both
# modes. Early runs before the view exists see a black box without arcs.
set lane_view [get_lib_cells -quiet */rtm_lane]
# Read flat, with the lanes' netlists linked under the top, the lanes' registers are the top's own, and their
# pins are no endpoints or reference pins.
set lanes_flat [get_property [lindex [get_cells {g_lane*.u_lane}] 0] is_hierarchical]
# A lane's clock pin is a reference only once the tree is built, as at_mean_arrival's registers are. Before it the
# pin's arrival is the ideal edge, so the clock alone says the same.
proc lane_pin_reference {clock lane pin} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    return [list -clock $clock -reference_pin [get_pins "g_lane\[$lane\].u_lane/$pin"]]
  }
  return [list -clock $clock]
}
if {[llength $lane_view] && $mode ne "shift"} {
  set other_clock [by_mode lclk_s lclk_f none]
  set lane_pins {desc_valid[0] desc_valid[1] desc_first[0] desc_first[1]}
  for {set bit 0} {$bit < 512} {incr bit} {
    lappend lane_pins "desc_data\[$bit\]"
  }
  for {set chain 3} {$chain < 8} {incr chain} {
    lappend lane_pins "scan_out\[$chain\]"
  }
  foreach pin $lane_pins {
    # The lanes' muxes pass one lane clock in each functional mode, so the arcs from the other clock pin belong
    # to the other mode.
    set_disable_timing -from $other_clock -to $pin [get_cells {g_lane*.u_lane}]
  }
}

# drivers and loads
# Timing views are written without drivers, because write_timing_model adds the clock driver to every arc.
if {![info exists ::no_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.8 [all_inputs]
set_load 4.3 [all_outputs]


set lane_clock [by_mode LCLK_F LCLK_S SCLK]
set lane_clock_pin [by_mode lclk_f lclk_s sclk]

# descriptors, on the lane clock that the lanes' muxes pass
# The descriptor registers are inside the lanes, which the top sees only through their views, so the budgets
# count from each lane's clock pin plus the mean arrival at the lane's registers behind it, which the lane's
# view stage measures at each corner. Counted from the pin alone, the 40 ps minimum would ask every one of the
# 4,128 inputs for the lane's whole insertion as hold delay. A session that holds both corners takes the slow
# arrival, so its fast-corner minimum reads late by the difference. The lane's own repair holds these inputs
# at its pins, and sign-off reads each corner alone with that corner's arrival.
set desc_ports [get_ports {desc_valid* desc_first* desc_data*}]
# Early runs, before the lane's views are written, see a black box and take no arrival.
set lane_arrival 0.0
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
set lane_dir [expr {[info exists ::env(FLOW_LANE)] ? $::env(FLOW_LANE) : "build/rtm_lane"}]
if {[llength $lane_view] && $mode ne "shift" && [file exists $lane_dir/rtm_lane_$role.lib]} {
  set arrival_file [open $lane_dir/rtm_lane_${role}_arrival.txt]
  set lane_arrival [dict get [read $arrival_file] $lane_clock]
  close $arrival_file
}
if {$mode eq "shift" || $lanes_flat} {
  set outside [at_mean_arrival $lane_clock]
  set_input_delay {*}$outside -max [by_mode 400.0 620.0 4000.0] $desc_ports
  set_input_delay {*}$outside -min [by_mode 40.0 40.0 0.0] $desc_ports
} else {
  for {set lane 0} {$lane < 8} {incr lane} {
    set ports [get_ports [list "desc_valid\[[expr {2 * $lane}]\]" "desc_valid\[[expr {2 * $lane + 1}]\]" \
                 "desc_first\[[expr {2 * $lane}]\]" "desc_first\[[expr {2 * $lane + 1}]\]"]]
    for {set bit [expr {512 * $lane}]} {$bit < 512 * ($lane + 1)} {incr bit} {
      lappend ports [get_ports "desc_data\[$bit\]"]
    }
    set outside [lane_pin_reference $lane_clock $lane $lane_clock_pin]
    set_input_delay {*}$outside -max [expr {[by_mode 400.0 620.0 4000.0] + $lane_arrival}] $ports
    set_input_delay {*}$outside -min [expr {40.0 + $lane_arrival}] $ports
  }
}

# export stream
set outside [at_mean_arrival [by_mode CCLK CCLK SCLK]]
set export_outputs [get_ports {exp_tdata* exp_tvalid exp_tlast}]
set_output_delay {*}$outside -max [by_mode 445.0 445.0 4000.0] $export_outputs
set_output_delay {*}$outside -min 0.0 $export_outputs
set_input_delay {*}$outside -max [by_mode 400.0 400.0 4000.0] [get_ports exp_tready]
set_input_delay {*}$outside -min 0.0 [get_ports exp_tready]

# register port
set outside [at_mean_arrival [by_mode RCLK RCLK SCLK]]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 4000.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -max 4500.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# scan
if {$mode eq "shift"} {
  set outside [at_mean_arrival SCLK]
  set_input_delay {*}$outside -max 4000.0 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 4000.0 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
} else {
  # Outside shift the scan outputs follow the chains' last flops, though nothing samples them, so each gets a
  # nominal 100 ps against the clock of its chain. In lane k, chains 8k to 8k+2 run on the core clock
  # and 8k+3 to 8k+7 on the lane clock, whose registers the top sees only at the lane's clock pin, so these
  # count from the pin plus the lane's mean arrival, as for the descriptors. The top's chains 64 to 66 run on
  # the core clock and 67 on RCLK.
  set core_chains {scan_out[64] scan_out[65] scan_out[66]}
  for {set lane 0} {$lane < 8} {incr lane} {
    set lane_chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
      set port "scan_out\[[expr {8 * $lane + $chain}]\]"
      if {$chain < 3} {
        lappend core_chains $port
      } else {
        lappend lane_chains $port
      }
    }
    if {$lanes_flat} {
      set outside [at_mean_arrival $lane_clock]
      set behind 0.0
    } else {
      set outside [lane_pin_reference $lane_clock $lane $lane_clock_pin]
      set behind $lane_arrival
    }
    set_output_delay {*}$outside -max [expr {100.0 - $behind}] [get_ports $lane_chains]
    set_output_delay {*}$outside -min [expr {0.0 - $behind}] [get_ports $lane_chains]
  }
  foreach {clock ports} [list CCLK $core_chains RCLK {scan_out[67]}] {
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max 100.0 [get_ports $ports]
    set_output_delay {*}$outside -min 0.0 [get_ports $ports]
  }
}

# resets
# Resets assert asynchronously and release through two-flop synchronizers in the top and in every lane.
# One core period from the pin lets a release reach every synchronizer of the block within one cycle. In shift
# the bounds are one scan period, because the release follows the 4 ns input budget there.
set reset_bound [by_mode $core_period $core_period $scan_period]
set lane_reset_bound [by_mode 444.5 444.5 $scan_period]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {cclk_rst_n lclk_rst_n rclk_rst_n}]
# the synchronizers resolve the release, so there is no hold requirement against their clocks
set_false_path -hold -from [get_ports {cclk_rst_n lclk_rst_n rclk_rst_n}]
# Every lane synchronizes the resets again and takes half a core period from its own pin, so the top keeps the
# other half. The lane pins have no timing check in the lane's view, so they are named as endpoints here.
if {!$lanes_flat} {
  set lane_resets [get_pins {g_lane*.u_lane/cclk_rst_n g_lane*.u_lane/lclk_rst_n}]
  set_max_delay -ignore_clock_latency $lane_reset_bound -from [get_ports {cclk_rst_n lclk_rst_n}] -to $lane_resets
  set_max_delay -ignore_clock_latency $lane_reset_bound -to $lane_resets
  # lane reset pins, released through the lanes' own synchronizers
  set_false_path -hold -to $lane_resets
}
# The lanes' views carry setup checks on their reset pins, and a check is timed only from a clocked start, so
# the reset ports get a delay against the core clock (SCLK in shift). The bounds above replace the ordinary check.
# The delay counts from the clock's edge at the source, because a reference register's latency would count
# against the bound.
set_input_delay -clock [by_mode CCLK CCLK SCLK] [by_mode 0.0 0.0 4000.0] [get_ports {cclk_rst_n lclk_rst_n}]

# crossings
# In shift every register runs on SCLK and these paths are timed as ordinary paths. In functional modes each
# crossing between RCLK and CCLK is bounded by one core period, the faster clock, and its hold check is
# removed because the two clocks have no phase relation.
if {$mode ne "shift"} {
  # register port handshake: request level into the core clock, busy and done back into RCLK
  set handshake_sync [get_pins {u_reg_port.u_req_sync.u_cell_0/D u_reg_port.u_busy_sync.u_cell_0/D
    u_reg_port.u_done_sync.u_cell_0/D}]
  set_max_delay -ignore_clock_latency $core_period -to $handshake_sync
  # register port handshake synchronizers, asynchronous clocks
  set_false_path -hold -to $handshake_sync

  # The request's address and data are held from before the request level rises until it falls, and the
  # core side loads them only after the level has passed its synchronizer.
  set host_request [get_cells {u_reg_port.host_*}]
  set_max_delay -ignore_clock_latency $core_period -from $host_request -to [get_clocks CCLK]
  # request address and data, qualified by the request level
  set_false_path -hold -from $host_request -to [get_clocks CCLK]

  # The read data is held from the engine's answer until the request falls, and RCLK loads it only after
  # done has passed its synchronizer.
  set host_answer [get_cells {u_reg_port.reg_rdata*}]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks CCLK] -to $host_answer
  # read data, qualified by done
  set_false_path -hold -from [get_clocks CCLK] -to $host_answer
}
