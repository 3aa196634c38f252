source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/scan.tcl
stage_start $level clock

read_timing $corner
load_stage 3_place
read_constraints $sdc f200
set_parasitics_model
set_layers $min_layer $max_layer
apply_dont_use

# One tree after the clock mux serves both lane clocks, and the core clock gets its own from the pin.
# LVT buffers, since the first flavour gives the clock cells.
clock_tree_synthesis -root_buf [kit_cell BUFx12] -buf_list [lmap size {4 8 12} {kit_cell BUFx$size}] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets
set block [ord::get_db_block]

# The tree builder balances the mux's own registers with the lane tree below its gates, so it delays them
# by that tree's insertion, which the half cycle from an enable's falling edge to its gate can't afford.
# They go back onto their gate's clock net, and the buffers left without loads go.
foreach side {f s} {
  set gate_net [[[$block findInst u_clk_mux.u_gate_$side.u_cell] findITerm CLK] getNet]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_clk_mux.en_$side* $name] || [string match u_clk_mux.u_sel_sync_$side.* $name] ||
        [string match u_clk_mux.u_en_sync_$side.* $name]} {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $gate_net
    }
  }
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
  }
}

split_clock_leaves 30.0 $build_dir/clock_leaves_split.txt
set slot_gates u_rec_builder.g_slot*.u_gate.u_cell
raise_gates $slot_gates $build_dir/clock_gates_raised.txt
balance_gates CCLK [list u_clk_mux.* $slot_gates] [kit_cell BUFx2] 15.0 $build_dir/clock_gates_balanced.txt
balance_gates LCLK_F u_clk_mux.* [kit_cell BUFx2] 15.0 $build_dir/clock_gates_balanced_lane.txt
restitch_by_leaf $build_dir/scan_chains.txt 10.0 $build_dir/scan_restitched.txt
detailed_placement
check_placement -verbose

global_connect
save_stage 4_1_cts
stage_done
