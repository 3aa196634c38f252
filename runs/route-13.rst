Route-13: the mended RTL, lane laid out and signed off
======================================================

Route-13 lays out both levels from the RTL of 6528052, which mends three faults against the specification:
a merge stage's readies after an idle cycle, the reference time of a scan op, and the captured lane-clock
count under a lane reset (rows 27 to 29 of the design review). The flow is that of route-12 with two changes:
the hand-off constraints are written for each mode and corner (7a11112), and the repair stage on the routed
database holds hold to 12 ps instead of 5 (1ff3c80). The lane was built twice from the same inputs, on two
machines. The second build gave the first's synthesis, outline, global-route and routing figures again. The top
was routed clean and taken through the repair stage; its clock stage broke hold and was started again with
a new rule, and a new setup stage took the last setup miss. The top's sign-off run failed on one slew pin,
and the build machine was replaced before its last checks were read, with every database of the top.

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
machine it was built on route-13's signed-off lane. The f200 session of global route took 4,330 s, 4,289 s
of it in repair::

    figure                          second machine       first attempt         route-10
    overflow                        539 in 450 gcells    418 in 329 gcells     376 in 295 (both sessions)
    CCLK setup at SS                -33.7 ps             -31.4 ps
    LCLK_F setup at SS              +28.9 ps
    CCLK setup at FF                +125.5 ps

Of the 450 overflowing gcells, 336 lie between x = 400 and 500 um and most of them between y = 120 and
140 um, at lane 3's table macros and west of the histogram macro, where route-10's congestion was too. The
top's cells grew by about 2,600 at synthesis with the merge stages' skid muxes. In the placed top, 1,911
cells stand between x = 400 and 500 um and y = 110 and 150 um: 343 registers of merge stage 3, 821 gates of
the flat synthesis, whose names give no module, 320 placement buffers, 72 other repair buffers, 119 taps and
53 cells of the histogram.

The build was stopped once during the shift hold session of global route. Make then found the f200
session's database under the target's name and went on to detailed routing without the second session. That
route was stopped, the session was run by hand, and the Makefile now moves the first session's database to
its own name (1ce1210). The shift hold session (2,789 s) left an overflow of 550 in 421 gcells::

    scene       before              after
    shift SS    -43.5 ps (50)       +17.8 ps (0)
    shift FF    -92.2 ps (83)       -60.2 ps (399), u_hist.rdata_q[44] to u_hist.macro_wdata[44]

The worst path at FF is launched from the histogram's read-data clock gate and captured on lane 3's tap,
whose tree reaches the register 201 ps later, 165 ps of it on one clock buffer's wire.

Detailed routing at 8 threads went from 20,431 violations after its first iteration and 4,078 after its
second to one metal spacing on M3, which stayed through the last of about 50 iterations (4,469 s). The
routing repair session routed the nets of that violation and their neighbours again, 263 nets, and ended
with 0 violations (2,058 s).

The repair stage on the routed database, both corners in each session::

    session   before                                after                               edits                         time
    f200      CCLK -74.7 ps at SS (240 endpoints),  CCLK -43.8 ps at SS (2), hold       4 hold buffers removed,       3,068 s
              hold -49.5 ps at FF (400)             +2.4 ps at FF                       1,019 cells swapped, 5 sized,
                                                                                        3,094 nets routed again
    shift     hold +2.4 ps at FF                    hold +12.1 ps at FF                 73 swapped, 2 sized,          2,033 s
                                                                                        10 nets routed again
    f100      CCLK -24.3 ps at SS (1)               as before                           2 nets routed again           2,057 s

Every session ended with 0 router violations. The f200 session's setup miss at its start is route-10's
path: ``exp_tready``, with its 400 ps input delay, reaches ``u_rec_merge.sent`` through four hold buffers and
a chain of six wire buffers, and the stage took the hold buffers off. After the f200 session two paths
missed setup at SS:

- ``g_lane[0].u_lane/scan_out[1]`` to the port ``scan_out[1]`` in f200 (-43.8 ps). The net runs along the
  row channel from lane 0 to x = 427 um and then to the output buffer at the south edge in the clock channel
  (x = 526 um), a stretch that took 235 ps behind one BUFx16f. The shift session sized that buffer up to a
  BUFx24 for slew, and the path no longer stands among the misses in the next session's timing.
- ``u_rec_merge.u_export.own_ready`` to the clock gate of merge stage 3's output register, in f100 and f200
  (-24.3 ps). The ready drives six loads, and two hold buffers and two placement buffers stand between it
  and the gate's enable, which has 95 ps of setup. The stage removes hold buffers only where hold stays met
  without them, and it left these two.

One pin stays over the stage's slew limit (``wire21252``, a BUFx24 that no larger size helps).

The clock stage's f200 session (2,393 s) then moved 244 registers on port paths, most of them the export
stage's output registers, which sat 36 to 40 ps from the CCLK mean, onto leaves of lane 4's tap that its
estimate put 31 to 35 ps from it. It balanced the lane clock pins as before (LCLK_F within 30.3 ps at SS
and 8.1 ps at FF after routing). Hold broke::

    scene       before the stage    after the edits (estimate)    after routing
    f200 SS     +34.1 ps            -79.3 ps (56)                 -115.5 ps (105)
    f200 FF     +12.1 ps            -106.5 ps (147)               -133.0 ps (157)
    CCLK setup at SS                                              -25.8 ps (1)

The stage judged each register by its distance from the mean alone, so a register early by 37 ps could go
to a leaf late by 34 ps, and its clock moved by about 70 ps against the registers around it. The session was
stopped during the shift session. The stage now keeps a move only where hold and setup through the
register's data pins still have 12 ps and 10 ps, and otherwise puts the register back on its leaf. The clock
stage was started again from the repair stage's database with that rule (182b560). Its f200 session (2,598 s)
moved 2 registers, the register port's core reset synchronizer, and left the other 242 on their leaves. It
added 5 delay buffers on LCLK_F lane pins and 3 on LCLK_S pins, and routed 15 nets again with 0 violations.
Lane pins after routing, each against the latest lane, in the stage's own timing::

    clock     spread at SS    spread at FF    delay buffers
    LCLK_F    30.3 ps         8.1 ps          lanes 4 and 5 two each, lane 6 one
    LCLK_S    40.4 ps         13.6 ps         lane 4 one, lane 5 two

    scene       before the stage    after routing
    f200 SS     hold +34.1 ps       hold +34.1 ps, CCLK setup -24.3 ps (own_ready), LCLK_F +11.4 ps
    f200 FF     hold +12.1 ps       hold +11.9 ps

As in route-12, each delay buffer added more than the reckoned 19.9 ps at SS once routed, so the buffered
lanes end later than the unbuffered ones there, while at FF, where hold is judged, the lane pins lie close.

The shift session (2,488 s) put 4 delay buffers on the sclk pins of lanes 2, 4, 5 and 7 and routed 8 nets
again with 0 violations. After routing, each lane's sclk pin sees SCLK -8.0 to +10.7 ps from its cclk pin at
SS and -11.9 to +1.4 ps at FF (route-12: -23.1 to +11.1 and +5.0 to +32.4 ps). Hold in shift is +34.1 ps at
SS and +11.6 ps at FF, and one pin stays over the stage's slew limit.

The sdc check's two 'tool:' rows were tried again with signoff 1.6d, in an early run of the top's synthesis
netlist on route-13's lane views, with the same result: at SS the descriptor inputs read a written minimum of
0.48 ns against at most 0.04, and the lane-clock scan outputs a written maximum of -0.34 ns against at least
0.1.

Setup stage
-----------

The clock stage left ``u_rec_merge.u_export.own_ready`` 24.3 ps short of setup at SS, at the enable of merge
stage 3's output clock gate, in f200 and f100. A setup stage now follows the clock stage (9fd33d5). It moves
cells of each failing path one threshold-voltage flavour faster (R to L, L to SL) where the endpoint gains,
the worst setup slack does not fall and hold through the cell keeps 12 ps, or is no worse than before. A
swap keeps every pin and wire, so the stage routes nothing. Its shift session times each swap against the
scan paths and takes back any under which hold falls below the margin.

The stage ran by hand on the clock stage's database (``make`` would also have run the repair and clock
stages again, since 9f84d2e changed their shared procs' text; their result would be the same)::

    session   edits                                           CCLK setup at SS       hold at FF   time
    f200      _27292_ INVx1 R to L (-24.3 to -1.8 ps),        -24.3 to +15.7 ps      +11.6 ps     205 s
              _27280_ AND2x2 R to L (-1.8 to +18.2 ps)
    f100      none                                            +15.7 ps               +11.6 ps     196 s
    shift     both swaps kept, no hold path through either                           +11.6 ps     161 s

The worst CCLK path at SS then has +15.7 ps and LCLK_F +11.4 ps. The stage's procs were then merged with the
repair stage's path walk, and the merged stage, run again from the same database, wrote a byte-identical
database in each session. Final (106 s) and GDS followed; the routed top's picture in
``runs/sheriff_rtm_final.png`` is route-13's after the setup stage. The routed top has 47,162 cells besides
9,380 taps, 6.7% of them SLVT (slvt_share.py), and its utilization is 49.6% against 52% (utilization.py).

Sign-off
--------

``signoff run signoff/sheriff_rtm.toml -j 6 --record`` started on the final top after the setup stage. Its
log was last read 2 h 41 min into the run. The build machine was then replaced, and the log, the sign-off
folder and every database of route-13's top were lost with it, so the run's last checks and its verdict were
never read. The log as read::

    pass       lock, size, design, structure, equiv, bench (19), rtl, coverage, grid, gatesim (24), mutants,
               lvs, placement, crossings (8), power, parasitics, slack (63 of 63), corners, macros (15), drc
    fail       electrical: one pin over the slew limit in every mode
    n/a        frozen, rebuilt, antenna
    not read   clocks, exceptions, constrained, ir, routing, sdc, the remaining checks and the verdict

The slew miss is on ``wire21251/A``, 362.4 ps at SS, 359.6 ps at TT and 359.2 ps at FF against 320 ps. Its
net runs about 159 um from ``wire21252``, a BUFx24 at (478.2, 116.4) um, down the clock channel to
``wire21251`` at (523.2, 2.4) um beside the south edge. This is the pin that the repair stage left over its
limit, since no larger buffer helps there. The fix is a repeater halfway along the net, which needs an ECO
with routing on the final database. It was not made before the database was lost.

The run's figures reached ``runs/signoff.csv``: setup slack +6.9 ps and hold slack +7.5 ps over every mode
and corner, 70,080 timed endpoints, a wire length of 1,174,720 um and 139.1 mW, an estimate that rests on
the macros' typical-only views (route-12's record: 266.3 mW, a difference whose cause was not looked into).

Hand-off constraints at each corner
-----------------------------------

``make handoff`` wrote the views and the nine constraint files from the final database, each file from a
session with one corner loaded. In the f200 files the descriptors' minimum input delay is 40 ps plus the
lane's mean LCLK_F arrival at that corner (245.3 ps at FF, 317.1 at TT, 444.6 at SS), counted from each
lane's ``lclk_f`` pin. ``make handoff-timing`` timed the delivered files in two ways: as the chip reads them,
with the top's netlist, the lanes' timing views of the same corner and the top's SPEF
(``scripts/handoff_timing.tcl``), and flat at FF, with both levels' netlists and SPEF and each lane's clock
pin read as the first leaf input behind it (``flat_timing.py --map-lane-pins``). That leaf is the lane's
first clock buffer, 1.1 to 1.8 ps later than the other leaf on the same net, and the lane port's wire lies
before it, so the flat figures lean a little to the optimistic side. The views' arcs that disable the other
lane clock have no flat counterpart and were left out (4,168 commands). The 48 reset bounds that end on the
lanes' reset pins cannot be read flat either (OpenSTA warns that a hierarchical pin is no endpoint), which
flat_timing.py counts as a failure, and the reset bound from the ports still covers those paths::

    descriptor hold      views SS     views FF     flat FF (delivered file)    flat FF (project SDC)
    f200                 +46.3 ps     +13.0 ps     -8.2 ps (469 endpoints)     -23.4 ps
    f100                 +44.5 ps     +12.3 ps     -8.1 ps (199 endpoints)     -25.4 ps

Read flat, the delivered f200 file at FF misses descriptor hold by 8.2 ps, on the capture registers
``u_capture_1.out_beat1[246]`` of every lane, where the lanes' views read +13.0 ps, and the f100 file by
8.1 ps, where they read +12.3 ps. The views are thus 20 to 21 ps optimistic on these inputs. A view folds the lane's clock insertion into its hold check, which the
derates do not reach, while the flat read derates the capture register's clock path inside the lane. The
project's own flat timing reads the descriptors 15 ps worse again, because its constraints count from the
register nearest the mean arrival over all eight lanes rather than from each lane's pin and mean. So the
delivered constraints at FF do not give the flat figure: the chip, timing with the views, would read 21 ps
more hold margin on the descriptor inputs than the layout has. Closing this needs about 10 ps more hold delay
at the lanes' descriptor inputs, or views that carry the derates.

The same pair of readings at SS and in the other checks::

    f200 FF, every group     views                          flat (delivered file)
    CCLK hold                +11.2 ps                       -21.6 ps (76), lane 3's records into merge stage 3
    LCLK_F setup             +317.0 ps                      +295.9 ps
    CCLK setup               +129.1 ps                      +129.1 ps

Flat timing
-----------

``flat_timing.py`` on the final netlists and SPEF of both levels, with the project's constraints, after the
setup stage (2 sessions side by side, 14.2 to 34.6 minutes each)::

    mode    SS setup                     SS hold      FF hold
    f200    -4.3 ps (scan_out[1])        -25.2 ps     -23.4 ps (4,036 descriptor endpoints; CCLK -21.6 ps)
    f100    -4.3 ps (scan_out[1])        -38.5 ps     -25.4 ps
    shift                                -40.4 ps     -38.8 ps (668), inside the lanes across their domains
    (before the setup stage: setup -24.3 ps on own_ready; route-12: hold -26.7, -29.1 and -79.3 ps at FF)

The setup miss is lane 0's ``u_table_pipe.data_a[14]`` to the output ``scan_out[1]``, the path that the
repair stage's shift session sized for slew. The views read it at +15.7 ps or better.

Not run or not finished
-----------------------

- The top's sign-off after the log was last read, and its verdict. The run's folder was lost with the machine.
- The slew ECO on ``wire21251``'s net.
- ``clock_tree.py`` and ``ir_split.py`` on route-13's top, which read the sign-off folder.
- The scan shift simulation of route-13's top netlist was started, and its result was never read. The
  four-state simulation of that netlist passes, with 101 control outputs (419 s).
- Every database of route-13's top was lost with the build machine, so nothing further can be run on it. A
  new build from the sources follows in the next run.
