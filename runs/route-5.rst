route-5: both levels rebuilt with trial-1's fixes and the changes that route-4's sign-off called for
====================================================================================================

The build machine was replaced again and its build folder lost. Both levels were rebuilt from a clean build
folder with ``make lane`` and ``make top``, the lane at 12 threads and the top at 12 (13 from its detailed route on), with the flow fixes of
trial-1 (commit f6cb4be) and these changes, each from a miss of route-4's sign-off:

- RTL (a3978dc): the record builder keeps a copy of its one-hot read pointer for each quarter of the record
  word. As one register it drove 240 select inputs through a buffer with 101 loads along the output edge, and
  the record outputs missed setup by 42.9 ps. The lane bench passed 18 of 18 runs on the changed RTL.
- Shift hold at the ports (a35500f): repair in shift holds the scan inputs and outputs, and the top's
  register port, 60 ps beyond their written minimum. Sign-off counts them from the SCLK register nearest the
  mean arrival, which in route-4's lane sat on the ``cclk`` branch at 151 ps, while the scan inputs' captures
  sat behind the test mux at 201 ps. The margin is the flow's own and never reaches a written SDC.
- Clock leaves (2f86192): the tree stage cuts each leaf whose sinks spread over more than 30 um into stretches,
  each driven by a copy of the leaf buffer at its centre. In route-4 the record builder's slot gates had
  leaves of 20 registers across 91 to 98 um, whose far clock pins saw up to 119.9 ps of slew at TT against
  60 ps. Probes on this build's first tree-stage database, at TT with placement estimates, counted 69 clock
  pins over 60 ps (worst 73.0 ps, the slot registers' latest arrival 195.1 ps); a 40 um span left none (worst
  57.7 ps, latest slot arrival 200.5 ps, 19 buffers), and the 30 um span taken left none either (worst
  50.6 ps, 199.1 ps, 42 buffers). The tree stage of the build itself added 40.
- Record outputs at global route (0266820): in the lane, the first global route session repairs the chain
  outputs against a budget 35 ps shorter than the SDC's, the gap that route-4 showed between this stage's
  estimate (-8.2 ps) and sign-off (-42.9 ps). The stage's report reads the written budget again.

Figures rest on the macros' typical-only views where the top is concerned, so those are estimates.

Lane
----

Synthesis gave 41,434 cells. Placement reached +10.2 ps on CCLK and +125.0 ps on LCLK_F at SS. Hold repair
after the tree added 8,935 buffers in ``f200``, 4,278 in ``shift`` and 21 in ``f100``; global route added 657
in ``f200`` and the second session 7 in ``shift``. Global route ended with no overflow. Timing at its
estimate::

    scene      CCLK     LCLK_F    LCLK_S    max_delay
    f200_ss   +10.2      +8.6     +558.7      +94.9
    f200_ff  +198.5    +231.5     +653.0     +415.2
    shift     hold +22.7 ps at SS and +6.0 ps at FF after the second session (-1.8 ps at FF before it)

A first run of the stage, without the shorter chain budget, had ended at -3.0 ps on one record output
(``u_rec_builder.read_slot[7]`` through a BUFx3 with 32 loads); with it, every CCLK path holds the written
budget by +10.2 ps or more.

Detailed route took 3,972 s at 12 threads, 22.4 GB at its peak, and ended clean after 15 passes::

    pass          0     1     2    3    4    5   6   7   8   9  10  11  12  13  14
    violations  28,893 5,835 4,529 565  192  130  96  57  57  11   2   1   8   8   0

The route has 394,733 um of wire and 661,021 vias. The lane has 59,020 cells with 1,863 taps, 9,696.3 um2,
and 68.1% utilization (``utilization.py``). The mean clock arrivals that the views carry are CCLK 198.3,
LCLK_F 425.7 and LCLK_S 426.4 ps at SS, 148.9, 303.1 and 303.8 ps at TT, and 120.9, 234.2 and 234.7 ps at FF.

The scan shift simulation passed all 8 chains on the final netlist (longest 1,990 flops), the four-state check
its 8 control outputs, the clock-switch check its 8 lanes of 200 switches, and the netlist bad cases each
failed as kept (``make netlist-cases``).

Lane sign-off
-------------

``signoff run signoff/rtm_lane.toml -j 3 --record`` ran beside the top's flow (commit 0266820, 97 minutes)
and ended with SIGNOFF FAIL::

    pass     lock, placement, size, design, structure, grid, equiv, lvs, crossings, routing, parasitics,
             corners, power (16.35 mW), bench (18 runs), ir (0.341% on VSS, 2.39 mV), coverage, drc,
             gatesim (24 runs), mutants, exceptions, constrained, sdc
    open     slack (49 of 54 items), electrical (10 of 19), clocks (14 of 21)
    fail     rtl (4 of 5 items)
    n/a      frozen, rebuilt, antenna, macros, levels, goals, faults, record

Against route-4, the record outputs now meet setup (-42.9 ps on 133 outputs there), and the clock pins over
60 ps of slew at TT fell from 91 (worst 119.9 ps) to 3 (66.1 ps). The misses::

    setup/f200/SS        -23.6 ps on 36 endpoints, desc_valid[0] to u_capture_0.active
    setup/f100/SS        -5.2 ps on 1 endpoint, u_table_pipe.u2_valid to u1_entry[124]
    hold/shift/SS,TT,FF  -70.5, -39.6, -25.2 ps on 3 endpoints, scan_in[5] to u_fifo_1.g_row[5].stored[148]/SI
    slew (all modes)     105 pins over 320 ps at SS, worst 467.6 ps; 99 are loads of u_table_pipe.r2_source[2]
                         through a BUFx10 with 134 loads
    port_skew/CCLK       58.8 ps at SS on 10 of 1,878 port registers (at most 44.4), 47.5 ps at TT on 1
    slew/TT (clocks)     66.1 ps on 3 of 14,988 clock pins (at most 60)
    rtl                  7,917 of 14,958 registers differ, all through 84 registers of the RTL and 52 of the
                         netlist that the check did not pair

Each port miss comes from the reference register that the SDC's ``at_mean_arrival`` picks: the register
nearest the mean at every corner. The sign-off run picked ``u_fifo_1.g_row[2].stored[51]`` at 486.9 ps for
LCLK_F, where the descriptor captures sit near 424 ps, and ``u_rec_builder.g_slot[0].data[121]`` at
267.8 ps for SCLK, where the scan inputs' captures behind the test mux sit near 381 ps. A probe on the final
database with its parasitics and the flow's two corners picked a register at 486.8 ps for LCLK_F as sign-off
did, so the flow's own choice at global route, on estimated arrivals, is what differed. The shift ports'
60 ps margin of this build, counted from the flow's reference, was too small by that gap.

The port skew of the record builder's slot registers rose: a slot register behind a copied leaf buffer
arrives at 287.9 ps against a mean of 229.2 ps.

The rtl check ran again alone on the same netlist (``--only rtl``, its own output folder) and passed 6 of 6
items, so its pairing of registers does not repeat from one run to the next; the full run's failure stands in
signoff/pending.

Top
---

The top was taken from its synthesis (16,266 cells) against the views of this lane, with trial-1's changes:
the rows are cut around the lanes and macros before the supply grid is built, placement buffers and repairs
the test inputs with their case analysis lifted (4,250 input buffers, and 294 buffers in 75 nets), and hold
repair aims 25 ps above zero. Placement reached +29.3 ps on CCLK and +32.8 ps on LCLK_F at SS. Hold repair
added 8,435 buffers in ``f200`` (1,083 in route-4 at a 2 ps margin), 483 in ``shift`` and 15 in ``f100``;
global route 959 in ``f200`` and the second session 92 in ``shift``.

The stage's first session ended with 259 of overflow in 219 gcells and this timing at its estimate::

    scene      CCLK     LCLK_F    RCLK      max_delay
    f200_ss   -15.4     +21.0    +4967.3     +117.7
    f200_ff  +182.8     +37.9    +5083.7     +218.0

The CCLK miss is the export handshake's ready input (``exp_tready`` to ``u_rec_merge.sent``, 2 endpoints).
The second session stopped at first: the top allows congestion, and its incremental route, with no first
route in the session, wrote no congestion report, which the stage counts as a failure. It now routes again
in full at such a level (commit 3d9b497); the lane's second session, with no congestion
allowed, is unchanged. The second session was run again by hand with the fix and the top's make resumed from
it, with the lane's global route held as up to date (``make -o``), since the fix changes nothing in the lane's
path through the script. It ended with 222 of overflow in 177 gcells, and with shift hold at -30.5 ps at FF on
33 register-port outputs after its full route (+1.0 ps before its repair).

Detailed route took 1,520 s at 13 threads, 10.7 GB at its peak, and ended clean after 9 passes::

    pass          0      1     2   3   4   5   6   7   8
    violations  14,558 1,614  846  68  48  48   4   4   0

The route has 1,133,768 um of wire and 452,490 vias. The top has 47,364 cells with 9,399 taps, 5,020.8 um2,
and 48.7% utilization against the starting 52% (``utilization.py`` fails on it, as on route-4). SLVT cells
are 3.7% of the block's 495,221 cells with the eight lanes counted (``slvt_share.py``). The four-state check
passed with 101 control outputs and the scan shift simulation with 68 of 68 chains, both on the routed top with
the routed lanes. The picture ``runs/sheriff_rtm_final.png`` is the final stage's own, scaled to 1,400 pixels.

Top sign-off
------------

The top's sign-off ran in four groups side by side, each with its own output folder: timing
(parasitics, corners, slack, electrical, clocks), constraints (sdc, constrained, exceptions), layout
(placement, grid, power, macros, IR drop, routing) and function with logic and project (lock, size,
structure, design, equiv, rtl, bench, coverage, gatesim, crossings, mutants, goals, levels, record). DRC and
LVS, which need the machine to themselves, did not run. What had reported when this record was written::

    pass     lock, size, design, structure, equiv (6 items), bench (19 runs), rtl (6 items), coverage,
             crossings, gatesim (24 runs), mutants (survivors 11, 18, 21 and 25 of the all-modules draw),
             goals, record, grid, power (268.7 mW, an estimate on the macros' typical-only views, with each
             lane at its own run's 16.35 mW), macros, placement, ir (1.529% on VDD, 10.7 mV), parasitics,
             corners
    open     slack (59 of 63 items), electrical (7 of 19), levels (the lane's report says FAIL)
    fail     routing, only on its pending row: every item passes (0 shorts, 0 opens of 51,553 nets), and
             the row is removed

The rows cut around the blocks before the supply grid removed route-4's 50 rail shorts. The hold margin of
25 ps removed route-4's f200 hold misses (-21.2 ps on 489 endpoints), at the cost of 8,435 hold buffers after
the tree. The misses::

    setup/f200,f100/SS   -33.7 ps on 3 endpoints, g_lane[4].u_lane/hist_valid to u_hist.slot_free[4]
                         (a BUFx3 with 42.5 fF, then an AO21 of 221 ps)
    output_setup/f200/SS -1.6 ps on scan_out[59], from g_lane[7]
    hold/shift/FF        -7.3 ps on 33 endpoints, u_reg_port.host_addr[11] to core_addr[11] and other
                         register-port crossings, timed in shift as SCLK paths
    slew                 81 pins over 320 ps at SS, 9 at TT and FF, worst 555.5 ps at the port buffer of
                         scan_out[20]; the register clock root's select sees 383.9 ps at TT (5.20 ns in
                         route-4)
    capacitance/shift    input20380/Y drives 95.0 fF against 92.16

The IR split (``ir_split.py``) on the lane's run and the top's layout group passed: 0.341% in the lane and
1.529% at the top, 1.870% together.

Flat timing (``flat_timing.py``, f200 at SS and FF only, the lane's run and the top's timing group, two
sessions of about 17 minutes each)::

    f200 SS   setup LCLK_F -112.1 ps, 1,304 endpoints (desc_valid[10] to g_lane[5].u_capture_0.active)
              setup CCLK    -48.4 ps, 15 endpoints (g_lane[4] u_bins.hist_valid to u_hist.slot_free[4];
                                     record outputs of g_lane[3] at -38.3 ps)
              hold met (CCLK +10.1, LCLK_F +4.1 ps)
    f200 FF   setup and hold met (hold CCLK +0.1, LCLK_F +0.6 ps)

The descriptor inputs miss by far more flat than in either level's own run (-23.6 ps in the lane): the top's
port budget and the lane's, each counted from a reference register, do not add up on the routed layouts.
f100 and shift were not run. The clock-tree script, which reads the top's clocks check, and the top's clocks,
sdc, constrained and exceptions checks had not reported when this record was written; ``make handoff`` was not
run on route-5.
