Route-14: both levels rebuilt on a new build machine
===================================================

Route-14 builds both levels again from the sources, because the build machine that held route-13's databases
was replaced. The RTL is that of 6528052 and the flow is route-13's with a slew stage after the setup stage
(a97878a). The lane and the top run at 8 threads, as in route-13.

Lane
----

The lane gave route-13's figures at every stage::

    figure                              route-14                 route-13
    cells at synthesis                  41,445                   41,445
    outline, die                        128.7 x 112.6 um,        the same
                                        1045.0 x 209.0 um
    global route                        overflow 0               overflow 0
    detailed route violations           25,496 after the first   the same
                                        iteration, 0 after the
                                        sixth (3,713 s)
    repair stage swaps (f200, shift,    304, 8, 7                304, 8, 7
    f100)
    hold after the stage at FF          +10.9, +8.4, +10.9 ps    the same

The repair stage ran twice, since ``make -j2`` had stamped its scripts before the procs below were moved,
and both runs wrote the same views, byte for byte.

``signoff run signoff/rtm_lane.toml -j 6 --record`` ended::

    SIGNOFF PASS rtm_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults,
    record

Its 16 recorded figures are those of route-13 (``runs/signoff.csv`` is unchanged), among them setup slack
+31.9 ps, hold slack +0.3 ps and a wire length of 369,986 um.

Slew stage
----------

Route-13's top failed sign-off on one net, 159 um from a BUFx24 down the clock channel to a buffer at the
south edge (362.4 ps at SS against 320). The repair stage sizes drivers only, and no larger size helped
there. The new stage (``flow/common/eco_slew.tcl``) takes each net that is still over the limit less 5% and
puts a BUFx12f halfway along the L-shaped path from its driver to its farthest failing load, on whichever
L stays clear of the lanes and macros, with the failing loads behind it. It routes the changed nets in its
f200 session and only times the result in shift.

It was tried on a copy of the lane's routed database before the lane's repair stage, with the limit set to
305 ps so that some pins fail (``FLOW_SLEW_LIMIT=305``)::

    figure                      before          after
    pins over 290 ps at SS      21              0
    repeaters                                   2 (nets of 10 and 11 loads)
    CCLK setup at SS            +31.9 ps        +31.9 ps
    hold at SS / FF (f200)      +13.0 / +4.4    +12.8 / +4.3 ps
    hold at SS / FF (shift)                     +8.0 / +1.7 ps

The lane's own incremental route stopped once on DRT-1231, at a scan enable pin that the stage had not
touched, routed that net again and ended with 247 violations (5,812 s at 4 threads). The lane keeps the rule
that its ECO stages add no cells, and it does not run this stage.

The wire removal, incremental global route and detailed route that the repair, clock and slew stages share
are now procs in ``flow/common/eco_timing.tcl``. The lane's repair stage above ran on them.

Top
---

The top's synthesis gave route-13's 19,186 cells. The f200 session of global route (3,768 s, 3,751 s of it
in repair) ended as route-13's did::

    overflow         539 in 450 gcells
    CCLK at SS       -33.7 ps (u_rec_merge.sent)
    LCLK_F at SS     +28.9 ps
    CCLK at FF       +125.5 ps

The shift hold session (1,918 s) also gave route-13's result, an overflow of 550 in 421 gcells, with shift
hold from -43.5 to +17.8 ps at SS and from -92.2 to -60.2 ps at FF (399 endpoints, ``u_hist.rdata_q[44]`` to
``u_hist.macro_wdata[44]`` the worst).

Detailed routing ended as route-13's did, with 20,431 violations after its first iteration and one left
after the last (2,156 s, against 4,469 s on route-13's machine), and the routing repair session left 0 after
routing 263 nets again (1,092 s). The repair stage's f200 session (1,776 s) gave route-13's figures::

    figure                  before                     after
    CCLK setup at SS        -74.7 ps (240 endpoints)   -43.8 ps (2)
    hold at FF              -49.5 ps                   +2.4 ps
    edits                                              1,019 cells swapped, 5 sized for slew, 4 hold buffers
                                                       removed, 3,094 nets routed again, 0 router violations

The shift session (73 cells swapped, 2 sized, 10 nets routed again, 1,261 s) and the f100 session (2 nets
routed again, 1,243 s) then ended as route-13's: hold +12.1 ps at FF in both, CCLK setup -24.3 ps at SS on
``own_ready``, 0 router violations, and one pin over the stage's slew limit.

The clock stage moved 2 port registers and routed its changes with 0 violations, and the setup stage
swapped route-13's two cells on ``own_ready``'s path from R to L, which left CCLK setup at +15.7 ps at SS and
hold at +11.6 ps at FF, as in route-13.

The slew stage was first tried on a copy of the repaired top. It stopped on a lane pin whose name differs
between the timer and the database. Run again, it put 53 repeaters on nets whose only failing pins were lane
pins: 49 ``scan_in`` pins, three ``test_mode`` pins on one net, two ``hist_ready`` pins, and ``wire21251/A``,
the one cell pin. With the stage's design-wide limit of 304 ps, the lanes' ``scan_in`` pins read up to 8.5
times the limit (about 2.6 ns at SS), on the wires from the scan input buffers to every lane, worst at
lanes 0 and 7. The lanes' views give those pins no limit of their own, so neither the repair stage
nor sign-off judges them. The stage now leaves lane and macro pins and clock nets alone (21514b2), and the
build's own slew stage was started again on the setup stage's database with that change.

So started, its f200 session (1,304 s) left 54 lane pins alone and put one repeater on ``wire21251``'s net,
at (523.2, 81.5) um in the clock channel, routed 2 nets with 0 router violations, and kept CCLK setup at
+15.6 ps at SS and hold at +11.6 ps at FF. The stage's slew counts after it (58 pins at SS, 51 at FF) are
lane pins under its design-wide limit.

The sdc check's two 'tool:' rows were tried again, in an early run of the top's synthesis netlist on the
rebuilt lane's views, with the same result: at SS the descriptor inputs read a written minimum of 0.4846 ns
(maximum 0.8446 ns in f200 and 1.067 ns in f100) against at most 0.04, and the lanes' lane-clock scan outputs
a written -0.4446 to -0.3446 ns against at least 0.1.

Views and derates
-----------------

Route-13's delivered constraints at FF read descriptor hold about 21 ps better with the lanes' views than
flat. The lane's own timing at FF, from its final netlist and SPEF with its f200 constraints, shows where
most of it goes. On ``desc_data[502]`` into ``u_capture_1.out_beat1[246]``, the endpoint of route-13's flat
miss::

    figure                                   with the derates    without them    the fast view
    capture clock at the register            273.4 ps            260.4 ps
    data delay from the pin                  23.8 ps             25.0 ps
    hold constraint (clock + hold - data)    255.7 ps            241.5 ps        241.56 ps (fall)

The view's hold arc is the one without the derates, so ``write_timing_model`` leaves the 5% derates out of
the lane's check arcs, and the top, which derates only delays, never adds them back. That is 14.2 ps of the
21 ps here. The rest was not traced.

Not run or not finished
-----------------------

- The top's build goes on from the slew stage's shift session: final and GDS, the hand-off views and
  constraints, and the top's sign-off have not been read or run yet, nor flat timing or the hand-off timing.
- The slow edges at the lanes' ``scan_in`` pins (up to about 2.6 ns at SS in the slew stage's timing) are
  judged by no check, and no repeater has been put on them.
