route-4: both levels rebuilt from the sources, with the lane's fixes from its route-1 sign-off
==============================================================================================

The build machine was replaced and its build folder lost, so both levels were rebuilt from a clean build folder
with ``make lane`` and ``make top`` (scripts of commit 6daff65), the lane's flow at 14 threads and the
top's at 13. The lane's RTL and flow took four changes, each from a miss of the route-1 sign-off:

- The arbiter sets the stream bit of each issued word from the FIFO that it takes. The rtl check had failed on
  ``u_table_pipe.a_op[193]``, the stream bit, which synthesis had folded from FIFO 1's constant rows.
- Scan inputs get a buffer at the port at placement (``buffer_scan_inputs``), since ``buffer_ports`` skips
  inputs held by case analysis. The electrical check had found five with none.
- Hold repair aims 6 ps above zero in place of 2 (FF hold had missed by up to 4.3 ps).
- Repair after global route keeps a slew margin of 15% (51 pins had been over the limit, worst by 13%).

Two faults of the flow showed on the way. The lane's global route has no overflow, and the router then writes
no congestion report, so the stage stopped 24 minutes in on the missing file; a missing report now counts as
no overflow only where the router would have stopped on overflow. The top's route gained a second session that
routes again the nets of any violation that the detailed router leaves.

Figures rest on the macros' typical-only views where the top is concerned, so those are estimates.

Lane
----

Hold repair in ``f200`` added 8,383 buffers (5,166 at the 2 ps margin of route-1), ``shift`` 3,785, ``f100``
22 and global route 394. Global route ended with no overflow after 449 s of routing and 994 s of repair.
Timing after global route::

    scene      CCLK     LCLK_F    LCLK_S    max_delay
    f200_ss    -8.2     +15.2     +556.3     +124.4
    f200_ff  +144.2    +252.7     +652.3     +415.1

Setup repair had reached +10.0 ps before hold repair, which then took it to -8.2 ps on nine ``rec_data``
outputs. Each runs from ``u_rec_builder.read_slot[2]`` through a BUFx10 with 101 loads to an OA22 of 159 ps.

Detailed route took 5,187 s at 14 threads, 22 GB at its peak, and ended clean::

    pass          0      1      2     3    4   5   6   7   8
    violations  26,525  4,914  4,400  256  52   2   1   1   0

The lane has 56,159 cells besides 1,863 taps, 9,685.9 um2 with taps, and 68.0% utilization
(``utilization.py``). The route has 393,548 um of wire and 656,967 vias. The scan shift simulation passed all
8 chains on the final netlist, the four-state check its 8 control outputs, and the clock-switch check 8 of 8
lanes of 200 switches (shortest phase 493 ps, slowest switch 4.59 LCLK_S cycles, 578 of 578 descriptors).

Lane sign-off
-------------

The first ``signoff run signoff/rtm_lane.toml -j 2 --record``, beside the top's flow, had not ended when that
session's runs ended. Run again alone at ``-j 5`` (commit c58ef9f, 74 minutes), it ended with every check
reported::

    pass     lock, size, structure, placement, design, grid, lvs, equiv, crossings, parasitics, corners,
             coverage, bench (18 runs), power, routing, ir, drc, gatesim (24 runs), rtl, mutants,
             constrained, exceptions, sdc
    open     slack (47 of 54 items), electrical (10 of 19), clocks (16 of 21)
    fail     rtl and record, each only on its pending row, which the run made obsolete
    n/a      frozen, rebuilt, antenna, macros, levels, goals, faults

The rtl check, which had found 7,922 differing registers in the first run, passed this time, with 65 of
45,565 compare points resting on random runs; its pairing of the array registers whose names differ between
the RTL and the netlist succeeded here and not there (see trial-1, where synthesis now names them as the check
does). The record check wrote the lane's figures to ``runs/signoff.csv``. Both pending rows are gone, and the
run was repeated with them removed, and that repeat had not ended when the machine was replaced.

IR drop is 0.38% on VDD (2.65 mV) at 16.3 mW. Against route-1, the functional modes now meet hold at every
corner, shift misses hold by 29.4 ps on 3 scan paths in place of 60.2 ps, every scan input has its port
buffer, and 35 pins are over the slew limit at SS in place of 51. Setup on the record outputs is worse::

    output_setup/f200/SS  -0.042892 ns, u_rec_builder.read_slot[2]$_SDFFE_PP0P_/QN to rec_data[1];
                          133 of 621 endpoints miss
    setup/f200/SS         -0.002021 ns, lreg_in_we to u_regs.read_sel[8]$_DFF_P_/D
    hold/shift/FF         -0.029372 ns, scan_in[7] to u_fifo_0.g_row[7].stored[101]$_DFF_P_/SI; 3 endpoints
    port_skew/f200/SS     CCLK 45.8 ps (at most 44.4), u_rec_builder.g_slot[2].data[142] at 273 ps against
                          a mean of 227 ps; 3 of 1,867 port registers
    slew/f200/TT (clocks) 119.9 ps (at most 60) at u_rec_builder.g_slot[2].data[142]/CLK; 91 of 14,976 pins

The record path's select register drives a buffer with 101 loads and 89.8 fF, and the OA22 at its far end
takes 213 ps with 355 ps of input slew, the worst slew pin of the electrical check. The same OA22 takes
107.6 ps with placement estimates and 164.5 ps with the global-route estimate (a probe on this run's global
route database), where the path keeps +76.1 and +15.7 ps, so no repair stage sees the miss. The shift hold
miss counts the scan inputs from a reference register on the ``cclk`` branch at 151 ps, while the capture
flop's clock arrives through ``sclk`` and the test mux at 201 ps (trial-1).

Top
---

The top was taken from its synthesis against the views of the route-4 lane. Hold repair added 1,083 buffers
in ``f200``, 719 in ``shift`` and 108 at global route. Global route ended with 176 of overflow in 137 gcells
after its 3 extra passes and repair (190 in 141 in route-3); the stage took 2,493 s. Timing after global
route::

    scene      CCLK     LCLK_F    RCLK      max_delay
    f200_ss   +10.0     +37.3    +4817.9     +99.1
    f200_ff  +185.9     +70.7    +5088.6    +188.5

Detailed route took 2,868 s at 13 threads, 13.3 GB at its peak, and ended clean after 41 passes::

    pass          0      1     2    3   4 to 5   6 to 7   8 to 17   18 to 39   40
    violations  15,057  1,571  726  92     63       21        19          7      0

The route has 1,124,816 um of wire and 415,611 vias. The second routing session found no violation to
repair. The top has 30,872 cells besides 9,399 taps, 4,530.9 um2 with taps, and 48.2% utilization against
the starting 52% (``utilization.py`` fails on it, as on route-3). SLVT cells are 4.0% of the block's 480,144
cells with the eight lanes counted (``slvt_share.py``).

The GDS stream stopped first on the table macros, which have no layout in the kit: the make rule set
``GDS_ALLOW_EMPTY`` for the first command of its recipe only. With the variable exported, the GDS of 273 MB
was written with the lanes' layouts and empty macro cells. The picture ``runs/sheriff_rtm_final.png`` is the
final stage's own, scaled to 1,400 pixels wide.

The top's sign-off ran in four groups side by side (timing, layout, decks, and function with logic and
project), each with its own output folder. The function, logic and project group ended with SIGNOFF FAIL::

    pass     lock, size, structure, design, equiv, rtl, bench (19 runs), coverage, gatesim (24 runs),
             crossings, mutants (survivors 11, 18, 21 and 25 of the all-modules draw), goals
    fail     levels: rtm_lane: no run of its own has judged this GDS
    error    record: runs/signoff.csv has no row for sheriff_rtm

The structure check takes the two constant-output entries added after route-3. The levels and record checks
wait for complete runs of both levels. The decks group (DRC and LVS of the top's GDS) was stopped by the
kernel's out-of-memory killer at 26.7 GB resident after 28 minutes, with the three other groups and the lane's
sign-off running beside it, so it must run alone.

The groups were run again after the lane's complete run, at commit c58ef9f (bf8b72c for the hand-off
views). The layout group ended with routing failed::

    pass     placement, grid, macros, power (137.8 mW, 119.8 mW of it in the macros, an estimate on their
             typical-only views), ir (1.495% on VDD, 10.5 mV)
    fail     routing: 50 shorts, each a VDD rail on M2 against the obstruction of a lane or macro at its foot

The supply grid was built before the rows were cut around the blocks, so its M1 and M2 followpins ran under
every lane and macro; 16,986 rail shapes overlap a block in the scan-stage database. Trial-1 cuts the rows
first and finds none.

The timing group passed parasitics and corners; electrical and slack failed::

    setup/f200/SS        -22.0 ps on 1 endpoint, u_hist.state[2] to u_hist.slot_valid[5] (f100 alike)
    hold/f200/FF         -21.2 ps on 489 endpoints between record merge stages, whose clocks leave the tree
                         112 ps apart; global route had estimated +2.3 ps after repair at a 2 ps margin
    hold/shift/SS        -64.0 ps on 1 endpoint (scan_in[66])
    hold/shift/FF        -53.9 ps on 570 endpoints, u_reg_port.u_engine.rdata to reg_rdata
    output_hold/shift/FF -1.7 ps on 6 exp_tdata outputs
    slew/SS              111 pins over 320 ps (27 at FF, 13 at TT), worst 5.20 ns at the register clock
                         root's select, test_mode, which runs unbuffered across the die; 68 ports (scan
                         inputs, test_mode, scan_en) meet logic with no buffer

Placement had buffered and repaired only nets that case analysis does not hold, so the held test inputs got
neither; trial-1 lifts the case analysis for those steps. The clocks, sdc, constrained and exceptions checks
had not reported after more than an hour when the machine was replaced. The decks group, run again at one
job with about 17 GB of other runs beside it, was stopped by the out-of-memory killer once more, at 29.5 GB.

The project's IR split (``ir_split.py``) passed on the lane's complete run and the top's layout group: 0.378%
in the lane and 1.495% at the top, 1.873% together. ``make handoff`` wrote the top's views after the fix of
bf8b72c, which gives each Liberty corner a session of its own: three distinct Liberty files, the LEF, GDS,
netlists, SPEF and an SDC for each mode. Flat timing was started on the two runs and had not ended, and the
clock-tree script did not run, when the machine was replaced; neither has a result from route-4.
