# Sheriff-RTM

Sheriff-RTM is the passive TCP round-trip and loss monitor of a network probe ASIC. Eight lane partitions
(`rtm_lane`), one for each tapped full-duplex link, parse the descriptors of both directions, hash each TCP
connection onto a 512-entry flow table held in two 256x256 macros, and measure round-trip samples from the
timestamp option and retransmissions from the sequence numbers. The top level (`sheriff_rtm`) merges install
and close records onto a 256-bit AXI4-Stream, keeps a 64-bin RTT histogram per lane in a 64x256 macro and
holds the register port. It is built in ASAP7 with the core clock at 1.125 GHz, in the modes f200, f100 and
shift.

![placed sheriff_rtm: eight lanes below, table macro pairs and the histogram macro above](runs/sheriff_rtm_place.png)

The routed lane, with its fill, is in [runs/rtm_lane_final.png](runs/rtm_lane_final.png), and the routed top in
[runs/sheriff_rtm_final.png](runs/sheriff_rtm_final.png).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst)
and the design review in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Targets and results

The design is not signed off. The RTL of 6528052 mends three faults against the specification (rows 27 to 29
of the design review): a merge stage's readies after an idle cycle, the reference time that a scan op judges
against, and the captured lane-clock count under a lane reset. The hand-off constraints are now written for
each mode and corner (row 30). The bench, coverage and mutants rows below are of this RTL. Route-13's lane,
laid out from it with the repair stage's hold margin raised to 12 ps, ends SIGNOFF PASS in one complete run,
and its project checks pass on its netlist; the lane rows give its figures where they name route-13.
Route-13's top on this RTL was routed clean and taken through the repair, clock and setup stages to GDS. Its
sign-off run passed slack, DRC and LVS and failed electrical on one pin over the slew limit, and the build
machine, with that top's databases and the run's log, was replaced before the run's last checks and verdict
were read. Route-15 builds both levels again from the sources with a slew stage for such nets: its lane gave
route-13's figures and SIGNOFF PASS, and its top reached GDS but has no complete sign-off run. The last top with a complete sign-off run is
route-12's (c5b4141), built from the RTL of 92e9631, which has the three faults, on route-9's lane, and the
top rows that name route-12 are its figures.

Before the mend, route-9's lane, route-8's routed lane with its last hold misses taken by swapping fifteen
cells one threshold-voltage flavour slower on the routed database, ended SIGNOFF PASS in its complete sign-off
run, again in route-10 and route-11, and passed the project's scan shift, four-state and clock-switch checks
on its netlist. Route-12's top is route-10's routed top through a repair stage, which takes hold buffers off
paths that miss setup and sizes drivers for slew (route-11), and then a clock stage, which moves one port
register to a leaf nearer the mean and balances the lane and scan clock trunks lane by lane. Its complete
sign-off run ends SIGNOFF OPEN: 28 checks pass, among them timing in every mode at every corner (setup +46.1
ps at SS, hold +1.0 ps at FF), slew, clocks, DRC, LVS, routing, IR drop, equivalence, the bench, gate-level
runs, mutants and coverage, and only the sdc check stays open, on its two rows where the command cannot see
the registers inside the lanes' views. Flat timing across the hierarchy still misses hold, and the clock trees
miss their targets. Figures that rest on the macros' typical-only views, at the top, are estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Lane throughput, every descriptor on one macro | at least 556 M/s | 562 M/s (`FIGURE desc_mps`) | bench capacity in signoff bench, edb950a |
| Bench runs on the RTL | all pass | 12 of 12 runs at each level, with the cases of design review rows 27 to 29 (the bench check's 18 items at the lane and 19 at the top pass); the RTL-only check that a captured lane-clock count stands still, in the reset_sweep run (`make rtl-probes`) | signoff bench and rtl_probes.py, edb950a |
| Coverage, lines / branches | 90% / 90% | top 99.4% / 98.4%, lane 100% / 99.5% | signoff coverage, edb950a |
| Mutants, all modules / control | 85% of 30 / 70% of 20 | top 27 of 30 / 20 of 20; lane 30 of 30 (two more proved equivalent) / 19 of 20 (survivors listed below) | signoff mutants, edb950a |
| Lane cells | about 26,000 | 41,445 at synthesis, 45,830 routed (2,592 hold buffers) besides 1,863 taps (route-8: 41,358 and 46,020) | route-13 |
| Top logic cells | about 14,000 | 19,186 at synthesis of the mended RTL, whose merge stages gained skid muxes (route-10: 16,576); 47,162 routed besides 9,380 taps (route-12: 40,479; route-7: 38,956, 10,255 of them hold buffers) | route-13 (slvt_share.py) |
| Lane utilization | 58% | 62.3% routed (route-8: 62.4%) | route-13 (utilization.py) |
| Top utilization at the 5:1 aspect | 52% | 49.6% of the routed top's cells and macros in the die that the lane band and the port strip set (utilization.py fails on it); route-12: 48.9% | route-13 (utilization.py) |
| Outline at 58% / 52% from the measured areas | derived | die 1095.8 x 219.2 um (240,152 um2), lane 135.2 x 123.0 um, top then 49.5% | specification, Outline |
| Lane timing at global route, SS / FF | no negative slack | CCLK +47.1, LCLK_F +69.8, LCLK_S +560.6 / CCLK +202.5 ps; shift hold +19.6 / +10.1 ps (route-8: CCLK +40.1 / +209.5 ps) | route-13 |
| Top timing at global route, SS / FF | no negative slack | CCLK +5.5, LCLK_F +31.2 / CCLK +180.6, LCLK_F +101.2 ps; shift hold +25.9 / +3.5 ps after the second session | route-10 (global-route parasitics) |
| CCLK skew and insertion on a routed layout, SS | 100 ps, 595 ps | skew 140.6 ps over the block (112.7 at FF), insertion 789.7 ps; top registers 706.7 to 783.3 ps, macros 649.1 to 722.9, lanes 700.3 to 789.7 (route-7: skew 186.8 ps, insertion 762.9 ps) | clock_tree.py on route-12 |
| Lane clocks on a routed layout, SS | 80 ps skew, 714 ps insertion | skew within a lane 41.8 ps; insertion 929.8 to 958.9 ps (LCLK_F) and 927.8 to 962.6 ps (LCLK_S) over the eight lanes, met at FF, where the lanes' latest registers lie within 11.7 ps (LCLK_F) and 23.5 ps (LCLK_S) of each other (route-11: 900.6 to 941.1 ps and 878.9 to 939.9 ps) | clock_tree.py on route-12 |
| SLVT share | at most 28% | 6.9% of 413,802 cells (routed lane and top, eight lanes counted), 6.7% of the top's (route-12: 6.5%) | slvt_share.py on route-13 |
| Scan chains | 8 a lane, at most 2,000 flops | 8, longest 1,990, restitched by clock leaf after the tree; the shift simulation, with the descriptors changing at random, passes 8 of 8 chains on route-13's lane netlist, and 68 of 68 on route-12's top with route-9's lanes; on route-13's top it was started and its result never read | scan_shift.py on route-13's lane and route-12's top |
| Four-state check | no control output unknown after reset | pass with 8 outputs on route-13's lane netlist, and with 101 outputs on route-13's top | four_state.py on route-13 |
| Clock-switch check | 200 switches a lane | pass on route-13's lane netlist, 8 of 8 lanes (shortest phase 493 ps, slowest switch 4.59 LCLK_S cycles) | clock_switch.py on route-13 |
| Lane detailed route | no violations | 0 after 6 iterations (25,496 after the first), 7,631 s at 8 threads (3,732 s for the same result on another machine) | route-13 |
| Lane sign-off, every check | SIGNOFF PASS | route-13: SIGNOFF PASS in one complete run, and again on route-14's rebuild with the same recorded figures, 26 checks pass (DRC, LVS, routing, IR drop, power, equivalence, rtl, crossings, bench and gate-level runs, mutants, coverage, slack, clocks, electrical, sdc, constrained, exceptions among them), 8 not applicable; route-9 to route-11 alike on the older RTL | route-13 lane sign-off (edb950a) |
| Lane timing at sign-off, SS / FF | no negative slack | setup +31.9 ps at SS; hold +2.1 ps at FF in f200 and f100 and +0.3 ps in shift, with the repair stage holding 12 ps (the first route-13 build, at 5 ps: -0.6 ps at FF on tbl_rdata_b[80] and -2.0 ps on scan_in[3] in shift; route-9: +21.1, +4.8 and +4.0 ps) | route-13 sign-off |
| Lane static IR drop | 1% of 3% | 0.384% on VDD (2.69 mV) (route-9: 0.35%) | route-13 sign-off |
| Lane slew | 320 ps | none over, worst 302.0 ps at FF and 293.3 ps at SS (route-9: 310.1 ps) | route-13 sign-off |
| Lane CCLK port-register skew, clock-pin slew at TT | 44.4 ps, 60 ps | 18.1 ps, 55.7 ps (route-9: 26.0 ps and 48.0 ps) | route-13 sign-off |
| Top global route, current RTL | no overflow | 539 in 450 gcells after the f200 session, 550 in 421 after the shift hold session, 336 of the first at x = 400 to 500 um where merge stage 3's registers and the flat synthesis's gates crowd lane 3's table macros and the histogram macro | route-13 |
| Top detailed route, current RTL | no violations | 0 after the routing repair session (1 left after about 50 iterations, 20,431 after the first, 4,469 s at 8 threads); 0 after each session of the repair stage | route-13 |
| Top repair stage on the routed database, current RTL | no negative slack | CCLK setup at SS from -74.7 ps to -24.3 ps (own_ready into a merge stage's clock gate), with four hold buffers on exp_tready removed; hold at FF from -49.5 ps to +12.1 ps after 1,092 cell swaps; one pin over the stage's slew limit | route-13 |
| Top clock stage, current RTL | port skew 44.4 ps; lane clocks matched at every lane | 2 port registers moved (the first session moved 244 and broke hold by 133.0 ps); lane pins within 30.3 ps (LCLK_F) and 40.4 ps (LCLK_S) at SS and 8.1 and 13.6 ps at FF; sclk pins -11.9 to +1.4 ps from the cclk pins at FF; hold +11.9 ps (f200) and +11.6 ps (shift) at FF, CCLK setup -24.3 ps at SS, in the stage's own timing; 0 router violations | route-13 (182b560) |
| Top setup stage, current RTL | no negative slack | two cells on own_ready's path moved from R to L: CCLK setup at SS from -24.3 to +15.7 ps, LCLK_F +11.4 ps, hold at FF +11.6 ps unchanged, no routing | route-13 (9fd33d5) |
| Top sign-off on the current RTL | SIGNOFF PASS | route-13: slack (63 of 63), drc, lvs and 17 other checks pass; electrical fails on one pin, wire21251/A, 362.4 ps at SS against 320, in every mode; the remaining checks and the verdict were not read before the machine was replaced; the run recorded setup +6.9 ps and hold +7.5 ps over every mode and corner | route-13 sign-off |
| Hand-off constraints at FF against flat timing | the delivered constraints give flat timing's descriptor hold | not met: with the lanes' views descriptor hold reads +13.0 ps (f200) and +12.3 ps (f100), read flat with the same files -8.2 and -8.1 ps | make handoff-timing on route-13 (303b5e6) |
| Top global route | no overflow | 376 in 295 gcells after the stage's two sessions, 208 of the first session's 352 west of the histogram macro at lane 3's table b (route-7: 473 in 373) | route-10 |
| Top detailed route | no violations | 0 (14,963 after the first pass, 2,165 s at 8 threads), and 0 after each route of the repair stage (route-7: 16 shorts at lane 3's north-east corner) | route-10 |
| Top sign-off, every check | SIGNOFF PASS | route-12: SIGNOFF OPEN, 28 checks pass, sdc open on its two 'tool:' rows; port skew at most 30.7 ps (SS), 22.4 ps (TT) and 21.0 ps (FF) against 44.4 (route-11: SIGNOFF FAIL, clocks on one port register, 53.7 ps at FF) | route-12 sign-off (c5b4141) |
| Top timing at sign-off, SS / FF | no negative slack | setup +46.1 ps at SS in f200 (lane 0 to scan_out[5]) and +47.3 ps in f100; hold +7.2 ps at FF in f200 and f100, +1.0 ps in shift (route-11: +49.8 ps, +1.9 ps in shift; route-10: setup -60.1 ps on exp_tready; route-7: hold -18.5 ps at FF) | route-12 sign-off |
| Top routing check | clean | clean (route-7: 16 router violations, 8 shorts) | route-12 sign-off |
| Top DRC and LVS | no violation | LVS clean; DRC clean on the 467 of 2,332 windows that the deck samples, with no class of error beyond a stock block's (route-7's copy: 16 markers of M6.AUX.3 at lane 3's corner) | route-12 sign-off |
| Top static IR drop, lane + top | 2%, sum 3% | top 1.529%, lane 0.352%, sum 1.882% (ir_split.py); 266.3 mW with the eight lanes at their own run's figure and the macros' typical-only views, an estimate | route-12 sign-off |
| Flat timing across the hierarchy, SS / FF | no negative slack | route-13: setup -4.3 ps at SS (lane 0 to scan_out[1]); hold on the descriptor inputs -25.2 / -23.4 ps in f200 and -38.5 / -25.4 ps in f100, CCLK hold -21.6 ps at FF; shift hold -40.4 / -38.8 ps inside the lanes across their clock domains. Route-12: setup met; descriptor hold -26.3 / -26.7 ps in f200 and -28.3 / -29.1 ps in f100; shift -51.3 / -79.3 ps (route-11: -163.9 ps in shift) | flat_timing.py on route-13 after the setup stage, and on route-12 |
| Top slew | 320 ps | none over, worst 309.0 ps at SS (input20301/Y) (route-10: 349.1 ps at scan_in[42]'s input buffer; route-7: 18 pins over) | route-11 and route-12 sign-off |
| Top repair stage on the routed database | no negative slack, 320 ps | CCLK setup at SS from -78.6 to +57.9 ps, with the five hold buffers on exp_tready removed; f200: 61 cells swapped, 5 sized up for slew, 12 slew and 2 hold buffers; shift: 117 swapped, 48 hold buffers; f100: none; hold at FF from -8.9 ps (f200) and -37.1 ps (shift) to +5.1 and +0.9 ps in the stage's own timing; no pin over the slew limit; 0 router violations after each session | route-11 (706f7c5) |
| Top clock stage on the routed database | port skew 44.4 ps; lane clocks matched at every lane | u_hist.pick_bin_q[1] moved from a leaf 49.6 ps from the CCLK mean (early arrival at FF) to one 8.2 ps from it; lane pins at FF within 7.0 ps (LCLK_F) and 19.5 ps (LCLK_S), from 30.3 and 44.8 ps; each lane's sclk pin -23.1 to +11.1 ps from its cclk pin at SS and +5.0 to +32.4 ps at FF, from +17.1 to +135.1 ps; 51 delay buffers added, 8 removed; hold and setup as at the stage's start but for CCLK setup on the reset path (+131.4 ps, from +140.1) and LCLK_F setup (+46.1 ps, from +49.8); 0 router violations | route-12 (c5b4141) |

The route-7 to route-12 figures come from [runs/route-7.rst](runs/route-7.rst),
[runs/route-8.rst](runs/route-8.rst), [runs/route-9.rst](runs/route-9.rst),
[runs/route-10.rst](runs/route-10.rst), [runs/route-11.rst](runs/route-11.rst) and
[runs/route-12.rst](runs/route-12.rst), route-13's from [runs/route-13.rst](runs/route-13.rst), route-14's from
[runs/route-14.rst](runs/route-14.rst), route-15's from [runs/route-15.rst](runs/route-15.rst), and the
earlier runs' figures come from their records listed in [runs/runs.rst](runs/runs.rst). Route-7's lane is from
the flow of commit 505dd4d, its top from c8ace72 and 63525ec (the lane and scan clock trunks); route-8's lane
is route-7's placement with the tree stage of e7a3410; route-9's lane is route-8's routed lane through the
repair stage of 1ab3c69, signed off with the configuration of 599d6f4; route-10's top is built from the
sources of 40e46e7 on route-9's lane; route-11's top is route-10's detailed route through the repair stage of
706f7c5, which leaves route-9's lane as it was; route-12's top is route-11's through the clock stage of
c5b4141; and the runs of route-10 to route-12 use the bench of ae58a5a. Route-13's lane is built from the
sources of 1ff3c80 (the RTL of 6528052) and signed off with the configuration and bench of edb950a. Route-13's
top is built on that lane with the flow of 182b560 through the clock stage and the setup stage of 9fd33d5,
and its hand-off constraints are timed with the scripts of 303b5e6. Route-15 builds both levels from the
sources of d2921fc. Every ECO stage in the tree runs in the make chain. The ECO stage of eco-1 and eco-2,
which never finished a round and was removed in 6179418, runs at that commit's parent, 2faf160.

## Closed and open

Closed: the specification with its derivations (including the outline from the measured areas), the review
table, the reference model and its tests, the RTL of both levels at full size, the self-checking testbench (12
runs in the lane and 12 at the top, passing, with mutants caught above the bar and coverage above 90%, both in
CI), the constraints of both levels in f200, f100 and shift, the sign-off configurations (`signoff lock`
clean), the flow from synthesis through clock trees, repair in each mode, global and detailed routing, slew
and hold repair on the routed database (cell swaps, buffers, hold buffers taken off setup misses and drivers
sized for slew; run on both levels in route-11), a clock stage on the routed top (port registers onto
leaves nearer their clock's mean, lane and scan clock trunks balanced lane by lane; route-12), a setup
stage of threshold-voltage swaps after it (route-13), fill, GDS and the hand-off views, and the project's own
checks (scan shift, four-state, clock switch, flat timing, clock trees, utilization, SLVT share and IR split),
each seen to fail on its kept bad case.
Route-13's lane, on the current RTL, is signed off at its own level.

Open, each with its figure in signoff/pending:

- The top has no complete sign-off run on the RTL of 6528052. Route-13's top overflowed 550 in 421 gcells at
  global route, mostly at lane 3's table macros and the histogram macro, and routed clean. The repair, clock
  and setup stages on the routed database left CCLK setup at +15.7 ps at SS and hold at +11.6 ps at FF in
  their own timing. Its sign-off run passed slack, DRC and LVS and failed electrical on one pin over the slew
  limit (362.4 ps at SS against 320 ps), on a 159 um net down the clock channel that no larger driver
  serves. The build machine was replaced before the run's last checks were read, and every database of that
  top was lost. A slew stage after the setup stage now puts a repeater halfway along such a net (a97878a).
  Route-15's top reached GDS through it, with one repeater on that net routed with 0 violations and CCLK
  setup +15.6 ps at SS in the stage's own timing. A sign-off run of its slack and electrical checks alone
  passed both (hold +11.8 ps at FF), and its complete sign-off, flat timing and hand-off timing have not been
  run. On the repaired top, the slew stage's design-wide limit showed the
  lanes' scan_in pins at up to about 2.6 ns at SS, which no check judges, since the lanes' views set no limit
  there; they have no repeater (route-14).
- The delivered constraints at FF do not give flat timing's descriptor hold. Timed with the lanes' views
  they read +13.0 ps (f200) and +12.3 ps (f100), and read flat, with each lane's clock pin taken as the first
  leaf behind it, -8.2 and -8.1 ps. The views fold the lane's clock insertion into the hold check, where the
  derates do not reach it, and so read about 21 ps optimistic on these inputs. On the worst input the lane's
  own timing at FF gives a hold constraint of 255.7 ps with the derates, where the view has 241.6 ps, the
  figure without them (route-14).
- Route-12's top has no timing, slew, clock or DRC miss at sign-off, and its complete run ends SIGNOFF OPEN,
  open only on the sdc check's two 'tool:' rows below, so the top cannot reach SIGNOFF PASS while they stand.
- Flat timing on route-13 misses setup by 4.3 ps at SS on lane 0's path to scan_out[1], and hold on the
  descriptor inputs by up to 25.2 ps in f200 and 38.5 ps in f100 at SS, past route-12's 28.3 ps, with CCLK
  hold -21.6 ps at FF on lane 3's records into merge stage 3 and shift hold -40.4 ps inside the lanes. Flat
  timing on route-12 met setup in every mode and missed hold on the descriptor inputs by up to 26.7 ps at FF
  in f200 and 29.1 ps in f100 (route-11: 40.5 and 43.0 ps). The clock stage brought the lanes' clock pins
  within 7.0 ps (LCLK_F) and 19.5 ps (LCLK_S) of each other at FF; what remains is the derates on the
  reference register's and the capture register's clock paths, which share no credited common path, and each
  lane's own skew. Closing it needs about 30 ps more hold delay on the descriptor inputs than the top's sign-
  off asks for. In shift it misses hold by up to 79.3 ps at FF (route-11: 163.9 ps): on top outputs, whose
  budgets in a flat session count from the scan clock's mean over the lanes' registers, and on crossings
  inside the lanes, whose sclk pins still see SCLK 5 to 32 ps after their cclk pins at FF, since cells alone
  cannot match the trunk's wires at both corners; the scan inputs into the lanes now meet hold
  (runs/route-12.rst, Flat timing).
- The clock trees miss their insertion targets: CCLK reaches the registers of route-12 at up to 789.7 ps at SS
  against 595 ps, with 140.6 ps of skew against 100 (route-7: 186.8 ps), and the lane clocks reach theirs at
  928 to 963 ps against 714 ps, of which the lane's own mean arrival behind its mux is 429.8 ps (route-8's
  view, SS); the clock stage delays the earlier lanes to the latest. The top's branch target (646.9 ps at
  placement) was set by one record merge stage's gate branch, about 59 ps after the lanes.
- The sign-off command cannot see registers behind a hardened block's timing view, so at the top it offers only
  the ideal clock edge as the reference for the descriptor inputs and the lanes' lane-clock scan outputs. The
  SDC counts them from each lane's clock pin plus the lane's measured mean arrival, which the command's sdc check
  reads as written values outside the locked bounds (a 'tool:' row in signoff/pending, tried again on
  route-12 and, with signoff 1.6d, on route-13's lane views, with the same result); flat timing across the
  hierarchy stands in.
- The lane is 1.8 times the cell estimate after the tree and repair, and the top logic 2.8 times its estimate
  with hold repair at a 25 ps margin, which puts a buffer on nearly every scan hop there. The locked planned
  sizes (52,000 a lane and 28,000 at the top) are twice the requirement's estimates, and the locked LCLK_S
  period (1.551516 ns) differs from the requirement's (1.551515 ns) in the last digit; both stand as the
  specification's until the limits are corrected.
- Synthesis merges the table pipeline's four copies of the source select into one register, so the split
  that the RTL makes for a net of 134 loads does not reach the netlist; the repair stages buffer that net.
- The lanes' views carry no SCLK arcs, so the top's shift mode does not time the lanes' lane-clock chains
  through the lane; flat timing in shift does.
- Three mutants survive at the top: an epoch counter bit that matters only after 2^28 cycles, which no
  register can preset; the core reset synchronizer of the register port clocked on the falling edge, which
  could acknowledge early only after a core reset shorter than the specified minimum (seen at 2 and 4 ns in
  a probe bench, not at 6 to 20 ns); and a table macro clocked on the falling edge, which performs the same
  reads and writes in the same order in zero-delay simulation. One of the lane's survives (a table read
  enable whose extra reads reach no output). The lane clock mux's enable synchronizer, a survivor until
  route-9, is caught by the clock-switch run's switch-order case. Both levels pass the mutants check.
- The tests of rows 27 to 29 have known limits. The check that a captured lane-clock count stands still
  names the lanes' internals, so it runs on the RTL only (`make rtl-probes`, reset_sweep alone) and not in
  sign-off's coverage, mutants or gate-level runs. The merge latency cases compare lanes with one another
  and allow one cycle more than a cycle model gives, a bound that the specification does not state. The
  record pair behind a busy lane catches the rec_stage mutant by one cycle and was run with seeds 1 to 3
  only. The scan-op reference time is tested after a core reset only, not after a drift of 2^16 units on
  a silent lane. None of these cases has been run on a netlist outside sign-off's gate-level check.

## Using the repository

Tools that the project needs, all installed on the build machine: `signoff` (the project's sign-off command),
OpenROAD with OpenSTA, Yosys with read_slang, KLayout, Verilator, Icarus Verilog, Python 3 and the ORFS ASAP7
platform files (`$FLOW_HOME/platforms/asap7`). The test command, which CI calls through `.ci/run`, is:

    make ci

It runs the model's tests, the bench's RTL-only check with its bad case (`make rtl-probes`),
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane's
flow through placement with the floorplan and scan check, the bad cases of the floorplan and analysis checks,
and `signoff run --early` on both levels. `make signoff` rebuilds both levels from the sources to GDS, runs
`signoff` on each and every project check (it takes hours and runs outside CI). Other targets: `make lane`,
`make top`, `make handoff` (GDS, LEF, Liberty a corner, netlists, SPEF and the SDC of each mode at each
corner under build/handoff), `make scan-shift four-state clock-switch netlist-cases`.
