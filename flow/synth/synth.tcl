yosys -import

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set period_ps $::env(SYNTH_PERIOD_PS)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
file mkdir $out_dir

set libs [concat [kit_cell_libs ss] [kit_macro_libs]]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# kit cells and macros as black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}

# arrays stay registers: the FIFO rows have clocks of their own, which memory_map refuses
read_slang {*}$slang_args --no-implicit-memories {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse and fine without the generic ABC pass
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $top -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# no adder map: full adders from the kit's map were slower than ABC's own logic
techmap -map $kit_dir/yoSys/cells_latch_$kit_primary_vt.v
dfflibmap -liberty [kit_seq_lib ss] {*}$dont_use_args
opt
setundef -zero

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell [kit_cell BUFx2]"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $out_dir/abc.constr -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell [kit_cell TIEHIx1] H -locell [kit_cell TIELOx1] L
insbuf -buf [kit_cell BUFx2] A Y

# A black box keeps the block's own localparams as instance parameters, which the netlist must not carry.
foreach module $blackboxes {
  set dump [tee -q -s result.string dump $top/t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name $top/t:$module
  }
}

# A read of the RTL with implicit memories, as the rtl check of sign-off reads it, maps each array that the
# front end takes as a memory to registers named ARRAY[WORD][BIT]. This flow keeps arrays as registers from
# the start, so those bits would be named by their place in the flattened array (u_bins.counts[503]) and find
# no partner in that check. A second read lists the arrays that become memories, with their shapes, and their
# registers (and nets) are renamed to the memory map's names. Both come last, so that mapping is as before.
design -push
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -top $top
procs
flatten
set array_shapes {}
foreach memory [tee -q -s result.string select -list $top/m:*] {
  set dump [tee -q -s result.string dump $memory]
  if {![regexp {memory width (\d+) size (\d+)( offset (-?\d+))? ([\\$])(\S+)} $dump -> width size - offset kind name]} {
    error "flow: cannot read the shape of memory $memory"
  }
  if {$kind ne "\\"} {
    continue
  }
  if {$offset ne "" && $offset != 0} {
    error "flow: memory $name starts at word $offset, which the renaming below does not handle"
  }
  lappend array_shapes $name $width $size
}
design -pop

# An array declared [SIZE] keeps element 0 in its flattened vector's top word, so flat bit N is element
# SIZE-1-N/WIDTH, bit N%WIDTH; the rtl check fails on any register that this maps wrongly.
set array_report [open $out_dir/array_names.txt w]
set cells [tee -q -s result.string select -list $top/c:*]
set wires [tee -q -s result.string select -list $top/w:*]
yosys cd $top
foreach {name width size} $array_shapes {
  set count 0
  foreach object [concat $cells $wires] {
    set object [string range $object [string length $top/] end]
    if {[string first "$name\[" $object] != 0} {
      continue
    }
    if {![regexp {^\[(\d+)\](.*)$} [string range $object [string length $name] end] -> flat rest]} {
      continue
    }
    if {$flat >= $width * $size} {
      error "flow: $object lies outside the $size words of $width bits of $name"
    }
    renames $object "$name\[[expr {$size - 1 - $flat / $width}]\]\[[expr {$flat % $width}]\]$rest"
    incr count
  }
  puts $array_report "$name width $width size $size renamed $count"
}
yosys cd ..
close $array_report

tee -o $out_dir/synth_check.txt check
tee -q -o $out_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec -noattr $out_dir/1_synth.v

# cell counts for the floorplan
proc count_cells {pattern} {
  global top
  return [llength [tee -q -s result.string select -list $top/$pattern]]
}
set cells [count_cells c:*]
set flops [count_cells t:DFF*]
set scan_flops [count_cells t:DFFHQN*]
set gates [count_cells t:ICG*]
set blocks 0
foreach module $blackboxes {
  incr blocks [count_cells t:$module]
}
foreach m $kit_macros {
  incr blocks [count_cells t:$m]
}
# standard cells only, the macros and hardened blocks are counted apart
set selection [list $top/c:*]
foreach module [concat $blackboxes $kit_macros] {
  lappend selection $top/t:$module %d
}
set stat_text [tee -q -s result.string stat {*}$lib_args {*}$selection]
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat_text -> area
set stats [open $out_dir/synth_stats.txt w]
puts $stats "design $top"
puts $stats "cells [expr {$cells - $blocks}]"
puts $stats "blocks $blocks"
puts $stats "flops $flops"
puts $stats "scan_candidates $scan_flops"
puts $stats "clock_gates $gates"
foreach vt $kit_vts {
  set n [count_cells t:*_ASAP7_75t_$vt]
  puts $stats "vt_$vt $n [format %.1f [expr {100.0 * $n / max(1, $cells - $blocks)}]]"
}
puts $stats "area_um2 $area"
close $stats
