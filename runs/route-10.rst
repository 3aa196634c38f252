Route-10: the top on route-9's lane with the raised histogram macro
===================================================================

Export stage without a clock gate
---------------------------------

The floorplan trial of route-9 read a CCLK setup miss of 87.8 ps at global route from ``exp_tready`` to the
export stage's clock gate. The gate's enable is timed to the gate's own clock pin, which the tree feeds about
200 ps ahead of the registers behind it, while the port's budget counts from the registers. The export stage
now loads its output register by enable on the plain clock (``GATED = 0`` of ``rtm_rec_stage``), and the
eight lane stages keep their gates. The top then had 16,576 cells at synthesis (16,266 before) and 9 clock
gates. Bench, coverage and mutants passed on the new RTL in a run of their own.

Synthesizing the top also rewrote its cell count, which the lane's floorplan reads for the die outline, so
``make top`` took the lane down its flow again. It was stopped at the lane's placement. The lane's
floorplan, grid, scan and global placement databases that it had written were byte for byte those of
route-9, since the lane band, not the top's area, sets the lane's outline. The lane's synthesis now reads only
the lane's sources, and the lane's grid stage follows the content of its floorplan, so that a change of the
top logic stops at the lane's floorplan.

Bench
-----

The clock_switch run has a last case, switch_order. It runs both lane clocks at 80 and 160 ns, switches every
lane to LCLK_S and then each lane back to LCLK_F while it reads the lane's STATUS every 60 to 70 ns. STATUS must
show the LCLK_S enable low and the mux not settled at least once before it settles, which is the gap of at
least 1.5 LCLK_F cycles in which neither source runs. It catches mutant 18 of the top's all-modules draw (the
second stage of lane 0's LCLK_F enable synchronizer with its clock stuck at 1), which at the real clock rates
only moved STATUS[1] a few nanoseconds. The run grew from 11 to 17 us of simulated time. The top's mutants
check then caught 27 of 30, one was proved to change no output, and 11, 21 and 25 survive, for the reasons in the README's open list.

Since the lane is tested through the top's bench, the lane's complete run of route-9 named the old bench and
export stage among its inputs. ``signoff run signoff/rtm_lane.toml -j 6 --record`` was run again on the same
layout (3,600 s) and ended SIGNOFF PASS, 26 checks passed and 8 not applicable, with route-9's figures.

Top build
---------

``make top FLOW_THREADS=8`` went from the floorplan to GDS in 3 hours 17 minutes on route-9's lane::

    stage                     figure                                          route-7            route-10
    tree                      branch target at SS (placement estimate)        -                  646.9 ps, set by clock_gate5
    repair after the tree     CCLK setup at SS                                -                  +25.0 ps
    global route              overflow after the f200 session                 377 in 294         352 in 288 gcells
                              overflow after the shift session                473 in 373         376 in 295 gcells
                              setup at SS, CCLK / LCLK_F                      -36.2 / -38.2 ps   +5.5 / +31.2 ps
                              shift hold at SS / FF, second session           -                  +25.9 / +3.5 ps
    detailed route            violations after pass 0                         -                  14,963
                              violations at the end                           16                 0 (2,165 s)
    repair, f200 session      cells swapped, buffers, nets routed again       -                  62, 13 slew and 2 hold, 30
    repair, shift session     cells swapped, hold buffers, nets routed again  -                  125, 48, 396
    repair, f100 session      cells swapped, nets routed again                -                  1, 0

Of the first session's overflow of 352, 208 lies west of the histogram macro and at lane 3's table b (x 450 to
500 um, y 100 to 150 um), where the trial had put it. The router cleared that region: its count fell to 7 by
the eighth pass and to 0 at the last, and the repair sessions left 0 after each of their routes.

The repair stage's own timing on the extracted wires, both corners in one session::

    session   before                                      after
    f200      CCLK -78.6 ps at SS, 247 endpoints;         setup unchanged; hold +4.7 ps at FF
              hold -8.9 ps at FF, 6 endpoints
    shift     hold -21.5 ps at SS, -37.1 ps at FF,         hold +32.2 ps at SS, +1.4 ps at FF
              83 endpoints
    f100      CCLK -78.6 ps at SS; hold +5.1 ps at FF      unchanged, 1 pin over the slew limit at SS

The stage repairs slew and hold only, so the setup miss that it found stands.

Setup on exp_tready
-------------------

The 247 endpoints are the export stage's output register enables, from ``exp_tready``::

    400.0 1160.5 v input external delay
      9.0 1169.5 v exp_tready (in)
     33.2 1202.7 v hold31492/Y (BUFx2_ASAP7_75t_R)
     28.1 1230.8 v hold31488/Y (BUFx2_ASAP7_75t_R)
     17.5 1248.4 v hold29515/Y (BUFx2_ASAP7_75t_SL)
     29.7 1278.0 v hold31489/Y (BUFx2_ASAP7_75t_R)
     ...
     35.4 1332.4 v hold31490/Y (BUFx2_ASAP7_75t_R)
     51.8 1384.2 v _22491_/Y (OR2x6_ASAP7_75t_L)
     59.9 1444.1 v place10808/Y (BUFx5_ASAP7_75t_SL)
    ...                 1564.4   data arrival time
                      -78.6   slack (VIOLATED)

The input delay counts from ``u_rec_merge.g_stage[4].u_stage.out_data[110]``, the register nearest the mean
CCLK arrival of all 5,424 top registers (693.5 ps at SS, midway between early and late), at its late
arrival of 760.5 ps. The capturing registers are clocked at 648.2 ps early. With the 5% derates both ways
that gap is about 70 ps at this latency. The five hold buffers on the port's net add 143.9 ps at SS. At FF
they add 57.9 ps, and the hold slack of the same paths with them is +88.0 ps in f200 and +65.7 ps in shift,
so they were sized against earlier stages' estimates and are no longer needed in full. Without the first
four the path would gain about 108 ps at SS and keep about +45 ps and +23 ps of hold at FF (arithmetic on
the stage's report, not a timed run). The repair stage needs a setup session that can take buffers off such
a path, and the export registers' tap should stand at the mean arrival that the budget counts from.

The f200 session also swapped ``lclk_f_lane4``, the LCLK_F trunk buffer at lane 4's mux input, from L to R.
The swap walk stops at a cell with a CLK pin, and a lane has none, so on a path launched inside a lane it
went on into the lane's clock. Such a swap moves lane 4's whole LCLK_F tree.

Sign-off
--------

The top was signed off in groups, each with its own output folder, beside each other (timing at 4 jobs, the
others at 3)::

    group                                 checks and result
    size, equiv, rtl, structure,          all pass (equivalence 6 of 6, rtl 6 of 6, crossings 8 of 8); levels
    crossings, levels                     passes on route-10's lane run, so its pending row is removed
    routing, lvs, placement, macros,      all pass; LVS traces every pin and port to its net (route-7's copy
    grid                                  had two supply shorts), and routing is clean, so both rows go
    gatesim, power, ir, antenna           gatesim 24 of 24, power 266.3 mW (estimate, typical-only macros),
                                          IR drop 1.529% at the top; antenna has no rules in the kit
    timing                                parasitics and corners pass; slack and electrical open (below)

``slack`` fails setup in f200 and f100 at SS::

    fail setup/f200/SS: -0.060117 ns (at least 0), exp_tready to u_rec_merge.u_export.out_data[22]$_DFFE_PP_/D;
                        246 of 24399 endpoints miss, by 9.089 ns in all

which is the path above, 18.5 ps better than in the repair stage's two-corner session. Hold is met in every
mode: +6.8 ps at FF in f200 and f100, and +1.5 ps in shift. ``electrical`` finds one pin over the slew limit
at SS in every mode, ``input20303/Y`` at 349.1 ps, the input buffer (BUFx3, R) of ``scan_in[42]``, which the
repair stage's f100 session had also read over.

The project's own checks on route-10's top: scan shift passes all 68 chains and the four-state simulation
passes with 101 control outputs; ir_split.py gives 1.529% at the top, 0.352% in the lane and 1.882% in all;
utilization.py gives 48.9% at the top (a miss against 52%) and 62.4% in the lane; slvt_share.py gives 6.5% of
408,602 cells.

flat_timing.py and clock_tree.py ran on the lane's complete run and the top's timing folder, beside the other
runs. Their FF sessions of f200 (both scripts) and f100 (flat timing) were killed by the out-of-memory
killer (about 8 GB each, in the kernel log) and did not time, so those items fail::

    flat timing    f200 SS   setup -66.8 ps (exp_tready), hold -33.2 ps
                   f100 SS   setup -66.8 ps, hold -41.7 ps
                   shift     hold -163.7 ps at SS, -153.6 ps at FF, about 630 endpoints, worst
                             u_fifo_0.rd_gray[3] to u_fifo_0.g_ptr_sync[3].u_rd_to_wr.u_cell_0/D in lane 0
    clock trees    CCLK      skew 140.6 ps at SS (113.1 at FF in f100), insertion 789.7 ps at SS
                   LCLK_F    insertion 900.5 to 941.1 ps at SS, skew within a lane 41.8 ps
                   LCLK_S    insertion 878.7 to 939.8 ps at SS

The flat shift session applies none of the lane's 31 constraint commands under the lanes, and its worst path
is a crossing's synchronizer input, so the shift figure needs a look at what the lane's own shift constraints
exclude before it is taken as a miss. Route-7 read -50.0 and -74.0 ps there.

Not finished when this record was written: the timing group's clocks, sdc, constrained and exceptions checks
(still running after 110 minutes, as on route-9's copy) and DRC (at 3 jobs). The sdc check's two 'tool:'
rows were therefore not tried again.
