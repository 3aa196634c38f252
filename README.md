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

The design is not signed off. Route-9's lane is route-8's routed lane with its last hold misses taken by
swapping fifteen cells one threshold-voltage flavour slower on the routed database, which moves no wire: its
complete sign-off run ends SIGNOFF PASS, the first at either level, and the project's scan shift, four-state
and clock-switch checks pass on its netlist. The top's best layout is still route-7's top with the repair
stage's f200 and shift sessions, built on route-7's lane. Its timing checks leave setup short by 2.7 ps on one
path and one pin 0.1 ps over the slew limit, and its first DRC and LVS since route-4 find nothing but the
router's violations at lane 3's north-east corner (two supply shorts, and 16 markers of one M6 rule on the
windows checked). A trial with the histogram macro halfway up the macro row cleared that corner at global
route, and the next top build takes it with route-9's lane. Figures that rest on the macros' typical-only
views, at the top, are estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Lane throughput, every descriptor on one macro | at least 556 M/s | 562 M/s (`FIGURE desc_mps`) | bench capacity, CI of e668208 |
| Bench runs on the RTL | all pass | 12 of 12 runs at each level, the review run with five more lane cases (the bench check's 18 and 19 items pass) | signoff bench, b21459c (lane: function checks only; top: route-7 function group) |
| Coverage, lines / branches | 90% / 90% | top 99.4% / 98.4%, lane 100% / 99.5% | signoff coverage, b21459c |
| Mutants, all modules / control | 85% of 30 / 70% of 20 | top 26 of 30 / 20 of 20; lane 30 of 30 / 19 of 20 (survivors listed below) | signoff mutants, b21459c |
| Lane cells | about 26,000 | 41,358 at synthesis, 46,020 routed (2,876 hold buffers) besides 1,863 taps | route-8 |
| Top logic cells | about 14,000 | 16,266 at synthesis, 38,956 routed (10,255 hold buffers) besides 9,399 taps | route-7 |
| Lane utilization | 58% | 62.4% routed | route-8 (utilization.py) |
| Top utilization at the 5:1 aspect | 52% | 48.8% of the routed top's cells and macros in the die of 1058.4 x 211.7 um that the lane band and the port strip set (utilization.py fails on it); 46.7% at synthesis | route-7 |
| Outline at 58% / 52% from the measured areas | derived | die 1095.8 x 219.2 um (240,152 um2), lane 135.2 x 123.0 um, top then 49.5% | specification, Outline |
| Lane timing at global route, SS / FF | no negative slack | CCLK +40.1, LCLK_F +78.1, LCLK_S +558.0 / CCLK +209.5 ps; shift hold +16.5 / +10.0 ps | route-8 |
| Top timing at global route, SS / FF | no negative slack | CCLK -36.2 (scan_out[0] from lane 0), LCLK_F -38.2 (scan_out[59]), one endpoint each / CCLK +135.4, LCLK_F +101.4 ps; shift hold +26.6 / +3.3 ps after the second session | route-7 (global-route parasitics) |
| CCLK skew and insertion on a routed layout, SS | 100 ps, 595 ps | skew 186.8 ps over the block (133.6 at FF), insertion 762.9 ps; top registers 625.8 to 739.5 ps, macros 576.0 to 666.7, lanes 0 to 3 637.7 to 730.8, lanes 4 to 7 679.1 to 762.9 (route-6: skew 140.8 ps) | clock_tree.py on route-7 |
| Lane clocks on a routed layout, SS | 80 ps skew, 714 ps insertion | skew within a lane 47.9 ps; insertion 891.8 to 940.1 ps (LCLK_F) and 914.1 to 937.4 ps (LCLK_S) over the eight lanes, a spread of 48 ps against route-6's 131 | clock_tree.py on route-7 |
| SLVT share | at most 28% | 6.6% of 408,828 cells (routed lane and top, eight lanes counted) | slvt_share.py on route-7 |
| Scan chains | 8 a lane, at most 2,000 flops | 8, longest 1,990, restitched by clock leaf after the tree; the shift simulation, with the descriptors changing at random, passes 8 of 8 chains on route-9's lane netlist, and 68 of 68 on route-7's top with its lanes | scan_shift.py on route-9 (lane) and route-7 (top) |
| Four-state check | no control output unknown after reset | pass with 8 outputs on route-9's lane netlist, and with 101 outputs on route-7's top | four_state.py on route-9 (lane) and route-7 (top) |
| Clock-switch check | 200 switches a lane | pass on route-9's lane netlist, 8 of 8 lanes (shortest phase 493 ps, slowest switch 4.59 LCLK_S cycles) | clock_switch.py on route-9 |
| Lane detailed route | no violations | 0 after 9 passes (25,562 after the first), 5,329 s at 8 threads | route-8 |
| Lane sign-off, every check | SIGNOFF PASS | route-9: SIGNOFF PASS in one complete run, 26 checks pass (DRC, LVS, routing, IR drop, power, equivalence, rtl, crossings, bench and gate-level runs, mutants, coverage, slack, clocks, electrical, sdc, constrained, exceptions among them), 8 not applicable; route-7: SIGNOFF OPEN on slack, clocks and electrical | route-9 sign-off (1ab3c69, 599d6f4) |
| Lane timing at sign-off, SS / FF | no negative slack | setup +21.1 ps at SS; hold +4.8 ps at FF in f200 and f100 and +4.0 ps in shift, after 15 cells were swapped one flavour slower on the routed database (route-8: hold -1.4 ps at FF on one endpoint, -0.5 ps on scan_in[4] in shift) | route-9 sign-off |
| Lane static IR drop | 1% of 3% | 0.35% on VDD (2.47 mV) | route-9 sign-off |
| Lane slew | 320 ps | none over, worst 310.1 ps at SS (route-7: 3 pins over, worst 349.8 ps) | route-8 and route-9 sign-off |
| Lane CCLK port-register skew, clock-pin slew at TT | 44.4 ps, 60 ps | 26.0 ps, 48.0 ps (route-7: 46.0 ps and 77.8 ps, behind record slot 3's split leaves) | route-9 sign-off |
| Top global route | no overflow | 473 in 373 gcells after the stage's two sessions (429 in 351 in route-6); 450 in 365 with the histogram macro halfway up the macro row, 1 of them at lane 3's corner against 70 | route-7; route-9 trial (3c9d574) |
| Top detailed route | no violations | 16 after the pass limit (33) and a repair session that routed 167 nets again, all M6 shorts at lane 3's north-east corner on lane 4's response data nets (route-6: 18 in the same place) | route-7 |
| Top sign-off, every check | SIGNOFF PASS | route-7: in four groups, without DRC and LVS, 23 checks pass; slack, electrical, routing, levels and sdc (its two 'tool:' rows) open. Its repaired copy: timing checks as in the next rows; DRC and LVS open only at lane 3's corner; size, design, structure, equivalence, grid, coverage, placement, rtl, bench, crossings, gatesim, power, mutants, IR drop and macros pass; routing, sdc, constrained, exceptions and clocks had not reported after three hours | route-7 sign-off; route-9 on route-8's copy |
| Top timing at sign-off, SS / FF | no negative slack | output setup -113.5 ps on scan_out[0]; hold -18.5 ps at FF on 124 record merge registers in every mode (route-6: -18.3 ps and -4.7 ps; its -5.6 ps on exp_tready is gone) | route-7 sign-off |
| Top routing check | clean | the 16 router violations and 8 shorts among them (route-5: clean) | route-7 sign-off |
| Top DRC and LVS | no violation | LVS: 6 of 7 items pass, 2 supply shorts with lane 4's response data nets at lane 3's corner (the router's violations); DRC on 467 of 2,332 windows: 3 of 4 items pass, 16 markers of M6.AUX.3 at the same corner | repaired route-7 top (route-8's copy), route-9 |
| Top static IR drop, lane + top | 2%, sum 3% | top 1.528%, lane 0.349%, sum 1.877% (ir_split.py); 266.4 mW with the eight lanes at their own run's figure and the macros' typical-only views, an estimate | route-7 sign-off |
| Flat timing across the hierarchy, SS / FF | no negative slack | f200: setup -118.8 ps at SS (scan_out[0]), hold -32.3 / -35.1 ps on up to 3,137 descriptor inputs, -18.4 ps at FF on 140 record merge registers; f100: hold -20.6 / -21.3 ps; shift: hold -50.0 / -74.0 ps inside the lanes (route-6: -70.2, -80.7 and -185.6 ps) | flat_timing.py on route-7 |
| Top slew | 320 ps | 18 pins over at SS, 4 at TT and 3 at FF, worst 635.4 ps at scan_out[0]'s port buffer (route-6: 20 at SS, worst 445.3 ps) | route-7 sign-off |
| Top after slew and hold repair on the routed database | no negative slack, 320 ps | setup -2.7 ps at SS on one endpoint (the histogram's read path to the register engine), output setup and hold met in every mode, 1 pin at 320.1 ps at SS; timing checks only, on a copy of route-7's top with the f200 and shift sessions | route-8 (eco_repair.tcl of fd235f1) |

The route-7, route-8 and route-9 figures come from [runs/route-7.rst](runs/route-7.rst),
[runs/route-8.rst](runs/route-8.rst) and [runs/route-9.rst](runs/route-9.rst); the earlier runs' figures come
from their records listed in [runs/runs.rst](runs/runs.rst). Route-7's lane is from the flow of commit
505dd4d, its top from c8ace72 and 63525ec (the lane and scan clock trunks); route-8's lane is route-7's
placement with the tree stage of e7a3410; route-9's lane is route-8's routed lane through the repair stage of
1ab3c69, signed off with the configuration of 599d6f4.

## Closed and open

Closed: the specification with its derivations (including the outline from the measured areas), the review
table, the reference model and its tests, the RTL of both levels at full size, the self-checking testbench (12
runs in the lane and 12 at the top, passing, with mutants caught above the bar and coverage above 90%, both in
CI), the constraints of both levels in f200, f100 and shift, the sign-off configurations (`signoff lock`
clean), the flow from synthesis through clock trees, repair in each mode, global and detailed routing, slew
and hold repair on the routed database (cell swaps, run on the lane, and buffers, run on a copy of route-7's
top), fill, GDS and the hand-off views, and the project's own checks (scan shift, four-state, clock switch,
flat timing, clock trees, utilization, SLVT share and IR split), each seen to fail on its kept bad case.
Route-9's lane is signed off at its own level.

Open, each with its figure in signoff/pending:

- The top of record is route-7's, built on route-7's lane, with the repair stage's f200 and shift sessions
  (its f100 session has not run there). Its timing checks miss setup by 2.7 ps on one path (the histogram's
  field register to the register engine) and slew by 0.1 ps on one pin. Its router left 16 violations at lane
  3's north-east corner, where both lanes' register chain pins meet under the histogram macro, and its first
  DRC and LVS since route-4 find only those (16 markers of M6.AUX.3 on the fifth of the windows checked, two
  supply shorts). The floorplan now raises the histogram macro off that corner, which cleared it at global
  route, but gave a CCLK setup miss of 87.8 ps at global route from exp_tready to the export clock gate, whose
  clock arrives 200 ps before the export register that the input budget counts from. No top has been built
  on route-9's lane or the new floorplan yet.
- Flat timing on route-7 misses the descriptor inputs' hold by up to 35.1 ps (route-6: 80.7 ps), since the
  lanes' LCLK_F and LCLK_S arrivals still spread over 48 ps with the matched trunks, and shift hold by up to
  74.0 ps inside the lanes (route-6: 185.6 ps). Setup on scan_out[0] and hold on the record merge registers
  miss as at sign-off.
- The clock trees miss their insertion targets: CCLK reaches the registers of route-7 at up to 762.9 ps at SS
  against 595 ps, with 186.8 ps of skew against 100 (lanes 4 to 7 about 40 ps after lanes 0 to 3), and the
  lane clocks reach theirs at 892 to 940 ps against 714 ps, of which the lane's own mean arrival behind its
  mux is 429.8 ps (route-8's view, SS).
- The sign-off command cannot see registers behind a hardened block's timing view, so at the top it offers only
  the ideal clock edge as the reference for the descriptor inputs and the lanes' lane-clock scan outputs. The
  SDC counts them from each lane's clock pin plus the lane's measured mean arrival, which the command's sdc check
  reads as written values outside the locked bounds (a 'tool:' row in signoff/pending, tried again on
  route-7); flat timing across the hierarchy stands in.
- The lane is 1.8 times the cell estimate after the tree and repair, and the top logic 2.8 times its estimate
  with hold repair at a 25 ps margin, which puts a buffer on nearly every scan hop there. The locked planned
  sizes (52,000 a lane and 28,000 at the top) are twice the requirement's estimates, and the locked LCLK_S
  period (1.551516 ns) differs from the requirement's (1.551515 ns) in the last digit; both stand as the
  specification's until the limits are corrected.
- Synthesis merges the table pipeline's four copies of the source select into one register, so the split
  that the RTL makes for a net of 134 loads does not reach the netlist; the repair stages buffer that net.
- The lanes' views carry no SCLK arcs, so the top's shift mode does not time the lanes' lane-clock chains
  through the lane; flat timing in shift does.
- Four mutants survive at the top (an epoch counter bit that matters only after 2^28 cycles, a clock-mux enable
  synchronizer whose fault shows only with traffic during a switch, a reset synchronizer clocked on the other
  edge, and a macro clocked on the falling edge, which zero-delay simulation cannot tell apart), and one of the
  lane's (a table read enable whose extra reads reach no output); both levels pass the mutants check.

## Using the repository

Tools that the project needs, all installed on the build machine: `signoff` (the project's sign-off command),
OpenROAD with OpenSTA, Yosys with read_slang, KLayout, Verilator, Icarus Verilog, Python 3 and the ORFS ASAP7
platform files (`$FLOW_HOME/platforms/asap7`). The test command, which CI calls through `.ci/run`, is:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane's
flow through placement with the floorplan and scan check, the bad cases of the floorplan and analysis checks,
and `signoff run --early` on both levels. `make signoff` rebuilds both levels from the sources to GDS, runs
`signoff` on each and every project check (it takes hours and runs outside CI). Other targets: `make lane`,
`make top`, `make handoff` (GDS, LEF, Liberty a corner, netlists, SPEF and the SDC of each mode under
build/handoff), `make scan-shift four-state clock-switch netlist-cases`.
