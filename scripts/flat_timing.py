#!/usr/bin/env python3
"""Time the block flat: the top's final netlist with eight linked copies of the lane, each with its own parasitics."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "analysis"
LANES = 8
LANE_MODULE = "rtm_lane"
TOP_MODULE = "sheriff_rtm"
MODES = ("f200", "f100", "shift")
CORNERS = ("SS", "FF")
ROLES = {"SS": "slow", "FF": "fast"}
KIT_TAGS = {"SS": "ss", "FF": "ff"}
HELPER = "/opt/signoff/sdc.tcl"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
LANE_NAME = re.compile(r"^g_lane\\?\[(\d+)\\?\]\.u_lane/")
READ_STAGES = ("liberty", "netlist", "link", "parasitics", "sdc", "lane_sdc")


class CannotRun(Exception):
    pass


def tcl_word(text):
    text = str(text)
    if any(c in text for c in "{}\\\n"):
        raise CannotRun(f"path {text!r} can't be passed to Tcl")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(item) for item in items)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# inputs

class Inputs:
    def __init__(self, args):
        self.lane_run = Path(args.lane_run)
        self.top_run = Path(args.top_run)
        if args.from_db:
            self.lane_run, self.top_run = estimate_runs(args.from_db)
        self.lane_netlist = Path(args.lane_netlist or self.lane_run / "layout" / "final.v")
        self.top_netlist = Path(args.top_netlist or self.top_run / "layout" / "final.v")
        self.lane_spef = args.lane_spef or str(self.lane_run / "parasitics" / "{corner}.spef")
        self.top_spef = args.top_spef or str(self.top_run / "parasitics" / "{corner}.spef")
        self.sdc = Path(args.sdc)
        self.lane_sdc = None if args.lane_sdc == "none" else Path(args.lane_sdc)
        self.map_lane_pins = args.map_lane_pins

    def spefs(self, corner):
        return Path(self.lane_spef.format(corner=corner)), Path(self.top_spef.format(corner=corner))

    def files(self, corner):
        lane_spef, top_spef = self.spefs(corner)
        files = [self.lane_netlist, self.top_netlist, lane_spef, top_spef, self.sdc]
        return files + ([self.lane_sdc] if self.lane_sdc else [])

    def redefined(self):
        """Names of modules that the top's netlist defines and the lane's netlist defines too."""
        def modules(path):
            with open(path, errors="replace") as handle:
                return {line.split()[1].split("(")[0] for line in handle if line.startswith("module ")}
        return sorted(modules(self.top_netlist) & modules(self.lane_netlist))

    def missing(self, corners):
        seen = []
        for corner in corners:
            for path in self.files(corner):
                if not path.is_file() and path not in seen:
                    seen.append(path)
        return seen

    def check(self, corners):
        """Stop where an input is missing, or where the top's netlist holds a lane module of its own."""
        missing = self.missing(corners)
        if missing:
            raise CannotRun("missing " + ", ".join(str(path) for path in missing))
        if self.redefined():
            raise CannotRun(f"{self.top_netlist} defines {', '.join(self.redefined())} again")


ESTIMATE = r"""
source @KIT@
foreach lib [concat [kit_cell_libs ss] [kit_macro_libs]] { read_liberty $lib }
read_db @ODB@
write_verilog layout/final.v
source $kit_dir/setRC.tcl
estimate_parasitics -placement -spef_file parasitics/SS.spef
"""


def estimate_runs(stages):
    """Sign-off-like folders of both levels from the flow's databases of a stage, with parasitics estimated from
    placement, for a look before the final outputs exist."""
    folders = []
    processes = []
    names = stages.split(",")
    for level, stage in zip((LANE_MODULE, TOP_MODULE), names + names[-1:]):
        odb = ROOT / "build" / level / f"{stage}.odb"
        if not odb.is_file():
            raise CannotRun(f"{odb} is missing")
        folder = BUILD / "estimated" / stage / level
        for sub in ("layout", "parasitics"):
            (folder / sub).mkdir(parents=True, exist_ok=True)
        script = ESTIMATE.replace("@KIT@", tcl_word(ROOT / "flow/lib/kit.tcl")).replace("@ODB@", tcl_word(odb))
        (folder / "estimate.tcl").write_text(script)
        log = open(folder / "estimate.log", "w")
        processes.append((folder, log, subprocess.Popen(
            ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "estimate.tcl"], cwd=folder,
            stdout=log, stderr=subprocess.STDOUT)))
        folders.append(folder)
    for folder, log, process in processes:
        status = process.wait()
        log.close()
        spef = folder / "parasitics" / "SS.spef"
        if status or not spef.is_file():
            raise CannotRun(f"no netlist and parasitics from {folder.parent.name}; see {folder / 'estimate.log'}")
        # the platform has one set of wire resistance and capacitance for every corner
        (folder / "parasitics" / "FF.spef").write_bytes(spef.read_bytes())
    return folders


def add_input_arguments(parser):
    parser.add_argument("--from-db", metavar="STAGE[,TOP_STAGE]",
                        help="in place of the sign-off folders, write both levels' netlists and estimated parasitics "
                             "from build/LEVEL/STAGE.odb (3_place, 4_cts, 5_route); a second stage is the top's")
    parser.add_argument("--lane-run", default=str(ROOT / "build/signoff/rtm_lane"),
                        help="the lane's sign-off folder (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--top-run", default=str(ROOT / "build/signoff/sheriff_rtm"), help="the top's sign-off folder")
    parser.add_argument("--lane-netlist", help="in place of LANE_RUN/layout/final.v")
    parser.add_argument("--top-netlist", help="in place of TOP_RUN/layout/final.v")
    parser.add_argument("--lane-spef", help="in place of LANE_RUN/parasitics/{corner}.spef")
    parser.add_argument("--top-spef", help="in place of TOP_RUN/parasitics/{corner}.spef")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/sheriff_rtm.sdc"))
    parser.add_argument("--lane-sdc", default=str(ROOT / "constraints/rtm_lane.sdc"),
                        help="read under each lane for its inner constraints, or 'none'")
    parser.add_argument("--map-lane-pins", action="store_true",
                        help="for constraints written against the lanes' timing views: a lane's clock pin named as "
                             "a port delay's reference stands for the first leaf input behind it")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=2,
                        help="sessions side by side, one thread and about 10 GB each (at most 4)")
    parser.add_argument("--timeout", type=float, default=180, help="minutes for one session")


def pick(text, allowed, what):
    chosen = [item for item in text.split(",") if item]
    for item in chosen:
        if item not in allowed:
            raise CannotRun(f"unknown {what} {item}; choose from {', '.join(allowed)}")
    return chosen


# libraries

def kit_libraries(corner):
    """The kit's cell and macro Liberty files, as flow/lib/kit.tcl lists them."""
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set, so the kit's Liberty files can't be found")
    script = f"source {tcl_word(ROOT / 'flow/lib/kit.tcl')}\n" \
             f"puts [join [kit_cell_libs {KIT_TAGS[corner]}] \\n]\nputs --\nputs [join [kit_macro_libs] \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode or "--" not in result.stdout.split():
        raise CannotRun(f"flow/lib/kit.tcl gave no library list: {result.stderr.strip()}")
    cells, macros = result.stdout.split("\n--\n")
    return cells.split(), macros.split()


def ungated_copy(source, folder):
    """A run-time copy of a sequential library without the condition on its clock gates' enabled arcs."""
    text = Path(source).read_text()
    lines = text.split("\n")
    kept = []
    in_gate = False
    arc = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("cell ("):
            in_gate = stripped.startswith("cell (ICG")
        if stripped.startswith("timing ()"):
            arc = ""
        elif stripped.startswith("timing_type"):
            arc = stripped
        elif in_gate and arc is not None and arc.startswith("timing_type : combinational") \
                and stripped == 'when : "(ENA) + (!ENA * SE)";':
            # OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1 while its enabled
            # arc has this condition (SE in shift), which leaves the gated registers untimed. Sign-off times them.
            kept.append(line[:len(line) - len(line.lstrip())])
            continue
        kept.append(line)
    target = folder / Path(source).name
    new = "\n".join(kept)
    if not target.exists() or target.read_text() != new:
        temporary = target.with_suffix(".tmp")
        temporary.write_text(new)
        temporary.replace(target)
    return target


def libraries(corner):
    folder = BUILD / "lib"
    folder.mkdir(parents=True, exist_ok=True)
    cells, macros = kit_libraries(corner)
    chosen = []
    for lib in cells:
        if not Path(lib).is_file():
            raise CannotRun(f"Liberty file {lib} is missing")
        chosen.append(ungated_copy(lib, folder) if "_SEQ_" in Path(lib).name else Path(lib))
    for lib in macros:
        if not Path(lib).is_file():
            raise CannotRun(f"Liberty file {lib} is missing")
    return chosen, [Path(lib) for lib in macros]


def spef_divider(path):
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle):
            if line.startswith("*DIVIDER"):
                return line.split()[1]
            if number > 200:
                break
    return "/"


def slew_limit(paths):
    """The lowest set_max_transition -clock_path in the constraints, in ps, or None."""
    limits = []
    for path in paths:
        if path is None:
            continue
        for line in path.read_text().splitlines():
            line = line.split("#", 1)[0]
            if "set_max_transition" in line and "-clock_path" in line:
                numbers = [word for word in line.split() if re.fullmatch(r"[0-9.]+", word)]
                if not numbers:
                    raise CannotRun(f"{path}: can't read the limit of '{line.strip()}'")
                limits.append(float(numbers[0]))
    return min(limits) if limits else None


# session

SESSION = r"""
set started [clock seconds]
proc note {args} { puts "@@ [join $args \t]" }
proc stage {name} { note stage $name [expr {[clock seconds] - $::started}] }
proc ps {seconds} { format %.2f [sta::time_sta_ui $seconds] }
proc name {object} { sta::get_full_name $object }

if {[catch {
sta::set_thread_count 1
# kit Liberty: a timing group on an output pin, repeated for hundreds of cells
suppress_msg 1212

stage liberty
foreach lib [list @LIBRARIES@] { read_liberty $lib }

stage netlist
read_verilog @LANE_NETLIST@
read_verilog @TOP_NETLIST@

stage link
link_design @TOP@
set leaves 0
set boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} { dict incr boxes [get_property $inst ref_name] }
}
note leaves $leaves
dict for {ref count} $boxes { note blackbox $ref $count }
set copies {}
foreach inst [get_cells -quiet -filter "ref_name == @LANE@" *] {
  if {![regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane$} [name $inst] -> k]} {
    note stray_lane [name $inst]
  } elseif {![get_property $inst is_hierarchical]} {
    note unlinked_lane $k
  } else {
    dict set copies $k $inst
  }
}
set lanes {}
for {set k 0} {$k < @LANES@} {incr k} {
  if {[dict exists $copies $k]} { lappend lanes [dict get $copies $k] } else { note missing_lane $k }
}
note lanes [llength $lanes]

stage parasitics
# The top's file goes first: reading a net at the top replaces the parasitics that a lane's file joined to it.
sta::set_path_divider @TOP_DIVIDER@
read_spef @TOP_SPEF@
sta::set_path_divider @LANE_DIVIDER@
foreach inst $lanes {
  read_spef -path [string map {[ \\[ ] \\]} [name $inst]] @LANE_SPEF@
}
sta::set_path_divider /
report_parasitic_annotation -report_unannotated > annotation.txt
count_annotation annotation.txt

stage sdc
set ::clock_tree_built 1
guard_reference_pins @MAP_LANE_PINS@
source @SDC@

stage lane_sdc
if {@LANE_SDC@ ne ""} { read_lane_constraints @LANE_SDC@ $lanes }

stage analysis
set_propagated_clock [all_clocks]
foreach clock [all_clocks] { note clock [get_name $clock] [get_property $clock period] }
note_mapped_pins
if {@ANALYSIS@} {
  report_groups
  stage crossings
  report_crossings $lanes
}
if {@CLOCKS@} {
  stage clock_pins
  dump_clock_pins
}
if {@SLEW_LIMIT@ ne ""} {
  stage clock_slew
  check_clock_slew @SLEW_LIMIT@
}
stage done
} message]} {
  note error [string map {\n { }} $message]
  exit 1
}
"""

PROCS = r"""
# The lane's own constraints, read under each lane. Clocks, port delays, drivers, loads and anything on the
# lane's ports are left out, because the top's constraints and the real paths through the top take their place.
proc read_lane_constraints {sdc lanes} {
  set replaced {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_timing_derate set_driving_cell set_load set_input_delay set_output_delay set_input_transition}
  set scoped {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout}
  set proxies {get_ports all_inputs all_outputs at_mean_arrival mean_clock_arrival source}
  set saved {}
  foreach command [concat $replaced $scoped $proxies] {
    if {[info commands ::$command] ne ""} { rename ::$command ::lane_sdc::real_$command; lappend saved $command }
  }
  foreach command $replaced {
    proc ::$command {args} [format {lappend ::lane_sdc::left_out %s} $command]
  }
  # The wrappers call through eval, so that the frames that OpenSTA reads for its messages stay plain lists.
  foreach command $scoped {
    proc ::$command {args} [format {
      if {[string match *@port* $args]} { lappend ::lane_sdc::left_out %1$s; return }
      lappend ::lane_sdc::applied %1$s
      eval ::lane_sdc::real_%1$s $args
    } $command]
  }
  foreach command {get_ports all_inputs all_outputs} { proc ::$command {args} { return @port } }
  proc ::at_mean_arrival {clock} { return [list -clock $clock] }
  proc ::mean_clock_arrival {args} { return 0.0 }
  proc ::source {args} {
    if {[file normalize [lindex $args end]] eq [file normalize @HELPER@]} return
    uplevel #0 [linsert $args 0 ::lane_sdc::real_source]
  }
  set failed [catch {
    foreach inst $lanes {
      set ::lane_sdc::applied {}
      set ::lane_sdc::left_out {}
      current_instance $inst
      uplevel #0 [list ::lane_sdc::real_source $sdc]
      current_instance
      note lane_sdc [name $inst] [llength $::lane_sdc::applied] [llength $::lane_sdc::left_out] \
        [lsort -unique $::lane_sdc::left_out]
    }
  } message]
  current_instance
  foreach command [concat $replaced $scoped $proxies] {
    rename ::$command {}
    if {$command in $saved} { rename ::lane_sdc::real_$command ::$command }
  }
  if {$failed} { error "lane constraints: $message" }
}
namespace eval ::lane_sdc {}

# A driver whose output reaches no other pin, as on the tree builder's dummy loads, has no net to annotate.
proc count_annotation {file} {
  set counts {unannotated 0 unloaded 0 partial 0}
  set section ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Found [0-9]+ unannotated} $line]} {
      set section whole
    } elseif {[regexp {^Found ([0-9]+) partially} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set loads 0
      if {[llength $pin]} {
        set others [$pin connected_pin_iterator]
        while {[$others has_next]} { incr loads [[$others next] is_load] }
        $others finish
      }
      dict incr counts [expr {[llength $pin] && !$loads ? "unloaded" : "unannotated"}]
    }
  }
  close $handle
  note annotation {*}$counts
}

# OpenSTA crashes on a port delay whose reference pin belongs to a hierarchical instance, as a lane's clock pin
# does in a flat read, so such a delay stops the session with its name instead. Constraints written for the
# lanes' timing views, as the delivered ones are, name each lane's clock pin as the reference. With
# map_lane_pins set, such a pin stands for the first leaf input, by name, on the lane's side of it, and the
# session notes every leaf input there, so that its arrivals show how far the chosen one lies from the others.
namespace eval ::flat {}
proc guard_reference_pins {map_lane_pins} {
  set ::flat::map_lane_pins $map_lane_pins
  set ::flat::mapped [dict create]
  if {$map_lane_pins} {
    ::flat::guard_view_arcs
  }
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::flat::real_$command
    proc ::$command {args} [format {
      set at [lsearch -glob $args -ref*]
      if {$at >= 0} {
        set pins {}
        foreach pin [lindex $args $at+1] {
          if {[get_property $pin is_hierarchical]} {
            if {!$::flat::map_lane_pins} {
              error "%1$s -reference_pin [name $pin]: a pin of a hierarchical instance, which OpenSTA can't time from"
            }
            set pin [::flat::lane_side_pin $pin]
          }
          lappend pins $pin
        }
        lset args $at+1 $pins
      }
      eval ::flat::real_%1$s $args
    } $command]
  }
}

# Such constraints also disable the arcs of the other lane clock in each lane's view. Read flat, a lane has no
# such arcs, so those commands are left out and counted.
proc ::flat::guard_view_arcs {} {
  set ::flat::view_arcs 0
  rename ::set_disable_timing ::flat::real_set_disable_timing
  proc ::set_disable_timing {args} {
    foreach object [lindex $args end] {
      if {[string match *_p_Instance $object] && [get_property $object is_hierarchical]} {
        incr ::flat::view_arcs
        return
      }
    }
    eval ::flat::real_set_disable_timing $args
  }
}

proc ::flat::lane_side_pin {pin} {
  set name [name $pin]
  if {![dict exists $::flat::mapped $name]} {
    set loads {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
        lappend loads [name $load]
      }
    }
    if {![llength $loads]} {
      error "-reference_pin $name: no leaf input on the lane's side of it"
    }
    dict set ::flat::mapped $name [lsort $loads]
  }
  return [get_pins [lindex [dict get $::flat::mapped $name] 0]]
}

proc note_mapped_pins {} {
  if {[info exists ::flat::view_arcs]} {
    note view_arcs $::flat::view_arcs
  }
  dict for {name loads} $::flat::mapped {
    set arrivals {}
    foreach load $loads {
      set pin [get_pins $load]
      lappend arrivals $load [format %.2f [get_property $pin arrival_max_rise]] \
        [format %.2f [get_property $pin arrival_min_rise]]
    }
    note mapped_pin $name {*}$arrivals
  }
}

proc end_row {kind side end} {
  set start [get_property $end startpoint]
  set launch [get_property $end startpoint_clock]
  set capture [$end target_clk]
  note $kind $side [ps [$end slack]] [name $start] [name [get_property $end endpoint]] \
    [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}] \
    [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}]
}

proc report_end {end file heading} {
  set handle [open $file a]
  puts $handle $heading
  close $handle
  sta::redirect_file_append_begin $file
  sta::report_path_ends [list $end]
  sta::redirect_file_end
}

proc report_groups {} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 2
  foreach side {max min} {
    foreach group [sta::path_group_names] {
      if {$group eq "unconstrained"} continue
      # Path ends last only until the next search, so each is read before the next one starts.
      set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1]
      if {![llength $worst]} continue
      set worst_slack [[lindex $worst 0] slack]
      end_row worst $side [lindex $worst 0]
      report_end [lindex $worst 0] paths.txt "$group, [expr {$side eq "max" ? "setup" : "hold"}]"
      set total 0.0
      set failing [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000000 \
        -endpoint_path_count 1 -slack_max 0.0]
      set count 0
      foreach end $failing {
        set slack [$end slack]
        if {$slack < 0} { set total [expr {$total + $slack}]; incr count }
      }
      note group $side $group [ps $worst_slack] [ps $total] $count
    }
  }
}

proc report_crossings {lanes} {
  set into [get_pins -of_objects $lanes -filter "direction == input"]
  set out [get_pins -of_objects $lanes -filter "direction == output"]
  note lane_pins [llength $into] [llength $out]
  foreach {kind pins} [list into $into out_of $out] {
    foreach side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack]
      foreach end [lrange $ends 0 4] { end_row $kind $side $end }
      if {[llength $ends]} {
        set heading "[string map {_ " "} $kind] the lanes, [expr {$side eq "max" ? "setup" : "hold"}]"
        report_end [lindex $ends 0] crossings.txt $heading
      }
    }
  }
}

proc dump_clock_pins {} {
  # all_registers follows clock nets whatever their constants, and the lanes' case analysis reaches the search
  # only with an update, so every pin is written after one with the clocks that reach it.
  sta::worst_slack_cmd max
  set out [open clock_pins.tsv w]
  foreach port [get_ports -quiet {cclk lclk_f lclk_s}] {
    set pin [sta::get_port_pin_error pin $port]
    puts $out [join [list port [get_name $port] - [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise]] \t]
  }
  foreach pin [all_registers -clock_pins] {
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {![llength $clocks]} continue
    puts $out [join [list [join $clocks ,] [name $pin] [[[$pin instance] cell] name] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
  close $out
}

proc check_clock_slew {limit} {
  set out [open clock_slew.tsv w]
  set worst 0.0
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    incr count
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} { puts $out "[name $pin]\t$slew" }
  }
  close $out
  note clock_slew $count $worst $limit
}
"""


def session_script(inputs, mode, corner, analysis, clocks, limit):
    cells, macros = libraries(corner)
    lane_spef, top_spef = inputs.spefs(corner)
    fills = {
        "@LIBRARIES@": tcl_list(cells + macros),
        "@LANE_NETLIST@": tcl_word(inputs.lane_netlist.resolve()),
        "@TOP_NETLIST@": tcl_word(inputs.top_netlist.resolve()),
        "@TOP@": TOP_MODULE,
        "@LANE@": LANE_MODULE,
        "@LANES@": str(LANES),
        "@TOP_DIVIDER@": tcl_word(spef_divider(top_spef)),
        "@LANE_DIVIDER@": tcl_word(spef_divider(lane_spef)),
        "@TOP_SPEF@": tcl_word(top_spef.resolve()),
        "@LANE_SPEF@": tcl_word(lane_spef.resolve()),
        "@SDC@": tcl_word(inputs.sdc.resolve()),
        "@LANE_SDC@": tcl_word(inputs.lane_sdc.resolve()) if inputs.lane_sdc else "{}",
        "@HELPER@": tcl_word(HELPER),
        "@ANALYSIS@": "1" if analysis else "0",
        "@MAP_LANE_PINS@": "1" if inputs.map_lane_pins else "0",
        "@CLOCKS@": "1" if clocks else "0",
        "@SLEW_LIMIT@": "{}" if limit is None else str(limit),
    }
    text = PROCS + SESSION
    for key, value in fills.items():
        text = text.replace(key, value)
    return text


def manifest(inputs, mode, corner, script):
    cells, macros = libraries(corner)
    files = {str(path.resolve()): sha256(path) for path in inputs.files(corner) + cells + macros}
    files["script"] = hashlib.sha256(script.encode()).hexdigest()
    files["mode"] = mode
    return files


class Session:
    def __init__(self, folder, mode, corner):
        self.folder = Path(folder)
        self.mode = mode
        self.corner = corner
        self.seconds = None
        self.status = None

    @property
    def log(self):
        return self.folder / "session.log"

    def prepare(self, inputs, analysis, clocks, limit):
        self.folder.mkdir(parents=True, exist_ok=True)
        for old in ("session.log", "paths.txt", "crossings.txt", "annotation.txt", "clock_pins.tsv",
                    "clock_slew.tsv", "inputs.json"):
            (self.folder / old).unlink(missing_ok=True)
        script = session_script(inputs, self.mode, self.corner, analysis, clocks, limit)
        (self.folder / "session.tcl").write_text(script)
        self.inputs = manifest(inputs, self.mode, self.corner, script)

    def run(self, timeout):
        environment = dict(os.environ, SIGNOFF_MODE=self.mode, SIGNOFF_CORNER=self.corner,
                           SIGNOFF_ROLE=ROLES[self.corner])
        start = time.monotonic()
        with open(self.log, "w") as log:
            process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", "session.tcl"], cwd=self.folder,
                                       stdout=log, stderr=subprocess.STDOUT, env=environment)
            try:
                self.status = process.wait(timeout=timeout * 60)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                self.status = "timeout"
        self.seconds = time.monotonic() - start
        if self.status == 0:
            (self.folder / "inputs.json").write_text(json.dumps(self.inputs, indent=1))
        return self


def run_sessions(sessions, jobs, timeout):
    if not 1 <= jobs <= 4:
        raise CannotRun("--jobs must be 1 to 4")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda session: session.run(timeout), sessions))


def is_current(folder, inputs, corner, analysis, clocks, limit, mode):
    """True where a finished session in folder read exactly these inputs with this script."""
    try:
        recorded = json.loads((Path(folder) / "inputs.json").read_text())
    except (OSError, ValueError):
        return False
    script = session_script(inputs, mode, corner, analysis, clocks, limit)
    return recorded == manifest(inputs, mode, corner, script)


# reading a session's log

class Facts:
    def __init__(self, session):
        self.session = session
        self.problems = []
        self.notes = []
        self.groups = []
        self.rows = []
        self.crossings = []
        self.blackboxes = {}
        self.stage_times = {}
        self.lane_sdc = []
        self.clocks = {}
        self.annotation = None
        self.mapped_pins = []
        self.read()

    def read(self):
        session = self.session
        if session.status == "timeout":
            self.problems.append("timed out")
        elif isinstance(session.status, int) and session.status < 0:
            self.problems.append(f"sta crashed (signal {-session.status})")
        elif session.status not in (0, None):
            self.problems.append(f"sta exited with {session.status}")
        try:
            lines = session.log.read_text(errors="replace").splitlines()
        except OSError:
            self.problems.append("no log")
            return
        stage = None
        warnings = {}
        done = False
        for line in lines:
            if line.startswith("@@ "):
                fields = line[3:].split("\t")
                kind = fields[0]
                if kind == "stage":
                    stage = fields[1]
                    self.stage_times[stage] = int(fields[2])
                    done = done or stage == "done"
                elif kind == "error":
                    self.problems.append(f"error in {stage}: {fields[1]}")
                elif kind == "blackbox":
                    self.blackboxes[fields[1]] = int(fields[2])
                elif kind == "missing_lane":
                    self.problems.append(f"g_lane[{fields[1]}].u_lane is missing from the top's netlist")
                elif kind == "unlinked_lane":
                    self.problems.append(f"g_lane[{fields[1]}].u_lane is not linked to the lane's netlist")
                elif kind == "stray_lane":
                    self.problems.append(f"{fields[1]} is a copy of {LANE_MODULE} outside g_lane[0..{LANES - 1}]")
                elif kind == "lanes":
                    self.lanes = int(fields[1])
                elif kind == "leaves":
                    self.leaves = int(fields[1])
                elif kind == "lane_sdc":
                    self.lane_sdc.append(fields[1:])
                elif kind == "clock":
                    self.clocks[fields[1]] = fields[2]
                elif kind == "group":
                    self.groups.append(fields[1:])
                elif kind == "worst":
                    self.rows.append(fields[1:])
                elif kind in ("into", "out_of"):
                    self.crossings.append([kind] + fields[1:])
                elif kind == "annotation":
                    self.annotation = {fields[i]: int(fields[i + 1]) for i in range(1, len(fields), 2)}
                elif kind == "lane_pins":
                    self.lane_pins = (int(fields[1]), int(fields[2]))
                elif kind == "view_arcs":
                    self.notes.append(f"{fields[1]} set_disable_timing commands on a lane's view left out")
                elif kind == "mapped_pin":
                    self.mapped_pins.append(fields[1:])
                elif kind == "clock_slew":
                    self.clock_slew = (int(fields[1]), float(fields[2]), float(fields[3]))
            elif line.startswith("Warning") or line.startswith("Error"):
                if stage == "link" and re.search(r"module (\S+) not found", line) and \
                        PHYSICAL_ONLY.match(re.search(r"module (\S+) not found", line).group(1)):
                    continue
                warnings.setdefault(stage, []).append(line)
        if self.problems and self.problems[0].startswith("sta crashed"):
            self.problems[0] += f" in stage {stage}"
        errors = [problem for problem in self.problems if problem.startswith("error in")]
        if errors and self.session.status == 1:
            self.problems.remove("sta exited with 1")
        if not done and not self.problems:
            self.problems.append(f"the log ends in stage {stage}")
        for ref, count in self.blackboxes.items():
            if PHYSICAL_ONLY.match(ref):
                self.notes.append(f"{count} physical-only {ref} left out (no Liberty view, no logic)")
            else:
                self.problems.append(f"{count} instances of {ref} are not linked")
        later = []
        for stage_name, found in warnings.items():
            if stage_name in READ_STAGES:
                kinds = {}
                for text in found:
                    kinds.setdefault(text.split(":")[0], []).append(text)
                for kind, texts in kinds.items():
                    more = f", the first: {texts[0]}" if len(texts) > 1 else f": {texts[0]}"
                    self.problems.append(f"{len(texts)} x {kind} while reading ({stage_name}){more}")
            else:
                later += found
        for text in sorted(set(later)):
            self.notes.append(f"{later.count(text)} x {text}")
        self.read_annotation()

    def read_annotation(self):
        path = self.session.folder / "annotation.txt"
        if "sdc" not in self.stage_times:
            return
        if self.annotation is None:
            self.problems.append("the parasitic annotation could not be counted")
            return
        if self.annotation["unannotated"]:
            self.problems.append(f"{self.annotation['unannotated']} loaded drivers without parasitics (see {path})")
        if self.annotation["partial"]:
            self.problems.append(f"{self.annotation['partial']} drivers with parasitics on part of their net "
                                 f"(see {path})")
        if self.annotation["unloaded"]:
            self.notes.append(f"{self.annotation['unloaded']} drivers that reach no other pin have no parasitics")

    @property
    def failed(self):
        return bool(self.problems) or any(float(group[2]) < 0 for group in self.groups)


# printing

def ps(text):
    return f"{float(text):,.1f}"


def print_session(facts):
    session = facts.session
    minutes = f"{session.seconds / 60:.1f} min" if session.seconds is not None else "reused"
    print(f"\n{session.mode} {session.corner}  ({session.folder}, {minutes})")
    times = facts.stage_times
    if {"parasitics", "sdc", "analysis"} <= set(times):
        end = times.get("done", max(times.values()))
        print(f"  minutes: reading {times['sdc'] / 60:.1f}, constraints {(times['analysis'] - times['sdc']) / 60:.1f}, "
              f"analysis {(end - times['analysis']) / 60:.1f}")
    if hasattr(facts, "leaves"):
        print(f"  {facts.leaves:,} leaf cells, {getattr(facts, 'lanes', 0)} lanes linked")
    for row in facts.lane_sdc[:1]:
        print(f"  lane constraints under each lane: {row[1]} commands applied, {row[2]} left out ({row[3] or 'none'})")
    if facts.groups:
        print(f"  {'check':<6} {'group':<14} {'worst ps':>10} {'TNS ps':>12} {'failing':>8}")
        for (side, group, worst, total, count), path in zip(facts.groups, facts.rows):
            check = "setup" if side == "max" else "hold"
            print(f"  {check:<6} {group:<14} {ps(worst):>10} {ps(total):>12} {int(count):>8,}")
            if float(worst) < 0:
                print(f"         worst: {path[2]} ({path[4]}) -> {path[3]} ({path[5]})")
    if facts.crossings:
        for kind in ("into", "out_of"):
            for side in ("max", "min"):
                rows = [row for row in facts.crossings if row[0] == kind and row[1] == side]
                check = "setup" if side == "max" else "hold"
                label = "into the lanes" if kind == "into" else "out of the lanes"
                print(f"  worst {check} paths {label}:")
                for _, _, slack, start, end, launch, capture in rows:
                    print(f"    {ps(slack):>10} ps  {start} ({launch}) -> {end} ({capture})")
                if not rows:
                    print("    none")
    for name, *loads in facts.mapped_pins:
        arrivals = ", ".join(f"{loads[i]} {loads[i + 1]} / {loads[i + 2]} ps"
                             for i in range(0, len(loads), 3))
        print(f"  reference {name} read as {loads[0]}; leaf inputs behind it, late / early arrival: {arrivals}")
    for note in facts.notes:
        print(f"  note: {note}")
    for problem in facts.problems:
        print(f"  FAIL: {problem}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    add_input_arguments(parser)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--out", default=str(BUILD / "flat"))
    args = parser.parse_args()
    try:
        modes = pick(args.modes, MODES, "mode")
        corners = pick(args.corners, CORNERS, "corner")
        inputs = Inputs(args)
        inputs.check(corners)
        limit = slew_limit([inputs.sdc, inputs.lane_sdc])
        sessions = []
        for mode in modes:
            for corner in corners:
                session = Session(Path(args.out) / mode / corner, mode, corner)
                session.prepare(inputs, True, mode != "shift", limit)
                sessions.append(session)
        print(f"flat timing of {TOP_MODULE} with {LANES} copies of {LANE_MODULE}, {len(sessions)} sessions, "
              f"{args.jobs} at a time")
        print(f"  lane {inputs.lane_netlist}, {inputs.lane_spef}")
        print(f"  top  {inputs.top_netlist}, {inputs.top_spef}")
        print(f"  constraints {inputs.sdc}" + (f", and {inputs.lane_sdc} under each lane" if inputs.lane_sdc else ""))
        sys.stdout.flush()
        run_sessions(sessions, args.jobs, args.timeout)
    except CannotRun as error:
        print(f"FAIL: flat timing can't run: {error}")
        print("0 passed, 1 failed")
        return 1
    results = [Facts(session) for session in sessions]
    for facts in results:
        print_session(facts)
    failed = [facts for facts in results if facts.failed]
    print()
    for facts in failed:
        reasons = list(facts.problems)
        for side, check in (("max", "setup"), ("min", "hold")):
            slacks = [float(group[2]) for group in facts.groups if group[0] == side]
            if slacks and min(slacks) < 0:
                reasons.append(f"{check} slack {min(slacks):,.1f} ps")
        print(f"FAIL: {facts.session.mode} {facts.session.corner}: {'; '.join(reasons)}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
