Route-7: route-6's top signed off in groups, the clock trees measured, and the fixes that they called for
==========================================================================================================

Route-6's top
-------------

Route-6's top (flow of commit eaee946 against route-6's lane) had been routed to its GDS with 18 router
violations and had no sign-off run. Its build folder was copied, and ``signoff run signoff/sheriff_rtm.toml``
ran on the copy (commit 4ca13e5) in four groups side by side, each with its own output folder: timing
(parasitics, corners, slack, electrical, clocks), constraints (sdc, constrained, exceptions), layout
(placement, grid, power, macros, IR drop, routing, antenna) and function with logic and project (lock, size,
structure, design, equiv, rtl, bench, coverage, gatesim, crossings, mutants, goals, levels, record, frozen,
rebuilt, faults). DRC and LVS did not run: the lane's DRC alone took 2,966 s, and the top's decks need the
machine to themselves for longer than this session had beside its builds. The results::

    pass     lock, size, design, structure, equiv (6 items), crossings (8), bench (19 runs), coverage, rtl
             (6 items), gatesim (24 runs), mutants (survivors 11, 18, 21 and 25 of the all-modules draw, as
             in route-5), goals, record, grid, placement, power (266.0 mW, an estimate on the macros'
             typical-only views), macros, ir (1.527% on VDD), parasitics, corners, constrained (26 of 26),
             exceptions (3 of 3)
    open     slack (56 of 63 items), electrical (10 of 19), routing (3 of 6: the 18 router violations),
             levels (the lane's report says FAIL), sdc (29 of 33: its two 'tool:' rows, tried again)
    fail     clocks, only on its pending row: every item passes, route-5's clock-pin slew at TT among them
             (the register clock's split leaves, eaee946), and the row is removed
    n/a      antenna, frozen, rebuilt, faults

The constraints group took 8,751 s and the timing group 8,668 s, most of both in the clocks and sdc checks'
sessions.

The misses::

    setup/f200,f100/SS    -5.6 ps, exp_tready to the export stage's clock gate enable, through 4 hold
                          buffers on the input
    output_setup/SS       -18.3 ps, scan_out[1] from lane 0, in f200 and f100 (global route had read
                          -108.2 ps)
    hold/all modes/FF     -4.7 ps on 5 endpoints, the export stage's skid register to record stage 4's
                          scan input (a chain hop between two clock branches)
    slew                  20 pins over 320 ps at SS and 1 at TT and FF, worst 445.3 ps at the port buffer
                          of a lane scan output (route-5: 81 pins, worst 555.5 ps)

Route-5's setup miss on a lane's hist_valid (-33.7 ps) and its shift hold misses on the register port are
gone. The IR split (``ir_split.py``) on the lane's route-6 run and this layout group passed: 0.349% in the
lane and 1.527% at the top, 1.876% together.

Flat timing and the clock trees
-------------------------------

``flat_timing.py`` ran on the lane's route-6 run and the top's timing group in every mode at SS and FF (six
sessions of about 16 minutes, two at a time), its first run in f100 and shift::

    f200  SS   setup CCLK -28.2 ps (122 endpoints, lane scan outputs to the ports); hold LCLK_F -70.2 ps
               (2,206 descriptor-input endpoints)
    f200  FF   hold CCLK -9.1 ps (137, export outputs); hold LCLK_F -67.1 ps (3,059)
    f100  SS   setup CCLK -28.2 ps; hold LCLK_S -80.7 ps (2,396)
    f100  FF   hold LCLK_S -73.5 ps
    shift SS   hold SCLK -185.6 ps (544 endpoints, inside the lanes, such as lane 4's
               u_lclk_counters.ack_toggle to its synchronizer)
    shift FF   hold SCLK -183.2 ps (1,344)

``clock_tree.py`` then measured the trees from those sessions in f200 and f100 (it takes no shift)::

    CCLK over the block   skew 140.8 ps at SS, 105.0 at FF (target 100); insertion 767.8 ps at SS (595)
    CCLK, top registers   631.4 to 760.2 ps at SS; macros 627.0 to 675.4; lanes' registers 681.5 to 767.8
    LCLK_F per lane       skew 49.3 ps at SS (target 80, met); insertion 799.7 (lane 2) to 931.2 ps
                          (lane 0) at SS, against 714
    LCLK_S per lane       insertion 795.4 to 944.7 ps at SS

The descriptor hold misses follow the lane clocks' spread: flat timing counts the descriptors from the mean
arrival over all eight lanes' capture registers, and lane 0's captured 134 ps after the reference register in
lane 4. The tree builder had given the eight lane pins of LCLK_F a tree whose pins read 288.4 to 378.9 ps
(probe on the tree-stage database, SS, placement parasitics), lanes 2 and 5 first, 0 and 7 last. The shift
misses come from the scan clock, which had no tree: each lane is timed alone with SCLK on its sclk and cclk
pins at once, but at the top the lanes' sclk pins saw it from 259.8 to 687.9 ps, against 569.0 to 585.4 ps at
their cclk pins, which receive it through the CCLK root mux and trunk.

Fixes
-----

- Shift timing in the flow (a016df8). OpenSTA passes no rising edge through a clock gate whose SE is held at
  1, so in the flow's shift sessions every register behind a gate (most of the lane's FIFO storage) was
  unclocked, and the SDC's mean SCLK arrival was taken over the others. On route-6's lane at global route the
  path that sign-off failed by 23.0 ps at SS (``scan_in[5]`` to a FIFO row) was unconstrained. The flow's
  sessions now have the SDC hold the scan flops' SE pins instead of ``scan_en`` (sign-off keeps the port), and
  the same path reads -9.2 ps there against the register that sign-off chooses. ``hold_shift_ports``, which
  had held the scan ports against the earliest and latest registers to cover the unmatched mean, is removed.
- Lane shift budgets (505dd4d). With the gated registers timed, the tree stage's shift repair put 1,276 hold
  buffers on the core side's outputs, most by the north edge's corners, and the first global-route session
  stalled in its last incremental route (33 minutes, stopped); a probe of that tree-stage database read 65 of
  overflow there after five extra router passes. The sign-off reference register sits at the lane's mean SCLK
  arrival, which the lane-clock registers behind the test mux pull late (at FF in route-6, 54.8 ps after the
  core clock's mean), while the top captures these outputs on its core clock tree. The core side's outputs
  now count 50 ps of the outside's delay as their minimum in shift (SDC and the lane's port budgets), and the
  tree stage's shift repair added 108 buffers.
- Lane margins (a016df8): setup 40 ps (route-6: +10.5 ps at global route, -17.4 ps at sign-off), hold 10 ps
  (sign-off was 8.4 ps worse than the estimate), slew 20%.
- Top lane trunks (c8ace72, 63525ec): LCLK_F, LCLK_S and the scan clock are built as the CCLK trunk is, a
  balanced binary tree along the channel to the eight lane pins, and the scan clock's trunk is delayed at its
  root until the lanes' sclk pins meet their cclk pins in shift. On route-6's placed top (SS, placement
  parasitics) the LCLK_F pins then read 344.1 to 353.0 ps, and in shift the sclk pins 551.0 to 559.5 ps against
  571.6 to 588.0 ps at the cclk pins.
- Route repair (aeeea93): the nets whose guides pass within 3 um of a violation are routed again with the
  nets that it names; on route-6's top that takes 393 nets beside the 10 named.

Lane
----

The lane was rebuilt from its floorplan (``make lane``, 8 threads, commits up to 505dd4d; synthesis unchanged,
41,358 cells). A first attempt from commit a016df8 was stopped in its global route, as told above. Placement
reached +41.6 ps on CCLK and +142.1 ps on LCLK_F at SS. Hold repair after the tree added 2,822 buffers in
``f200`` (2,307 in route-6, at a 6 ps margin), 108 in ``shift`` and 4 in ``f100``. Global route's first
session repaired 29 slew nets, resized 54 cells for setup at the 40 ps margin and added 118 hold buffers; the
second, in shift, 5 more. Global route ended with no overflow, at this estimate::

    scene      CCLK     LCLK_F    LCLK_S    max_delay
    f200_ss   +40.7     +76.4     +557.9     +160.3
    f200_ff  +208.8    +274.7     +652.6     +416.8
    shift     hold +17.4 ps at SS and +10.0 ps at FF after the second session

Detailed route took 4,202 s at 8 threads (2,634 s at 10 in route-6), 20.0 GB at its peak, and ended clean after
8 passes::

    pass          0      1      2    3   4  5  6  7
    violations  26,165  3,878  2,822  124  5  1  1  0

The lane has 48,097 cells with 1,863 taps (46,234 besides them), 8,900.0 um2 and 62.5% utilization
(``utilization.py``). The views' mean clock arrivals are CCLK 193.6, LCLK_F 436.7 and LCLK_S 435.8 ps at SS,
145.2, 311.5 and 310.7 ps at TT, and 117.8, 240.7 and 239.9 ps at FF. On the final netlist the scan shift
simulation passed 8 of 8 chains (longest 1,990 flops, descriptors at random), the four-state check its 8
control outputs, and the clock-switch check 8 of 8 lanes (200 switches each, shortest phase 493 ps, slowest
switch 4.59 LCLK_S cycles, descriptor counts matching). The picture ``runs/rtm_lane_final.png`` is the final
stage's own, scaled to 900 pixels.

Lane sign-off
-------------

``signoff run signoff/rtm_lane.toml -j 3 --record`` ran beside the top's flow (5,669 s) and ended with
SIGNOFF OPEN::

    pass     lock, placement, size, structure, design, equiv, lvs, crossings, grid, routing, power
             (15.99 mW), bench (18 runs), parasitics, corners, ir (0.35% on VDD, 2.44 mV), coverage, rtl,
             drc, gatesim (24 runs), mutants, exceptions, constrained, sdc (32 of 32)
    open     slack (53 of 54 items), clocks (16 of 21), electrical (16 of 19)
    n/a      frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup is met in every mode (+30.3 ps at SS; route-6: -17.4 ps), hold in f200 and f100 at every corner, and
shift's output hold. The misses::

    hold/shift/FF        -1.9 ps on one endpoint, scan_in[4] to u_capture_0.out_beat0[6]/SI
    slew (all modes)     3 pins over 320 ps at SS, worst 349.8 ps at u_rec_builder.g_slot[3].data[124]/SI
    port_skew/SS/CCLK    46.0 ps against 44.4 on 1 of 1,879 port registers (u_rec_builder.g_slot[3].data[58]
                         at 270.3 ps, mean 224.3), in f200 and f100
    slew/TT (clocks)     77.8 ps against 60 on 10 of 14,988 clock pins (u_rec_builder.g_slot[3].data[139])

Every clock miss is in record slot 3, whose leaves the tree stage splits along the output edge and feeds the
copies from the leaf's own net. The rtl check, which had failed on route-6's netlist in one of its two runs,
passed. The mutants check passed with survivors 11 and 16 of the all-modules draw and 95, 98, 102 and 103 of
the control draw.

Top
---

The top was rebuilt on route-7's lane (``make top``, 8 threads, flow of commit 63525ec). The clock stage built
the three lane trunks, removed 6 of repair's buffers that had fed the lanes' sclk pins, and delayed the scan
clock's trunk by 9 buffers (the lanes' sclk pins at 511.7 ps against their cclk pins' 503.5 ps in shift, SS,
placement parasitics); the chains were restitched (3,345 hops between clock leaves before, 712 after). Hold
repair after the tree added 7,723 buffers in ``f200`` (8,006 in route-6), 821 in ``shift`` (881) and 1 in
``f100``. Global route's first session repaired 230 slew nets (399 buffers), setup at the 40 ps margin and
hold (19 buffers); the second, in shift, repaired hold before and after its full route (214 buffers in all)
and slew after each. Timing at the first session's estimate::

    scene      CCLK     LCLK_F    RCLK      max_delay
    f200_ss   -36.2     -38.2    +4767.0     +105.2
    f200_ff  +135.4    +101.4    +5047.6     +210.5
    shift     hold +26.6 ps at SS and +3.3 ps at FF after the second session

Each clock has one failing endpoint, a lane scan output on its way to the ports (``scan_out[0]`` from lane 0,
``scan_out[59]`` from lane 7); route-6 had read -108.2 ps on CCLK there and -18.3 ps at sign-off. The export
handshake's ready input, which missed by 5.6 ps at route-6's sign-off, reads +39.9 ps. Overflow was 377 in 294
gcells after the first session and 473 in 373 after the second (route-6: 366 in 280, then 429 in 351).

Detailed route ran at 8 threads beside the lane's sign-off and CI runs, first from 18:31 until that session's
end stopped it at its 62nd pass, and then again from the same global route (4,323 s). Its violations fell
from 15,391 after the first pass (15,192 in route-6) to 35 by the eleventh, and stood between 33 and 53 for the
remaining passes::

    pass          0      1     2    3   4   5   7  ... 11 ... 46 ... 63
    violations  15,391 1,717  741  123  93  86  40     35     53     33

All 33 are shorts on M6 in two spots near the lanes' north edge, by the channel between lanes 3 and 4: lane
3's north-east corner (x 518.8 to 522.6 um) and lane 4's north-west corner (x 535.5 to 539.3 um), both at y
112.2 to 112.8 um, where the top's wires of the lane register chain (``lreg_*``, ``lreg_rsp_*``) run into the
lanes' M6 blockage and over their supply straps. The route repair session routed again the 167 nets that the
report names (16) or whose guides pass within 3 um of a violation, and left 16 violations after 64 passes
(2,233 s), all at lane 3's corner: eight of lane 4's response data nets (``lreg_rsp_data[128]`` to ``[158]``),
each short to the lane's blockage and to VDD or VSS. Route-6's router had left 18 in the same place. The
shorts lie 3 um inside lane 3, on wires that enter the lane's M6 blockage from the channel. A probe of the
final database shows the crowding there: the register chain's 78 pins at each end of the lane's north edge sit
in its corners, so lane 3's response inputs (x 518.9 to 522.0 um, on M3 and M5 at the lane's top edge, y 115.8
um) lie under the histogram macro (x 512.4 to 545.6 um, from y 125.9 um), and the 10 um row channel between
them also carries lane 4's chain, the channel's power straps on M5 and M6 and the clock trunks. Moving the
chain's pins out of the corners, or the histogram macro off the channel, is the next change to try; neither
has been tried.

The routed top has 48,355 cells with 9,399 taps (38,956 besides them, 10,255 of them hold buffers), and its
utilization is 48.8% (``utilization.py``, as in route-6). SLVT cells are 6.6% of the block with eight lanes
(``slvt_share.py``). On the final netlists the scan shift simulation passed all 68 of the top's chains with the
lanes (and the lane's 8 again), and the four-state check passed with 101 control outputs at the top. ``make
handoff`` wrote the top's GDS, LEF, the three Liberty views, the SDC of each mode, both netlists and both SPEF
files. The picture ``runs/sheriff_rtm_final.png`` is the final stage's own, scaled to 1,400 pixels.

Top sign-off
------------

``signoff run signoff/sheriff_rtm.toml`` ran on the routed top (commit b21459c, whose bench has the lane's new
review cases) in four groups side by side, as for route-6, each with its own output folder (the timing and constraints
groups took about 10,700 s each)::

    pass     lock, size, structure, design, equiv (6 items), rtl (6), bench (19 runs), coverage (99.4% of
             lines, 98.4% of branches), crossings (8), gatesim (24 runs), mutants (26 of 30 and 20 of 20;
             survivors 11, 18, 21 and 25, as in route-6), goals, record, placement, grid, macros, power
             (266.4 mW, an estimate on the macros' typical-only views), ir (1.528% on VDD, 1.475% on VSS),
             parasitics, corners, constrained (26 of 26), exceptions (3 of 3), clocks (21 of 21: CCLK
             port-register skew 24.9 ps at SS, clock-pin slew 44.1 ps at TT)
    open     slack (58 of 63 items), electrical (10 of 19), routing (3 of 5: the 16 router violations and the
             8 shorts among them), levels (the lane's route-7 report says OPEN), sdc (29 of 33: its two
             'tool:' rows, tried again, with the same result)
    n/a      antenna, frozen, rebuilt, faults

The misses::

    output_setup/SS    -113.5 ps on scan_out[0] from lane 0, in f200 and f100 (global route had read -36.2 ps)
    hold/FF            -18.5 ps in every mode on 124 endpoints, record merge stage 5's outputs to stage 4's
                       skid registers (route-6: -4.7 ps on 5)
    slew               18 pins over 320 ps at SS, 4 at TT and 3 at FF in every mode, worst 635.4 ps at
                       scan_out[0]'s port buffer and 556.5 ps at scan_out[17]'s

The setup miss on ``exp_tready`` (-5.6 ps in route-6) is gone. The hold misses come from the clock: stage 5's
output registers take CCLK through the export side's gate branch at 389.4 ps, and stage 4's skid registers,
on the tree below lane 4's tap of the trunk, at 515.7 ps (FF). The scan output's setup miss and the slew
misses lie on the long wires from the lanes' scan outputs to their ports in the clock channel.

Flat timing and the clock trees on route-7
------------------------------------------

``flat_timing.py`` ran on the lane's route-7 run and the top's timing group (its parasitics, with the layout
group's netlist) in every mode at SS and FF, three sessions at a time, and ``clock_tree.py`` reused its f200
and f100 sessions::

    mode  corner  misses                                                         route-6
    f200  SS      setup CCLK -118.8 ps (scan_out[0]); hold LCLK_F -32.3 ps       -28.2; -70.2
                  (1,248 descriptor-input endpoints)
    f200  FF      hold CCLK -18.4 ps (140, record merge stage 5 to 4); hold       -9.1; -67.1
                  LCLK_F -35.1 ps (3,137)
    f100  SS      setup CCLK -118.8 ps; hold LCLK_S -20.6 ps (909)                -28.2; -80.7
    f100  FF      hold CCLK -18.4 ps; hold LCLK_S -21.3 ps (3,600)                -73.5 (LCLK_S)
    shift SS      hold SCLK -50.0 ps (214, inside lane 3's lane-clock counters)   -185.6
    shift FF      hold SCLK -74.0 ps (732)                                        -183.2

    tree                    route-7 at SS                                   route-6 at SS
    CCLK over the block     skew 186.8 ps (133.6 at FF), insertion 762.9    skew 140.8, insertion 767.8
    CCLK by part            top 625.8 to 739.5, macros 576.0 to 666.7,      top 631.4 to 760.2, macros
                            lanes 0 to 3 637.7 to 730.8, lanes 4 to 7       627.0 to 675.4, lanes 681.5 to
                            679.1 to 762.9                                  767.8
    LCLK_F per lane         skew 47.9, insertion 891.8 to 940.1             49.3, 799.7 to 931.2
    LCLK_S per lane         insertion 914.1 to 937.4                        795.4 to 944.7

The matched trunks cut the spread of the lanes' LCLK_F arrivals from 131 ps to 48 ps, and the descriptor
hold misses fell with it, from -70.2 to -32.3 ps at SS. The scan clock's trunk took shift hold from -185.6 to
-50.0 ps. The lane clocks' insertion did not fall, and CCLK's skew grew: lanes 4 to 7 take CCLK about 40 ps after
lanes 0 to 3, and the macros' clock pins as early as 576.0 ps. Every figure here rests on the macros' typical-only views
where a path touches them.

Not run on route-7
------------------

DRC and LVS of the top have not run since route-4. The top's sign-off ran in groups, and no complete run
exists.
