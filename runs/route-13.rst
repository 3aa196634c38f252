Route-13: the mended RTL, lane laid out and signed off
======================================================

Route-13 lays out both levels from the RTL of 6528052, which mends three faults against the specification:
a merge stage's readies after an idle cycle, the reference time of a scan op, and the captured lane-clock
count under a lane reset (rows 27 to 29 of the design review). The flow is that of route-12 with two changes:
the hand-off constraints are written for each mode and corner (7a11112), and the repair stage on the routed
database holds hold to 12 ps instead of 5 (1ff3c80). The lane was built twice from the same inputs, on two
machines. The second build gave the first's synthesis, outline, global-route and routing figures again. The top
reached global route only.

Causes
------

The record merge stages loaded both readies from the last grant, which stayed on the own input while neither
input waited. A record arriving on the other input found its ready low for one cycle. Each such turn cost a
cycle against a lone lane's rate of 8 records in 9 cycles, and three or four of them filled the lane's
four-record FIFO. An empty stage now raises both readies, and two records taken in one cycle go to the output
and skid registers in turn, with a data mux for each. That costs the top about 2,600 cells at synthesis.

A scan op carried the reference time of its P cycle, so a scan op just behind an install read the install's
new first-seen time through the bypass and judged it against the time from before the install's load. A scan
op now takes the reference time as it enters U1, with the load of the op then in U2.

The lane-clock counters cleared the captured count at the first lane edge of a lane reset, which could be the
edge at which the core side takes it. The count is now taken only at the edge that answers a request and has
no reset.

Lane
----

Synthesis and placement, with the lane's outline derived from both levels' synthesis::

    figure                       route-13            route-8 (RTL before the mend)
    lane cells at synthesis      41,445              41,358
    top cells at synthesis       19,186              16,576
    lane outline                 128.7 x 112.6 um
    die                          1045.0 x 209.0 um
    lane / top utilization       0.5796 / 0.4971

The lane at global route, after the f200 session and the shift hold session::

    scene       CCLK       LCLK_F     LCLK_S     max_delay
    f200 SS     +47.1      +69.8      +560.6     +170.0
    f200 FF     +202.5     +291.7     +653.3     +413.8
    overflow 0; shift hold after the second session +19.6 ps at SS and +10.1 ps at FF

Detailed routing at 8 threads went from 25,496 violations after its first iteration to 0 after its sixth, on
both machines. It took 3,732 s on the first and 7,631 s on the second, where its threads kept about four
cores busy.

The first lane build ran the repair stage with the old margin of 5 ps. It swapped one cell in f200 and two
in shift, and the stage's own timing read hold met. The lane's complete sign-off then failed slack on two
endpoints::

    hold/f200/FF   -0.6 ps   tbl_rdata_b[80] to u_table_pipe.data_b[80]
    hold/shift/FF  -2.0 ps   scan_in[3]

Sign-off times one corner a session, the stage both corners in one, and the gap was at least 6.1 ps in f200
and 7.5 ps in shift. The stage now holds 12 ps, for its cell swaps and for the slew sizing that follows them.
With it, on both machines, in the stage's own timing (hold at the worst of SS and FF)::

    session   swaps   hold before    hold after    CCLK setup at SS after
    f200      304     +4.4 ps        +10.9 ps      +31.9 ps
    shift       8     +3.6 ps        +8.4 ps
    f100        7     +10.9 ps       +10.9 ps      +31.9 ps

No pin is over the slew limit after any session. The routed lane has 45,830 cells, 2,592 of them hold
buffers, and 1,863 taps (route-8: 46,020 and 2,876).

Sign-off
--------

``signoff run signoff/rtm_lane.toml -j 6 --record`` on the second machine's lane (3,755 s)::

    pass     lock, placement, size, structure, design, equiv, lvs, grid, crossings, parasitics, electrical,
             corners, slack (54), power (16.0 mW), routing, bench (18), coverage, ir, drc, gatesim (24), rtl,
             mutants (survivor 103, as before), constrained, exceptions, clocks (21), sdc (32)
    n/a      frozen, rebuilt, macros, antenna, levels, goals, faults, record (16 figures written to
             runs/signoff.csv)

    SIGNOFF PASS rtm_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults,
    record

Timing at sign-off, the worst of each mode::

    mode    SS setup     FF hold     worst hold path                              route-9
    f200    +31.9 ps     +2.1 ps     tbl_rdata_b[80] to u_table_pipe.data_b[80]   +21.1 / +4.8 ps
    f100    +31.9 ps     +2.1 ps     as in f200                                   +4.8 ps
    shift                +0.3 ps     scan_in[4] to u_parser_0.mid_pair_2[19]/SI   +4.0 ps

Sign-off read hold 8.8 ps below the stage in f200 and 8.1 ps below it in shift, so the 12 ps margin left
0.3 ps in shift. The worst slew is 302.0 ps at FF and 293.3 ps at SS (``_61146_/A``), the worst clock-pin
slew at TT 55.7 ps against 60, the CCLK port registers within 18.1 ps of their mean at SS and 13.3 ps at FF
against 44.4, and the lane-clock ones within 15.8 ps against 50 (LCLK_F) and 77.6 (LCLK_S). IR drop is
0.384% on VDD and 0.291% on VSS. DRC is clean on the deck's sample of 36 of 156 windows, with no class of
error beyond a stock block's.

The project's own checks on route-13's lane netlist pass: the scan shift simulation (8 of 8 chains of
1,990 flops), the four-state simulation (8 control outputs) and the clock-switch run (8 of 8 lanes, 200
switches each, shortest phase 493 ps, slowest switch 4.59 LCLK_S cycles). The routed lane's picture in
``runs/rtm_lane_final.png`` is route-13's.

Top
---

The top was started twice on the first machine and stopped both times, the first time because its lane had
to be rebuilt with the wider repair margin and the second when the machine was shut down. On the second
machine it was started on route-13's signed-off lane and reached global route, where the session ended
before detailed routing. The f200 session of global route (4,330 s, 4,289 s of it in repair)::

    figure                          second machine       first attempt         route-10
    overflow                        539 in 450 gcells    418 in 329 gcells     376 in 295 (both sessions)
    CCLK setup at SS                -33.7 ps             -31.4 ps
    LCLK_F setup at SS              +28.9 ps
    CCLK setup at FF                +125.5 ps

Of the 450 overflowing gcells, 336 lie between x = 400 and 500 um and most of them between y = 120 and
140 um, at lane 3's table macros and west of the histogram macro, where route-10's congestion was too. The
top's cells grew by about 2,600 at synthesis with the merge stages' skid muxes. The placement picture
(``build/sheriff_rtm/place.png``, not committed) shows the top's cells massed more densely than in route-12's
between lane 3's second table macro and the histogram macro. Which modules' cells fill that gap was not
read.

The setup miss is route-10's path: ``exp_tready``, with its 400 ps input delay, reaches
``u_rec_merge.sent`` through three hold buffers and a chain of six wire buffers (about 190 ps), since the
register stands far from the port. Route-11's repair stage on the routed database mended it there by taking
the hold buffers off.

The sdc check's two 'tool:' rows were tried again with signoff 1.6d, in an early run of the top's synthesis
netlist on route-13's lane views, with the same result: at SS the descriptor inputs read a written minimum of 0.48 ns against at most 0.04,
and the lane-clock scan outputs a written maximum of -0.34 ns against at least 0.1.

Not run or not finished
-----------------------

- The top has not been routed from the mended RTL, and has no sign-off, flat timing or hand-off views on it.
  Its global route overflows more than route-10's, which detailed routing cleared; whether this one routes
  clean, and a cure for the hotspot at lane 3 and the histogram macro, are open.
- The hand-off constraints of each mode at FF have not been timed with a delivered netlist and parasitics.
- The lane's hold margin in shift at sign-off is 0.3 ps. The gap between the repair stage's timing and
  sign-off's grew from 7.5 ps on the first build to 8.1 ps here.
