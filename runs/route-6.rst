route-6: both levels rebuilt with the fixes that route-5's sign-off called for
===========================================================================

Both levels were rebuilt with ``make lane`` (10 threads) and ``make top``, in the build folder of route-5,
from the sources of commit ba87ce6. Route-5 had used the scripts of commit 3d9b497; these changes came after
it, each from a miss of route-5's sign-off or a probe of its databases:

- RTL (b8e777c): the table pipeline keeps four copies of its read-source select, one for each quarter of the
  entry. As one register it drove 134 loads through a BUFx10, and 99 of them saw up to 467.6 ps of slew at SS
  against 320 ps.
- Shift ports (7ec7075): repair in shift holds the scan inputs against the earliest SCLK register and the
  scan and register-port outputs against the latest, 20 ps beyond the written minimum, since sign-off's
  reference register for SCLK sat on the ``cclk`` branch at 267.8 ps and the scan inputs' captures behind the
  test mux at 380.9 ps.
- Descriptor inputs (63047f5): the lane's first global-route session repairs them against the SDC's budget
  less 35 ps, as it does the chain outputs. Route-5 read them at +8.6 ps (the lane clock's worst) at that
  stage and at -23.6 ps at sign-off. A probe of route-5's final lane at FF in shift, with sign-off's
  parasitics, found the path from ``desc_valid[0]`` carrying four hold buffers (three from the tree stage's
  shift repair, one from global route's second session) and +44.8 ps of hold slack, so the flow's shift
  repair had over-delayed it by about 40 ps against sign-off's reference register.
- Record builder slot gates (fe02048, c0482c9, e71e986): the lane's tree stage hangs the four slot gates one
  level higher in the core clock tree and leaves them out of gate balancing. On route-5's final lane with
  sign-off's parasitics at SS, slots 0 and 2 had registers up to 308.0 and 293.8 ps (the CCLK mean over all
  5,025 registers was 245.8 ps, the port registers' 229.2 ps in sign-off's own measure), which the raise
  moves about 25 ps earlier. Balancing had put a buffer back in front of three of the raised gates.
- Electrical repair at global route (6bbff72): the functional session lifts the held inputs' case analysis
  around repair, as placement does, and each session repairs again after hold repair; the top repairs slew
  with a 15% margin, as the lane does. Route-5's top had 81 pins over the slew limit at SS, up to 555.5 ps
  behind shift hold buffers at a scan output's port buffer and 421.5 ps on scan inputs' port buffers.
- Top setup margin (c7755c2): 40 ps at the tree and global-route stages, in place of 10. Route-5's top, with
  its global-route estimate written as SPEF and compared by net with sign-off's extraction at SS (20,665
  nets), read nets of 10 to 50 fF at 1.00 of the estimate in sum but 1.22 at the 90th percentile; the
  histogram path that missed by 33.7 ps at sign-off stood at +17.5 ps on the estimate, 47 ps of it in
  arrival, most on two nets whose capacitance read 23% and 16% above it.
- Second global-route session at the top (76f20c4): hold is repaired again after the session's full route,
  which had taken shift hold at FF from +1.0 to -30.5 ps on 33 endpoints in route-5.

- Descriptor inputs in shift (d2ee7b1, 7bc1f43): both levels' shift mode holds the descriptor inputs by case
  analysis. A first attempt at this build, from commit 76f20c4, was stopped in its lane's global route, whose
  last incremental route had spent over 40 minutes in the router's maze stage. Its tree-stage database
  carried 4,127 hold buffers at the lane's inputs, 3,554 of them on the descriptor inputs (three or four a
  path, about 100 ps at SS), all from shift-mode repair: the descriptors reach only the data inputs of scan
  flops (940 SDFH/D endpoints, traced on that database in ``f200``), whose Liberty models keep their data
  checks whatever scan_en is, though the flops take their scan inputs while the chains shift. The scan
  shift benches now drive the descriptors at random twice a cycle; with them the lane bench passed 8 of 8
  chains on route-5's lane netlist and the top bench 68 of 68 on route-5's top and lane netlists. In the
  second attempt, shift-mode repair after the tree added 121 hold buffers in the lane, against 4,143 in the
  first, and global route ended at +59.5 ps on LCLK_F at SS (+8.6 ps in route-5).

- Scan order by clock leaf (ba87ce6): the clock stage of each level restitches the chains once the tree is
  built; each chain keeps its flops, its first and its last, and the flops between are ordered by the leaf
  buffer that clocks them. A probe of the first attempt's tree stage (placement estimates, FF, ``f200``,
  before repair) had counted 3,617 endpoints under the hold margin, 3,001 of them flops' scan inputs, and
  repair had added 9,080 hold buffers there. On route-5's tree-stage lane database the restitch cut the hops
  between leaves from 12,515 to 1,367 and the scan inputs under the hold margin from 2,568 to 115 (probe,
  placement estimates, FF, ``f200``). The second attempt was stopped two minutes into its detailed route to
  take this change, and the lane was rebuilt from its tree stage.

Route-5's top: the checks that had not reported
-----------------------------------------------

Before this build, ``signoff run signoff/sheriff_rtm.toml -j 4 --only clocks,sdc,constrained,exceptions``
ran on a copy of route-5's build folder (the top's routed layout with route-5's lane), in 7,557 s, beside the
lane's flow::

    pass     constrained (26 of 26), exceptions (3 of 3)
    fail     clocks (18 of 21): clock-pin slew at TT 111.3 ps on 37 of 5,518 pins in every mode
             (u_reg_port.host_wdata[29]), against 60 ps
    open     sdc (29 of 33): the descriptor inputs and the lanes' lane-clock scan outputs, the two 'tool:'
             rows of signoff/pending, tried again and failing as before

The clock-pin slew sits behind the register clock's last buffers, which drove up to 34 registers over 51 um
(commit eaee946 splits them as leaves are split). Port skew at the top passed at every corner.

Lane
----

The lane was rebuilt from its synthesis (41,358 cells) at 10 threads. Placement reached +41.6 ps on CCLK and
+142.1 ps on LCLK_F at SS. The tree stage raised the four slot gates, added 41 copies of leaf buffers and restitched the
chains: 12,496 hops between clock leaves before, 1,375 after. Hold repair after the tree added 2,307
buffers in ``f200`` (9,080 in the first attempt, 8,935 in route-5), 124 in ``shift`` (4,143 and 4,278) and
10 in ``f100``; global route added 52 in ``f200`` and the second session 1 in ``shift``. Global route ended
with no overflow and this timing at its estimate::

    scene      CCLK     LCLK_F    LCLK_S    max_delay
    f200_ss   +10.5     +59.9     +558.0     +160.9
    f200_ff  +201.6    +272.1     +652.8     +415.4
    shift     hold +26.1 ps at SS and +6.1 ps at FF after the second session

Detailed route took 2,634 s at 10 threads (3,972 s at 12 in route-5), 20.8 GB at its peak, and ended clean
after 6 passes::

    pass          0      1      2    3   4   5
    violations  24,786  3,792  2,673  137  7   0

The route has 369,191 um of wire and 590,004 vias, and the antenna check of the final stage found no
violation. The lane has 47,509 cells with 1,863 taps (45,646 besides them, against 57,157 in route-5),
8,856.1 um2, and 62.2% utilization (``utilization.py``, against 68.1%). The views' mean clock arrivals are
CCLK 193.4, LCLK_F 428.2 and LCLK_S 427.6 ps at SS, 145.2, 305.7 and 305.1 ps at TT, and 117.9, 236.7 and
235.9 ps at FF. Its LEF's pins and outline are those of route-5's.

On the final netlist the scan shift simulation passed 8 of 8 chains (descriptors at random, longest 1,990
flops) and the four-state check its 8 control outputs.

The lane's flow ran from the clock stage on with ``flow/lib/clock.tcl`` of commit ba87ce6. Commits 5e5d3bb
(the chain walk through buffers on scan hops) and eaee946 (name patterns for split leaves) change that file
without changing what it does to the lane: ba87ce6's walk stops with an error at a buffered hop, and it found
none, and the lane's leaves are split by the same pattern. The top's make ran with the lane's tree-stage
database held as up to date (``make top -o build/rtm_lane/4_1_cts.odb``), so that it did not rebuild the lane
for those edits.

Lane sign-off
-------------

``signoff run signoff/rtm_lane.toml -j 3 --record`` ran beside the top's flow (3,629 s) and ended with
SIGNOFF FAIL::

    pass     lock, placement, size, structure, design, equiv, lvs, grid, crossings, parasitics, corners,
             routing, bench (18 runs), power (15.96 mW), coverage, ir, drc, gatesim (24 runs), mutants,
             exceptions, constrained, sdc
    open     slack (44 of 54 items), electrical (16 of 19), clocks (18 of 21)
    fail     rtl, only on its pending row: every item passed, and the row is removed
    n/a      frozen, rebuilt, macros, antenna, levels, goals, faults, record

The descriptor inputs (-23.6 ps in route-5), the CCLK port-register skew (58.8 ps) and the table pipeline's
select net (99 pins over the slew limit) now pass. The misses::

    setup/f200,f100/SS   -17.4 ps on 15 endpoints, u_bins.urgent to u_bins.counts[45][0], through buffers of
                         66 and 50 loads; global route had read +10.5 ps for CCLK
    hold/f200,f100/FF    -2.4 ps on 2 endpoints, u_table_pipe.u2_time16[14] to u_rec_builder.g_slot[2].data[53]
    hold/shift           -23.0 ps (SS), -12.5 (TT), -10.7 (FF) on 2 to 4 endpoints, scan_in[5] to
                         u_fifo_0.g_row[4].stored[140]/SI
    output_hold/shift    -10.1 ps (SS) on 24 outputs (tbl_wdata[245] from u_table_pipe.w_entry_n[245]),
                         -6.3 (TT) on 36 and -6.7 (FF) on 57 (rec_data[173] from a slot register)
    slew (all modes)     3 pins over 320 ps at SS, worst 337.4 ps
    slew/TT (clocks)     68.2 ps on 2 of 14,988 clock pins (u_rec_builder.g_slot[3].data[139]), against 60

The record outputs' hold in shift is new: the slot gates now hang one level higher, so the slot registers
launch earlier against the SCLK reference register. The rtl check, which had failed in route-5's full run on
registers that it did not pair, passed all its items, so its pending row was removed and the complete run
repeated on the same layout and netlist (``-j 3 --record``, beside the top's detailed route). In that second
run every check read as in the first except rtl, whose register comparison failed: 8,027 of 14,964
registers, all through 93 registers of the RTL without a partner (the table pipeline's ``r2_source`` copies
among them) and 52 of the netlist (``u_fifo_0.rd_row[0]`` and others). One netlist has thus passed and failed
the check; it stands in signoff/pending as a 'tool:' row.

The clock-switch check passed 8 of 8 lanes of 200 switches on the final netlist (shortest phase 493 ps,
slowest switch 4.59 LCLK_S cycles, descriptor counts matching), as did the four-state check and the scan
shift simulation above.

Top
---

The top was taken from its synthesis against this lane's views at 10 threads (``make top -o
build/rtm_lane/4_1_cts.odb``), with the flow of commit eaee946. Placement read -43.1 ps on CCLK at SS on
6 endpoints. The tree stage restitched the chains (3,384 hops between clock leaves before, 717 after, 50
buffers on scan hops removed) and split the register clock's last buffers (three nets, 19, 10 and 9
registers over 30 to 120 um). Hold repair after the tree added 8,006 buffers in ``f200`` (8,435 in route-5:
at the top's 25 ps margin nearly every scan hop takes one, whichever leaf clocks it), 881 in ``shift`` and 20
in ``f100``.

Global route's first session repaired 256 slew misses (412 buffers) with the held inputs' cases lifted,
setup at a 40 ps margin (36 endpoints, 9 left), hold (896 buffers) and slew again (33 nets); the second
session, in shift, repaired hold before and after its full route (20 and 86 buffers) and slew after each.
Overflow rose to 366 in 280 gcells after the first session and 429 in 351 after the second (222 in 177 in
route-5). Timing at the first session's estimate::

    scene      CCLK     LCLK_F    RCLK      max_delay
    f200_ss  -108.2     -31.2    +4849.7      +89.3
    f200_ff   +99.0    +116.1    +5072.9     +186.7
    shift     hold +33.0 ps at SS and +25.2 ps at FF after the second session

The misses are lane scan outputs in ``f200`` (3 on CCLK, worst ``scan_out[1]`` from lane 0, and 1 on LCLK_F),
whose nominal 100 ps budget meets about 600 ps of top wiring from the lane's pin to the port, with a wire of
44.7 fF before the port buffer; in route-5 the worst scan output missed by 1.6 ps at sign-off. A trial of this
flow on route-5's lane views (commit 76f20c4, before the restitch and the held descriptors) had read +7.0 ps
on CCLK there, with the export handshake's ready input as its worst path.

Detailed route took 2,778 s at 10 threads, 10.3 GB at its peak, and stopped at its pass limit with 28
violations (15,192 after the first pass, 33 after the ninth; route-5 had ended clean after 9). The
route-repair session routed the 14 nets named in them again (1,835 s) and left 18: 17 shorts and one spacing
violation, all within 2 um of (536, 113) um, where the channel between lanes 3 and 4 meets the lanes' top
edge, on the register chain's nets between the lanes (``lreg_*``) and two repair nets. The final stage ran
(no antenna violation) and the GDS was streamed with the lanes' layouts; the route has 1,145,348 um of wire
and 462,680 vias. The top is therefore not clean, and its sign-off was not run on route-6 in this record.
The picture ``runs/sheriff_rtm_final.png`` is the final stage's own, scaled to 1,400 pixels.

The top has 48,097 cells with 9,399 taps (38,698 besides them, 9,909 of them hold buffers), 5,182.2 um2, and
48.8% utilization against 52% (``utilization.py`` fails on it, as on route-5). SLVT cells are 6.6% of the
block's 403,866 cells with the eight lanes counted (``slvt_share.py``; 495,221 cells in route-5). On the
final netlists, the scan shift simulation passed 68 of 68 chains with the descriptors at random, and the
four-state check its 101 control outputs.

After this record, the restitch procedures moved from the clock library to the scan library, where the
serpentine order that they use already lived, and that order now takes its clock driver from the same
procedure (no change in what they do: the restitch probe on route-5's tree-stage lane database read 12,515
hops before and 1,367 after again). Since every stage reads the scan library, the next ``make`` rebuilds both
levels from their floorplans.
