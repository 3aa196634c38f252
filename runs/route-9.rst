Route-9: hold by cell swaps on the routed lane, the histogram macro raised, and complete sign-off runs
=====================================================================================================

Route-8's lane in a complete run
--------------------------------

``signoff run signoff/rtm_lane.toml -j 4`` on route-8's lane (4,763 s, beside the lane's repair trials and the
top's floorplan trial) ended SIGNOFF OPEN with 25 checks passed. DRC (3 of 3) and LVS (7 of 7) passed, as did
gatesim (24 runs), mutants (survivor 103 of the control draw), clocks (21 of 21) and electrical (19 of 19).
Open were slack, with the hold miss of 1.4 ps at FF that the timing checks of route-8 had found, and rtl::

    fail registers: 8029 of 14964 registers' next states differ from the RTL
    note: 93 registers of the RTL have no partner: u_table_pipe.r2_source[4], ...
    note: 52 registers of the final netlist have no partner: u_fifo_0.rd_row[0], ...
    note: every difference comes through those registers

The RTL registers without a partner are ones that synthesis merged or removed: the source select's
copies (``r2_source``, four copies of three bits, of which the netlist keeps three registers), bits of the
parsers' ``mid_pair_2`` and ``mid_pair_4`` and of ``u2_plan`` that are constant or repeat another bit, and
``hashed_valid``. The check also names the RTL's Gray pointer registers by the synchronizer inputs that they
drive (``u_fifo_0.g_ptr_sync[0].u_wr_to_rd.d``), so they found no partner either. These registers are now
listed under ``[[retimed]]`` in the lane's configuration, with that reason, and the check alone on the same
netlist passed (5 of 5, 66 of 45,628 compare points on random cycles). The source select's copies were
meant to split a net of 134 loads (route-5), and synthesis undoes that; the repair stages buffer the net
instead.

Repair stage on the lane
------------------------

The repair stage of route-8 stopped on the lane with DRT-1231 at ``u_table_pipe.data_b[53]/SE``. The stage
now catches the error, takes the wires off the net of the pin that the router names, and routes again, up to
three times. On the lane each round got further and stopped on another scan enable pin::

    round   stopped in pass   pin without access point                    net
    1       0, at 60%         u_table_pipe.data_b[53]$_DFF_P_/SE          net2980
    2       0, at 90%         u_fifo_1.g_row[2].stored[24]$_DFF_P_/SE     net2931
    3       2, at 60%         u_fifo_0.g_row[0].stored[93]$_DFF_P_/SE     (third round, stage stopped)

Each round took 12 to 40 minutes and up to 22 GB, and a first attempt beside the top's sign-off was stopped
by the out-of-memory killer at 19 GB. The retry stays in the stage for the top, where the router has not
stopped.

The lane's misses are a few picoseconds, so the stage now takes hold first by swapping cells of the failing
paths one threshold-voltage flavour slower (SL to L, L to R). The flavours share one layout but for the
implant layers, so no wire changes and the router has nothing to do. A swap stands only if the endpoint
improves, every setup path through the cell keeps 10 ps, and, for a register, hold at its own inputs keeps
the stage's hold margin. The lane takes no new cells at all, and the top's slew and hold buffers follow the
swaps.

The first trials of the swaps went wrong in three ways, each seen in the stage's own report after the
session. The walk along a path ran from the clock source instead of from the endpoint and swapped twelve
clock buffers, which moved a capture clock 15.8 ps later and left ``u_bins.turn[6]/SI`` at -2.7 ps. A slower
register's larger hold time at its own inputs was not checked at first. And with the placement estimate
switched on, which the stage needs for the nets of new cells, the nets of each swapped cell went over to it:
the same swaps read -8.4 ps with it and -2.9 ps without. The swaps are now made on the extracted wires
alone, before the estimate and the incremental global route start.

With a 3 ps margin the three sessions swapped ten cells and read at least +3.0 ps everywhere, and sign-off
then found one miss left, -0.47 ps at FF on ``scan_in[4]`` to ``u_capture_0.out_beat0[6]/SI`` in shift, a
path that the stage had read at +3.4 ps. The margin is now 5 ps, for the swaps and for the top's buffers.
On route-8's routed lane the three sessions then gave, in the stage's own timing (both corners in one
session, extracted wires)::

    session   swaps, each L to R                                  hold at FF before   after
    f200      u2_tuple[11], [16], [19], [31], [40], [79], [90],   -3.3 ps, 3          +4.3 ps, 0
              [92], [94], u1_word_n[32] and lreg_out_valid
              (SDFHx1)
    shift     place734 (BUFx5), input1616 (BUFx2), sel_held[1]    +1.8 ps             +4.3 ps
              and sel_held[2] (SDFHx1)
    f100      none                                                +4.3 ps             +4.3 ps

Setup at SS stayed at +21.1 ps (CCLK), and no net was routed again. This is route-9's lane. Each session
took about 3.5 minutes at 4 threads, against 28 to 35 minutes for a session with routing at the top.

Histogram macro halfway up the macro row
----------------------------------------

Route-6 and route-7 left 16 to 18 shorts on M6 at lane 3's north-east corner, between lane 4's register
chain nets and lane 3's obstruction, under the histogram macro. Global route's congestion report showed the
cause: the nets between lane 3's east end and lane 4's west end ran through gcells inside lane 3 with no
capacity (``lreg_rsp_data[128]``, capacity 0, at y 112.9 um), since the macro's foot left them only the 10 um
row channel. The floorplan now puts the macro halfway up the macro row (y 144.82 to 191.62 um), which gives
that corner 29 um.

The top was taken from its floorplan to global route with that change alone, on route-8's lane views, at 4
threads beside the other runs::

    figure                                             route-7                 trial
    overflow after the first session                   377 in 294 gcells       342 in 271
    overflow after the shift session                   473 in 373 gcells       450 in 365
    overflow at lane 3's corner (x 495 to 560 um,      70                      1
      below y 130 um)
    overflow inside the lanes                          61                      9
    overflow west of the macro (x 480 to 500 um,       142                     251
      y 100 to 160 um)
    setup at SS, CCLK                                  -36.2 ps                -87.8 ps (exp_tready to the
                                                                               export clock gate)
    setup at SS, LCLK_F                                -38.2 ps                +80.9 ps
    shift hold at FF after the second session          +3.3 ps                 +9.9 ps

The overflow west of the macro is horizontal, at the pin edge of lane 3's table b (x 490 to 492 um), on its
read data and the records of lane 3. None of route-7's 16 remaining router violations lay at that edge. The new
setup miss is the export handshake: the export clock gate's clock arrives at 494 ps, while the input budget
of ``exp_tready`` counts from the export register's clock at 695 ps, on a branch of lane 0's tap tree.
That gap is the tree's, not the macro's, and the next top build must close it. The change goes into the
floorplan, and the trial was not routed further.

Route-9's lane in a complete run
--------------------------------

``signoff run signoff/rtm_lane.toml -j 6 --record`` on route-9's lane (3,535 s) ended SIGNOFF PASS, with
26 checks passed and 8 not applicable (frozen, macros, antenna, rebuilt, levels, goals, faults, and record,
whose figures this run wrote). Its figures against route-8's complete run::

    figure                                  route-8                 route-9
    setup at SS                             +21.1 ps                +21.1 ps
    hold at FF, f200 and f100               -1.4 ps, 1 endpoint     +4.8 ps
    hold at FF, shift                       -1.4 ps and -0.5 ps     +4.0 ps
    CCLK port-register skew at SS           26.0 ps                 26.0 ps (limit 44.4)
    clock-pin slew at TT                    48.0 ps                 48.0 ps (limit 60)
    worst slew at SS                        310.1 ps                310.1 ps (limit 320)
    static IR drop, VDD                     0.35%                   0.35% (2.47 mV)
    power, workload at TT                   15.96 mW                15.96 mW
    rtl                                     registers failed        pass (6 of 6)

A run before it, with the rows rtm_lane:slack and rtm_lane:rtl still in signoff/pending, failed only on those
rows, since nothing failed under them, and was stopped; an earlier one on the lane of the 3 ps margin showed
the scan input's miss.

The project's own checks on route-9's lane netlist pass: the scan shift simulation (8 of 8 chains, 1,673 to
1,990 flops), the four-state simulation (8 control outputs known in all 1,200 core cycles after the reset
release) and the clock-switch check (200 switches in each of the 8 lanes, shortest phase 493 ps, slowest
switch 4.59 LCLK_S cycles, 578 descriptors sent and counted in each). The main build now holds route-9's
lane, so the next top build starts from its floorplan on it.

DRC and LVS of the repaired route-7 top
---------------------------------------

The decks ran on route-7's top after the repair stage's f200 and shift sessions (route-8's copy), with
route-7's lane, whose own complete run of route-7 had been overwritten in the build folder. The lane's decks
were therefore run again on its GDS (both pass; DRC on 36 of its 156 windows, with 19,727 markers in the 14
rules that stock blocks break too). A first attempt had the top's GDS streamed with route-7's lane but
route-8's lane named in the build folder, and LVS stopped on the lane cell that differed from its library.

LVS (1,299 s beside other runs) passes 6 of its 7 items. Shorts finds two nets::

    fail shorts: 2 shorts: VDD to lreg_rsp_data[132] to lreg_rsp_data[144] to lreg_rsp_data[148],
                 VSS to lreg_rsp_data[128] to lreg_rsp_data[150] to lreg_rsp_data[152]

These are the router's violations at lane 3's north-east corner, M6 wires of lane 4's response data over
the supply straps and lane 3's obstruction, which the raised histogram macro is meant to clear. The other six
items pass.

DRC (5,588 s at 6 jobs) ran on 467 of the die's 2,332 windows of 10 um, a fifth drawn by the command. It
passes 3 of its 4 items, and one rule fails at the same corner::

    fail rule/M6.AUX.3: 16 of 'M6 may not bend' at (522.61, 112.19) in sheriff_rtm, (522.61, 112.22) in
                        sheriff_rtm, (522.61, 112.26) in sheriff_rtm and 13 more; stock blocks have none

The 239,076 markers in the 19 rules that stock blocks break too are not judged. The other 1,865 windows were
not checked. The levels check in the same run fails, since the lane's only run on route-7's GDS is the
partial one of its decks.

The other checks ran on the same copy in one run of their own at 2 jobs beside the rest, with route-7's
lane. When this record was written, after three hours, size, design, structure, equivalence, grid (7 of 7),
coverage, placement, rtl, bench (19 runs), crossings, gatesim (24 runs), power, mutants, IR drop (1.49% on
VDD at the top) and macros had passed, antenna had nothing to judge, and routing, sdc, constrained,
exceptions and clocks had not reported. The timing checks are route-8's (setup -2.7 ps at SS on one path,
one pin 0.1 ps over the slew limit, hold met). Flat timing and the clock-tree script did not run on this
copy.
