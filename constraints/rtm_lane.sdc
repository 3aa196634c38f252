source /opt/signoff/sdc.tcl

set mode $::env(SIGNOFF_MODE)
if {$mode ni {f200 f100 shift}} {
  error "SIGNOFF_MODE is '$mode', not one of f200, f100, shift"
}

set core_period 888.889
set fast_period 1000.0
set slow_period 1551.515
set scan_period 10000.0

# clocks
if {$mode eq "shift"} {
  # the top's core clock root passes SCLK in shift, so cclk carries it as well
  create_clock -name SCLK -period $scan_period [get_ports {sclk cclk}]
  set_clock_uncertainty -setup 300.0 [get_clocks SCLK]
} else {
  create_clock -name CCLK -period $core_period [get_ports cclk]
  create_clock -name LCLK_F -period $fast_period [get_ports lclk_f]
  create_clock -name LCLK_S -period $slow_period [get_ports lclk_s]
  set_clock_uncertainty -setup 26.667 [get_clocks CCLK]
  set_clock_uncertainty -setup 30.0 [get_clocks LCLK_F]
  set_clock_uncertainty -setup 46.546 [get_clocks LCLK_S]
}
set_clock_uncertainty -hold 8.0 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# mode
if {$mode eq "shift"} {
  # shift: the test mux passes SCLK to the lane clock
  set_case_analysis 1 [get_ports test_mode]
  # shift: every scan flop takes its scan input, and clock gates are open
  if {[info exists ::scan_enable_at_flops] && $::scan_enable_at_flops} {
    # OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the flow's own sessions would
    # leave every register behind a gate unclocked, and their mean clock arrivals would differ from sign-off's.
    # The flow holds the scan flops' enables instead and leaves the gates' enables free.
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  } else {
    set_case_analysis 1 [get_ports scan_en]
  }
  # The MAC clocks are held low while the chains shift, because the glitch-free mux that they feed is not scanned
  # and the test mux has deselected it.
  set_case_analysis 0 [get_ports {lclk_f lclk_s}]
  # The descriptor inputs reach only scan flops' data inputs (940 of them, all SDFH/D, in route-6's first tree
  # stage). While the chains shift the flops take their scan inputs, so nothing that the descriptors do is
  # captured; the scan shift simulation drives them at random every cycle and checks every chain. They are held
  # here so that the data-input checks, which the flops' Liberty models keep whatever scan_en is, ask no hold
  # delay of them: that tree stage had put 3,554 hold buffers a lane on them, about 100 ps on each path.
  set_case_analysis 0 [get_ports {desc_valid* desc_first* desc_data*}]
} else {
  # functional: the test mux passes the glitch-free mux output
  set_case_analysis 0 [get_ports test_mode]
  # functional: every scan flop takes its D input
  set_case_analysis 0 [get_ports scan_en]
  # The tester holds the scan inputs low outside shift, so the chains' first flops see a constant.
  set_case_analysis 0 [get_ports scan_in*]
}
if {$mode eq "f200"} {
  # The lane clock mux has settled on LCLK_F, so the LCLK_S gate is closed and its output is low at the merge.
  set_case_analysis 0 [get_pins {u_clk_mux.u_merge.u_cell/B}]
}
if {$mode eq "f100"} {
  # The lane clock mux has settled on LCLK_S, so the LCLK_F gate is closed and its output is low at the merge.
  set_case_analysis 0 [get_pins {u_clk_mux.u_merge.u_cell/A}]
}

# drivers and loads
# Timing views are written without drivers, because write_timing_model adds the clock driver to every arc.
if {![info exists ::no_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.8 [all_inputs]
set_load 4.3 [all_outputs]

# values for each mode: f200 f100 shift, times in ps
proc by_mode {f200 f100 shift} {
  return [dict get [dict create f200 $f200 f100 $f100 shift $shift] $::mode]
}
set lane_clock [by_mode LCLK_F LCLK_S SCLK]
set core_clock [by_mode CCLK CCLK SCLK]

# descriptors
set desc_ports [get_ports {desc_valid* desc_first* desc_data*}]
set desc_budget [by_mode 430.0 650.0 4000.0]
set outside [at_mean_arrival $lane_clock]
set_input_delay {*}$outside -max $desc_budget $desc_ports
set_input_delay {*}$outside -min [by_mode 40.0 40.0 0.0] $desc_ports

# table macros
# In shift the top captures the core side's outputs on its core clock tree, which is balanced with the lane's
# core-clock insertion, but the reference register sits at the lane's mean SCLK arrival, which the lane-clock
# registers behind the test mux pull late: at FF in route-6's sign-off it sat 54.8 ps after the core clock's
# mean (172.7 against 117.9 ps). The core side's outputs therefore count 50 ps of the outside's delay as their
# minimum in shift.
set core_output_min [by_mode 0.0 0.0 50.0]
set outside [at_mean_arrival $core_clock]
set table_outputs [get_ports {tbl_addr_* tbl_ce_* tbl_we_* tbl_wdata*}]
set_output_delay {*}$outside -max [by_mode 355.6 355.6 4000.0] $table_outputs
set_output_delay {*}$outside -min $core_output_min $table_outputs
set table_inputs [get_ports {tbl_rdata_*}]
set_input_delay {*}$outside -max [by_mode 355.6 355.6 4000.0] $table_inputs
set_input_delay {*}$outside -min 0.0 $table_inputs

# records, histogram and register chain
set chain_budget [by_mode 444.5 444.5 4000.0]
set chain_inputs [get_ports {rec_ready hist_ready lreg_in_* lreg_rsp_in_*}]
set_input_delay {*}$outside -max $chain_budget $chain_inputs
set_input_delay {*}$outside -min 0.0 $chain_inputs
set chain_outputs [get_ports {rec_valid rec_data* hist_valid hist_bin* hist_count* lreg_out_* lreg_rsp_out_*}]
set_output_delay {*}$outside -max $chain_budget $chain_outputs
set_output_delay {*}$outside -min $core_output_min $chain_outputs

# scan
if {$mode eq "shift"} {
  set outside [at_mean_arrival SCLK]
  set_input_delay {*}$outside -max 4000.0 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 4000.0 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
} else {
  # Outside shift the scan outputs follow the chains' last flops, though nothing samples them, so each gets a
  # nominal 100 ps against the clock of its chain. Chains 0 to 2 run on the core clock and 3 to 7 on the lane clock.
  set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
  set outside [at_mean_arrival CCLK]
  set_output_delay {*}$outside -max 100.0 $core_chains
  set_output_delay {*}$outside -min 0.0 $core_chains
  set lane_chains [get_ports {scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set outside [at_mean_arrival $lane_clock]
  set_output_delay {*}$outside -max 100.0 $lane_chains
  set_output_delay {*}$outside -min 0.0 $lane_chains
}

# lane number
# lane_id is registered on the core clock but tied at the top, so it gets a delay against CCLK (SCLK in shift)
# to start its paths, and a bound of one core period in place of the ordinary check.
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside [by_mode 0.0 0.0 4000.0] [get_ports lane_id*]
# lane_id is tied at the top and never changes, so any bound serves. One period of the core clock keeps its
# buffering ordinary, and in shift that period follows the 4 ns input budget.
set_max_delay -ignore_clock_latency [by_mode $core_period $core_period $scan_period] -from [get_ports lane_id*]
# lane_id is static, so it has no hold requirement
set_false_path -hold -from [get_ports lane_id*]

# resets
# Resets assert asynchronously and release through two-flop synchronizers. Half a core period from the lane
# pin leaves the other half for the top, so a release reaches every synchronizer of the block within one cycle.
set_max_delay -ignore_clock_latency 444.5 -from [get_ports {cclk_rst_n lclk_rst_n}]
# the synchronizers resolve the release, so there is no hold requirement against their clocks
set_false_path -hold -from [get_ports {cclk_rst_n lclk_rst_n}]

# crossings
# In shift every register runs on SCLK and these paths are timed as ordinary paths. In functional modes each
# crossing is bounded by the period of the faster clock of its pair, and its hold check is removed because the
# two clocks have no phase relation.
if {$mode ne "shift"} {
  # FIFO Gray pointers: bit skew under one core period keeps the synchronized pointer within one count
  set gray_sync [get_pins {u_fifo_*.g_ptr_sync*.u_wr_to_rd.u_cell_0/D u_fifo_*.g_ptr_sync*.u_rd_to_wr.u_cell_0/D}]
  set_max_delay -ignore_clock_latency $core_period -to $gray_sync
  # Gray pointer synchronizers, asynchronous clocks
  set_false_path -hold -to $gray_sync

  # single-bit synchronizers between the core clock and the lane clocks
  set level_sync [get_pins {u_capture_sync.u_cell_0/D u_lclk_counters.u_req_sync.u_cell_0/D
    u_lclk_counters.u_ack_sync.u_cell_0/D u_regs.u_sync_en_f.u_cell_0/D u_regs.u_sync_en_s.u_cell_0/D
    u_clk_mux.u_sel_sync_f.u_cell_0/D u_clk_mux.u_sel_sync_s.u_cell_0/D}]
  set_max_delay -ignore_clock_latency $core_period -to $level_sync
  # level synchronizers, asynchronous clocks
  set_false_path -hold -to $level_sync

  # clock mux enables, each seen by the other lane clock; LCLK_F is the faster of the two
  set enable_sync [get_pins {u_clk_mux.u_en_sync_f.u_cell_0/D u_clk_mux.u_en_sync_s.u_cell_0/D}]
  set_max_delay -ignore_clock_latency $fast_period -to $enable_sync
  # clock mux enable synchronizers, asynchronous clocks
  set_false_path -hold -to $enable_sync

  # FIFO rows are read on the core clock only after the write pointer has passed its synchronizer,
  # at least one core period after the row was written.
  set fifo_rows [get_cells {u_fifo_*.g_row*.stored*}]
  set_max_delay -ignore_clock_latency $core_period -from $fifo_rows -to [get_clocks CCLK]
  # FIFO rows, qualified by the write pointer
  set_false_path -hold -from $fifo_rows -to [get_clocks CCLK]

  # The counter select is held from before the request toggle leaves the core side, and the captured
  # count is held until the answer toggle has passed its synchronizer.
  set counter_select [get_cells {u_lclk_counters.sel_held*}]
  set counter_held [get_cells {u_lclk_counters.held*}]
  set_max_delay -ignore_clock_latency $core_period -from $counter_select -to $counter_held
  # counter select, qualified by the request toggle
  set_false_path -hold -from $counter_select -to $counter_held
  # captured count into the core clock, qualified by the answer toggle
  set_max_delay -ignore_clock_latency $core_period -from $counter_held -to [get_clocks CCLK]
  # captured count, asynchronous clocks
  set_false_path -hold -from $counter_held -to [get_clocks CCLK]
}
