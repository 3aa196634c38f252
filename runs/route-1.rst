route-1: clock trees and routing of both levels, first pass
=============================================================

The flow was run with ``make lane-final`` at 8 threads on the RTL of place-3, with the clock, repair and
routing stages added since. The lane went through clock tree, repair after the tree in each mode, global route
and into detailed route. The top was placed, given its tree and routed globally against views of the lane
written from the lane's global-route database with estimated parasitics (not yet the routed lane's views), so
every top figure below is an estimate of that kind as well as resting on the macros' typical-only views.

Global route that did not converge
----------------------------------

The first global route of the lane ran for 35 minutes in FastRoute's maze stage without finishing. The cause
was in the scan stitching, not in the design: the serpentine sort put the position along a row ahead of the
row, so consecutive flops of a chain sat in alternate bands across the whole lane, and 14,958 scan wires ran
up to the lane's full height. With the sort mended, global route of the lane took 17 minutes, 9.5 of them in
pin access, and the placed CCLK slack rose from +7.6 to +23.6 ps.

A second fault of the same stage: ``scan_en`` is held by case analysis in every mode, so its slew was never
computed and repair left all 14,996 scan flops on one buffer (75 ns of slew once the case was lifted). Repair
now builds its tree with the case lifted (599 buffers in the lane).

Repair after the tree
---------------------

Repair runs in one session a mode, because the sign-off helpers measure mean clock arrivals on the session's
paths and would mix the clocks of several modes. A hold margin of 10 ps put a buffer on every scan path whose
two flops differed by more than about 5 ps in arrival. With 2 ps:

::

    lane hold buffers       margin 10 ps   margin 2 ps
    f200                        11,519         5,166
    shift                        4,293         4,244
    f100                            11            64

The shift figure comes from crossings between the core and lane clocks, which are ordinary paths on SCLK in
shift and whose two trees start at different pins.

The glitch-free mux registers had been moved by the tree builder behind the lane tree's insertion and missed
the half cycle from their falling edge to the gate by 146 ps (LCLK_F). They now stay on their gate's clock net.
Table macros joined to the nearest register leaf were clocked 240 ps after the lanes' registers at FF and
missed hold on the table inputs by 176 ps; joined at their lane's ``cclk`` pin they meet it with no delay
cells.

Lane results
------------

Global route of the lane, SS and FF, after repair with global-route parasitics::

    scene      CCLK     LCLK_F    LCLK_S    max_delay
    f200_ss    +0.3      +4.6     +559.0      +91.9
    f200_ff  +171.7    +237.5     +652.8     +417.7

The lane then has 53,421 cells (10,029 of them hold buffers), 9,430 um2 of cells and 66.2% utilization
against the starting 58%. Detailed route took 7,743 s at 8 threads and ended clean::

    pass         0        1       2      3     4     5     6    7 (stubborn tiles)
    violations   17,752   4,248   3,180  190   22    5     5    0

    wire length 381,674 um, 634,424 vias

Fill and the GDS followed (``runs/rtm_lane_final.png``); the fillers needed every threshold flavour, since a
gap takes the implant of its neighbours.

Lane sign-off
-------------

``signoff run signoff/rtm_lane.toml`` on the routed lane took 47 minutes and gave SIGNOFF FAIL with 20 checks
passed. DRC, LVS, the routing check, the grid, IR drop (0.36%, 2.5 mV, at 16.3 mW), power, equivalence, the
bench on the synthesized and final netlists (24 runs), coverage and mutants passed. The failures::

    structure    13 constant outputs: record bits 255 to 243, 0 by the record format (listed since)
    crossings    FIFO rows named g_row[k].stored in the netlist, not rows (entry mended since)
    rtl          1 of 15,001 registers: u_table_pipe.a_op[193], where synthesis folded a bit of FIFO 1's rows
                 that every written word holds constant
    slack        setup -14.4 ps on 9 rec_data outputs at SS; hold -4.3 ps (FF, 65 endpoints) in f200 and f100,
                 -60.2 ps in shift from scan_in to the first flops of the lane-clock chains
    clocks       CCLK port-register skew 52.0 ps against 44.4 ps; clock-pin slew 130 ps at TT on 74 pins
    electrical   51 pins over 320 ps of slew at SS; 5 scan_in ports with no buffer, since buffer_ports skips
                 inputs under case analysis
    record       no runs/signoff.csv row

The crossings and structure entries passed on a run of those two checks alone. The scan shift, four-state and
clock-switch checks passed on the routed lane's netlist (8 chains; 8 control outputs; 8 lanes of 200 switches).

The ECO stage (``flow/common/eco.tcl``) repairs one mode a session on the routed database with extracted
parasitics and routes again the nets whose pins changed or moved. Its first round, for shift, added 4 hold
buffers and touched 40 nets, but the incremental global route reported congestion (GRT-0116, now allowed) and
the detailed route that followed showed 885,224 violations at 30% of its first pass, so it was stopped. The
detailed route of a reloaded database evidently does not keep the untouched nets' routes; the next round must
route only the touched nets. The final database above does not contain any ECO.

Top results
-----------

The top's first global route stalled in maze routing as the lane's had. The lanes stood on the south core
edge, so the 4,128 descriptor port buffers and their hold repair were placed in the clock channel and the
channels beside the macros, and their wires ran back over the lanes on M7 to the lanes' south pins. The top now
has a strip of ten rows (2.7 um) under the lanes; the die is 1058.4 x 211.7 um. With the strip the descriptor
inputs meet setup before repair (LCLK_F +21.1 ps at SS in ``f200``), but hold repair at FF found them about
150 ps short and stopped at 22,282 buffers (RSZ-0060). The minimum of 40 ps counts from each lane's clock pin,
while the lane's own hold repair assumed data 40 ps after the mean arrival at its registers, 241 ps later at FF.
Sign-off holds the minimum to 40 ps as written, so the remedy lies in the lane: its capture registers on an
early branch of its tree, or a lane minimum counted from its clock pin. This top run did not go on.

The figures below are from the run before the strip.

The top's CCLK registers arrive at 906 ps on average at SS, against the insertion target of 595 ps. The trunk
to the lanes' pins takes about 570 ps, the lanes add about 200 ps of their own, and the tree builder delays the
top's register tree to match. After the repairs in each mode, at SS with placement parasitics::

    scene      CCLK     LCLK_F    LCLK_S    max_delay
    f200_ss  -136.4    -262.1               +59.6
    f100_ss   -47.5               +52.3     +59.5

The LCLK_F miss is on the 4,096 descriptor inputs of ``f200``. The specification leaves 30 ps outside the lane
for the port buffer and the wire from the die edge, but the lanes stand on the south core edge, so each port
buffer is placed in the nearest free row (37 ps of buffer and 41 ps of wire), and hold repair at FF adds delay
to the same paths (12,950 hold buffers in ``f200``, most of them there and on the scan paths). The CCLK miss is
``exp_tready`` into the export stage's clock gate, whose clock pin is ahead of its registers.

Not run or not met
------------------

- The top has no routed database or GDS from this pass, so its sign-off and the checks across the levels (flat
  timing, clock trees, IR split) have not run on final data.
- Clock targets: the top misses CCLK insertion (about 906 ps against 595). Skew was not measured on a routed
  layout.
- The descriptor budget split needs room for port buffers under the lanes and a smaller lane share.
- The lane's utilization after the tree and hold repair is 66.2%, above the starting 58%.
