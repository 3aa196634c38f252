Route-11: route-10's routed top through the new repair stage
=============================================================

Route-11's top is route-10's detailed route (``5_2_route.odb``, the sources of 40e46e7) taken through the
repair stage of 706f7c5. Its lane is route-9's, which the same stage rebuilt byte for byte.

Repair stage
------------

Route-10's sign-off missed setup by 60.1 ps on ``exp_tready``, through five hold buffers that earlier repairs
had put on the port's net, and slew by 29.1 ps at the input buffer of ``scan_in[42]``. The stage repaired slew
and hold only, and its swap walk went on through a lane into lane 4's LCLK_F trunk. It now has three more
steps, all timed on the extracted wires:

- In the f200 session, hold buffers (``hold*``) on paths with less than 10 ps of setup slack are taken off one
  at a time. A buffer stays off where hold through its loads keeps 25 ps, the global route's margin, and
  is put back otherwise. The margin covers the shift session that follows, whose budgets from the scan clock
  read about 22 ps tighter on route-10's top ports, and which repairs hold again.
- Drivers over the slew limit are sized up among the kit's buffers and inverters of their flavour, to the first
  size under the limit less 5%. repair_design judges each net on the placement estimate, which read the
  ``scan_in[42]`` buffer under the limit.
- A swap for hold must keep its output nets' slew under the limit less 5%, or no worse than before, and the
  swap walk stops at a lane or a macro instance.

Both new netlist steps run after the incremental global route starts, so that it reroutes their nets, and
before the placement estimate. The first f200 session removed the buffers under the estimate and stopped in
repair_design on EST-0104 (inconsistent parasitics state), which the new order avoids. One more attempt
stopped in the lane's stage, where a second make, of the lane's GDS, had started the same stage beside the
first and both wrote its SPEF (STA-1670, a syntax error); it was started again alone. A probe on route-10's
routed database read the path first: without the five buffers, setup went from -78.6 to +63.0 ps at SS and
hold at FF in f200 from +88.0 to +30.7 ps.

The stage on route-10's detailed route, both corners in each session::

    session   cells swapped   sized for slew   hold buffers removed   buffers added          nets routed again
    f200      61              5                5 (all on exp_tready)  12 slew, 2 hold        41
    shift     117             0                -                      48 hold                397
    f100      0               0                -                      0                      0

    session   before                                       after
    f200      CCLK -78.6 ps at SS on 247 endpoints         CCLK +57.9 ps at SS, LCLK_F +49.8 ps
              hold -8.9 ps at FF                           hold +5.1 ps at FF
              10 pins over the slew limit at SS            none over
    shift     hold -21.4 ps at SS, -37.1 ps at FF          hold +24.1 ps at SS, +0.9 ps at FF
    f100      CCLK +57.9 ps, hold +5.1 ps at FF            unchanged

The router left no violation after any session. The shift session put no buffer back on ``exp_tready``. No
clock cell was swapped (route-10's f200 session had swapped ``lclk_f_lane4``). The three lanes whose outputs
drive nets over the slew limit are left to repair_design, after which the stage reads no pin over the limit.
The stage took 1,088, 1,122 and 194 s at 8 threads.

The lane's stage ran again on route-9's lane, since the common scripts changed. It made the same swaps in every
session and sized nothing, and its final database, netlist and DEF and its three timing views were byte for
byte those of route-9. Its GDS, streamed again from that DEF, has another checksum, so the lane's complete
sign-off ran again on it: SIGNOFF PASS, 27 checks passed and 7 not applicable, in 2,575 s at 4 jobs.

Sign-off
--------

``signoff run signoff/sheriff_rtm.toml -j 7 --record`` ran on route-11's top, the first complete run of the top,
with the pending list of route-10 in place::

    pass     lock, size, equiv (6 items), design, structure, bench (19), coverage, rtl (6), gatesim (24),
             mutants (survivors 11, 21 and 25, as in route-10), lvs, grid, parasitics, corners, placement,
             power (266.3 mW, an estimate on the macros' typical-only views), crossings (8), exceptions (3),
             constrained (26), macros (15), ir (1.529%), routing (5), levels, goals
    fail     slack (63 of 64), electrical (19 of 20), drc (3 of 4): each only on its route-10 pending row
    fail     clocks (17 of 21): port skew at TT and FF, below
    open     sdc (29 of 33): its two 'tool:' rows, tried again, with the same result
    n/a      frozen, antenna, rebuilt, faults, record (16 figures written to runs/signoff.csv)

    SIGNOFF FAIL sheriff_rtm (not signed off): 24 passed; failed: drc, slack, clocks, electrical; open: sdc

It took 8,735 s. The constraint audits of the three modes ran one after another at SS (about 20 to 35
minutes each), and the clocks, sdc, constrained and exceptions checks reported only after them.

Slack and electrical pass every item and fail only on their route-10 pending rows, and DRC passes on its
sampled windows (467 of 2,332, no class of error beyond a stock block's) and fails only on its row, so the
three rows are removed. The run therefore cannot end SIGNOFF PASS, and the next complete run is judged
without them. Timing at sign-off::

    mode    SS setup     FF hold     worst setup path
    f200    +49.8 ps     +7.2 ps     lane 0 (LCLK_F) to scan_out[5], 100 ps output budget
    f100    +51.8 ps     +7.2 ps
    shift   +4,613 ps    +1.9 ps     hold: u_reg_port.reg_rdata[26] to reg_rdata[26]

``exp_tready`` is no longer among the worst paths, and the worst slew at SS is 309.0 ps (``input20301/Y``,
another port buffer), under the 320 ps limit.

``clocks`` fails on one port register in f200 and f100::

    fail port_skew/f200/TT/CCLK: 0.047415 ns (at most 0.044444), u_hist.pick_bin_q[1]$_DFF_P_/CLK at 0.5916,
         mean 0.5442; 1 of 251 port registers over
    fail port_skew/f200/FF/CCLK: 0.053672 ns (at most 0.044444), u_hist.pick_bin_q[1]$_DFF_P_/CLK at 0.5112,
         mean 0.4575; 1 of 251 port registers over

The register is the last flop of the top chain to ``scan_out[65]``, which outside shift carries a 100 ps
output budget, so the check counts it among the port registers. It is within the bar at SS. Ending that chain
on a register nearer the mean arrival, or hanging this one on an earlier leaf of the histogram's tree, would
clear it; either is a change of the routed database, which this run did not make. The row
``sheriff_rtm:clocks:port_skew/*`` holds it.

The project's own checks on route-11's top: scan shift passes all 68 chains, the four-state simulation passes
with 101 control outputs, slvt_share.py gives 6.5% of 408,596 cells, and utilization.py gives 48.9% at the top
(a miss against 52%) and 62.4% in the lane. clock_tree.py reused the flat sessions below and read route-10's
figures again, since the repair stage changed no clock cell: CCLK skew 140.6 ps at SS and 112.7 ps at FF,
insertion 789.7 ps at SS, lane clocks 878.9 to 941.1 ps at SS (met at FF), each lane's own skew 41.8 ps.
The hand-off views (``make handoff``) were written from route-11's databases. The routed top's picture is
route-10's, which route-11 keeps but for the repair stage's cells.

Flat timing
-----------

flat_timing.py ran on the two complete runs' netlists and parasitics, one session at a time (about 14 minutes
each). It meets setup in every mode. In f200 and f100 it misses hold on the descriptor inputs into the lanes'
capture registers, as route-10 and route-7 did::

    f200   hold -35.5 ps at SS (1,262 endpoints), -40.5 ps at FF (3,551)
    f100   hold -39.3 ps at SS (1,864 endpoints), -43.0 ps at FF (4,230)
    shift  hold -163.9 ps at SS (631 endpoints), -153.7 ps at FF (634)

The shift session, like route-10's (-163.7 ps), applies none of the lane's constraints under the lanes. That
part is sound: in shift the lane's SDC has no exception, since its crossings are bounded only in f200 and
f100, and the 31 commands left out are its clocks, uncertainty,
derates, port delays, drivers and loads, and the case analysis and bounds on its ports (``lane_id`` and the
resets), whose places the top's own constraints and paths take. The misses come from the clocks.

In shift, SCLK reaches a lane's CCLK registers through the top's CCLK trunk and the lane's ``cclk`` pin, and
its lane-clock registers through the top's scan clock trunk, the lane's ``sclk`` pin and its test mux. The
lane's own sign-off times shift with both pins on one edge, and its shift repair buffered its crossings to
that. At the top the scan clock trunk, balanced at its root on the mean over the lanes at placement, reaches
the west lanes' ``sclk`` pins well after the CCLK trunk reaches their ``cclk`` pins (latest arrival at SS, in
the repair stage's timing on route-10's routed database; route-11's clock-tree figures equal route-10's)::

    lane   cclk pin   sclk pin   sclk later by
    0      579.8      714.7      134.9 ps
    1      576.2      709.3      133.1
    2      595.4      712.2      116.8
    3      593.4      721.0      127.6
    4      606.9      644.1       37.2
    5      603.1      629.8       26.7
    6      614.4      631.2       16.8
    7      614.4      636.2       21.8

Past its centre buffers, the scan clock trunk's west stages take 104 to 111 ps each at SS in the flat
session, and its east stages 72 to 85 ps. Each trunk also carries its own 5% derate past the root mux. The
worst path runs from lane 0's ``u_fifo_0.rd_gray[3]`` (CCLK side) through the eight hold buffers of the
lane's own repair to ``u_fifo_0.g_ptr_sync[3].u_rd_to_wr.u_cell_0/D`` (lane-clock side). That input is a
functional crossing, which a scan flop does not take while ``scan_en`` is high, but the kit's scan flop
views carry one hold check on D with no condition besides those for SE low, and the project has no exception
for it. A few misses lie on
chains: ``scan_in[28]`` and ``scan_in[29]`` into lane 3's first lane-clock flops, -38.4 and -36.3 ps at FF
(-20.7 ps at SS), paths that the top's sign-off does not time because the lane's views carry no SCLK arcs.

The cure is a scan clock trunk balanced lane by lane to the CCLK trunk at each lane's pins, as the CCLK
trunk's branches are, which needs the top's tree stage again; it was not started in this run.

Not run or not finished
-----------------------

- The top has not passed a complete run: this one was judged against route-10's pending rows, and clocks
  fails on the port register above.
- The scan clock trunk was not rebalanced (Flat timing), and the descriptor hold misses of flat timing stand.
- DRC ran on the deck's sample of 467 of the die's 2,332 windows, not on all of them.
- The routed top's picture was not drawn again.
