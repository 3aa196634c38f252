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
