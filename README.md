# Sheriff-RTM

Sheriff-RTM is the passive TCP round-trip and loss monitor of a network probe ASIC. Eight lane partitions
(`rtm_lane`), one for each tapped full-duplex link, parse the descriptors of both directions, hash each TCP
connection onto a 512-entry flow table held in two 256x256 macros, and measure round-trip samples from the
timestamp option and retransmissions from the sequence numbers. The top level (`sheriff_rtm`) merges install
and close records onto a 256-bit AXI4-Stream, keeps a 64-bin RTT histogram per lane in a 64x256 macro and
holds the register port. It is built in ASAP7 with the core clock at 1.125 GHz, in the modes f200, f100 and
shift.

![placed sheriff_rtm: eight lanes below, table macro pairs and the histogram macro above](runs/sheriff_rtm_place.png)

The routed lane, with its fill, is in [runs/rtm_lane_final.png](runs/rtm_lane_final.png).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst)
and the design review in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Targets and results

The design is not signed off. In route-7 the lane was rebuilt from its floorplan with the flow's shift timing
corrected (registers behind clock gates had been unclocked in the flow's own shift sessions), the core side's
shift output budget, and repair margins from route-6's sign-off. It routes clean, and its complete sign-off run
misses only one shift hold endpoint by 1.9 ps at FF and three pins of slew at SS. Route-6's top was signed off
in groups, without DRC and LVS, and the cross-hierarchy scripts ran on it; they showed the lane clocks and the
scan clock unmatched across the lanes, and the top now builds those trunks as it builds the CCLK trunk. The
top was rebuilt on route-7's lane with them, through global route and into detailed route, and has no sign-off
run yet. Figures that rest on the macros' typical-only views, at the top, are estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Lane throughput, every descriptor on one macro | at least 556 M/s | 562 M/s (`FIGURE desc_mps`) | bench capacity, CI of e668208 |
| Bench runs on the RTL | all pass | lane 18 of 18, top 19 of 19 | signoff lock,design,bench, CI of e668208 |
| Coverage, lines / branches | 90% / 90% | top 99.4% / 98.4%, lane 100% / 99.5% | signoff coverage, CI of e668208 |
| Mutants, all modules / control | 85% of 30 / 70% of 20 | top 26 of 30 / 20 of 20; lane 28 of 30 / 16 of 20 | signoff mutants, CI of e668208 |
| Lane cells | about 26,000 | 41,358 at synthesis, 46,234 routed (3,057 hold buffers) besides 1,863 taps | route-7 |
| Top logic cells | about 14,000 | 16,266 at synthesis, 38,698 routed (9,909 hold buffers) besides 9,399 taps | route-6 |
| Lane utilization | 58% | 62.5% routed | route-7 (utilization.py) |
| Top utilization at the 5:1 aspect | 52% | 48.8% of the routed top's cells and macros in the die of 1058.4 x 211.7 um that the lane band and the port strip set (utilization.py fails on it); 46.7% at synthesis | route-6 |
| Outline at 58% / 52% from the measured areas | derived | die 1095.8 x 219.2 um (240,152 um2), lane 135.2 x 123.0 um, top then 49.5% | specification, Outline |
| Lane timing at global route, SS / FF | no negative slack | CCLK +40.7, LCLK_F +76.4, LCLK_S +557.9 / CCLK +208.8 ps; shift hold +17.4 / +10.0 ps | route-7 |
| Top timing at global route, SS / FF | no negative slack | CCLK -36.2 (scan_out[0] from lane 0), LCLK_F -38.2 (scan_out[59]), one endpoint each / CCLK +135.4, LCLK_F +101.4 ps; shift hold +26.6 / +3.3 ps after the second session | route-7 (global-route parasitics) |
| CCLK skew and insertion on a routed layout, SS | 100 ps, 595 ps | skew 140.8 ps over the block (105.0 at FF), insertion 767.8 ps; top registers 631.4 to 760.2 ps, macros 627.0 to 675.4, lanes' registers 681.5 to 767.8 | clock_tree.py on route-6 |
| Lane clocks on a routed layout, SS | 80 ps skew, 714 ps insertion | skew within a lane 49.3 ps; insertion 799.7 to 931.2 ps (LCLK_F) and 795.4 to 944.7 ps (LCLK_S) over the eight lanes; route-7's top builds matched trunks (pins 344.1 to 353.0 ps on route-6's placement, against 288.4 to 378.9) | clock_tree.py on route-6 |
| SLVT share | at most 28% | 6.6% of 403,866 cells (routed lane and top, eight lanes counted) | slvt_share.py on route-6 |
| Scan chains | 8 a lane, at most 2,000 flops | 8, longest 1,990, restitched by clock leaf after the tree; the shift simulation, with the descriptors changing at random, passes 8 of 8 chains on route-7's lane netlist, and 68 of 68 on route-6's top with its lanes | scan_shift.py on route-7 (lane), route-6 (top) |
| Four-state check | no control output unknown after reset | pass with 8 outputs on route-7's lane netlist, and with 101 outputs on route-6's top | four_state.py |
| Clock-switch check | 200 switches a lane | pass on route-7's lane netlist, 8 of 8 lanes (shortest phase 493 ps, slowest switch 4.59 LCLK_S cycles) | clock_switch.py on route-7 |
| Lane detailed route | no violations | 0 after 8 passes (26,165 after the first), 4,202 s at 8 threads | route-7 |
| Lane sign-off, every check | SIGNOFF PASS | SIGNOFF OPEN in one complete run: 23 checks pass (DRC, LVS, routing, grid, IR drop, power, equivalence, rtl, crossings, bench and gate-level runs, mutants, coverage, sdc, constrained, exceptions among them); slack, clocks and electrical open | route-7 sign-off |
| Lane timing at sign-off, SS / FF | no negative slack | setup met in every mode (route-6: -17.4 ps); hold met in f200 and f100 (route-6: -2.4 ps); in shift, hold -1.9 ps at FF on one scan input (scan_in[4] to its first flop), output hold met (route-6: -10.1 ps on up to 57 outputs) | route-7 sign-off |
| Lane static IR drop | 1% of 3% | 0.35% on VDD (2.44 mV), 16.0 mW | route-7 sign-off |
| Lane slew | 320 ps | 3 pins over at SS, worst 349.8 ps at a record slot register's scan input | route-7 sign-off |
| Lane CCLK port-register skew, clock-pin slew at TT | 44.4 ps, 60 ps | 46.0 ps at SS on 1 of 1,879 port registers (a record slot register); 77.8 ps on 10 of 14,988 clock pins, behind the split leaves of record slot 3 | route-7 sign-off |
| Top global route | no overflow | 473 in 373 gcells after the stage's two sessions (429 in 351 in route-6) | route-7 |
| Top detailed route | no violations | route-7: 36 after 31 passes, still running at 35 to 46 since the twelfth when these figures were written; route-6: 18 (17 shorts, 1 spacing) within 2 um of (536, 113) um, between lanes 3 and 4 at their top edge, after the pass limit (28) and a repair session | route-7 |
| Top sign-off, every check | SIGNOFF PASS | route-7: not run. Route-6, in four groups: 25 checks pass (IR drop, power, placement, grid, macros, clocks, equivalence, rtl, bench and gate-level runs, crossings, coverage, mutants, parasitics, corners, constrained, exceptions among them); slack, electrical, routing, sdc and levels open; DRC and LVS not run | route-6 sign-off |
| Top timing at sign-off, SS / FF | no negative slack | setup -5.6 ps at SS (exp_tready into the export stage's clock gate), output setup -18.3 ps on scan_out[1]; hold -4.7 ps at FF on 5 endpoints in every mode (one chain hop) | route-6 sign-off |
| Top routing check | clean | 17 shorts and 1 spacing violation within 2 um of (536, 113) um (route-5: clean) | route-6 sign-off |
| Top static IR drop, lane + top | 2%, sum 3% | top 1.527%, lane 0.349%, sum 1.876% (ir_split.py); 266.0 mW with the eight lanes at their own run's 15.96 mW and the macros' typical-only views, an estimate | route-6 sign-off |
| Flat timing across the hierarchy, SS / FF | no negative slack | f200: setup -28.2 ps at SS (lane scan outputs to the ports), hold -70.2 / -67.1 ps on up to 3,059 descriptor inputs, -9.1 ps at FF on export outputs; f100 alike (hold -80.7 ps at SS); shift: hold -185.6 / -183.2 ps inside the lanes | flat_timing.py on route-6 |
| Top slew | 320 ps | 20 pins over at SS, 1 at TT and FF, worst 445.3 ps at a scan output's port buffer (route-5: 81, worst 555.5 ps) | route-6 sign-off |

The route-7 figures come from [runs/route-7.rst](runs/route-7.rst), which also records route-6's top sign-off,
flat timing and clock trees; the earlier runs' figures come from their records listed in
[runs/runs.rst](runs/runs.rst). Figures of route-7 are from the flow of commit 505dd4d (lane) and c8ace72 and
63525ec (the top's lane and scan clock trunks).

## Closed and open

Closed: the specification with its derivations (including the outline from the measured areas), the review
table, the reference model and its tests, the RTL of both levels at full size, the self-checking testbench
(18 runs in the lane and 19 at the top, passing, with mutants caught above the bar and coverage above 90%,
both in CI), the constraints of both levels in f200, f100 and shift, the sign-off configurations (`signoff
lock` clean), the flow from synthesis through clock trees, repair in each mode, global and detailed routing,
fill, GDS and the hand-off views, and the project's own checks (scan shift, four-state, clock switch, flat
timing, clock trees, utilization, SLVT share and IR split), each seen to fail on its kept bad case.

Open, each with its figure in signoff/pending:

- The lane's route-7 sign-off misses hold in shift by 1.9 ps at FF on one scan input, slew by up to 29.8 ps
  on 3 pins at SS, the CCLK port-register skew by 1.6 ps on one record slot register, and the clock-pin slew at
  TT (77.8 ps against 60) on 10 pins behind the split leaves of record slot 3's clock. Its rtl check passed;
  it had failed on route-6's netlist in one of two runs (a 'tool:' row).
- The top's route-7 layout reached detailed routing, whose violations stood at 35 to 46 from its twelfth pass
  (at global route's estimate one lane scan output on each clock misses setup, by 36.2 ps on CCLK and 38.2 ps on
  LCLK_F, and 473 of overflow is left in 373 gcells). Its sign-off, flat timing and clock trees have not been
  run.
- Route-6's top misses setup by 5.6 ps at SS (exp_tready into the export stage's clock gate, behind hold
  buffers on the input) and by 18.3 ps on a lane scan output's 500 um route to its port, and hold by 4.7 ps
  at FF on one chain hop between clock branches; 20 pins are over the slew limit at SS. Its router left 18
  violations between lanes 3 and 4, which the routing check counts.
- Flat timing on route-6 misses the descriptor inputs' hold by up to 80.7 ps, because the lanes' LCLK_F and
  LCLK_S arrivals spread over 130 ps, and shift hold by up to 185.6 ps inside the lanes, because their sclk
  and cclk pins saw the scan clock up to 310 ps apart. Route-7's top builds both as matched trunks; flat
  timing has not been run on it.
- The clock trees miss their insertion targets: CCLK reaches the registers of route-6 at up to 767.8 ps at SS
  against 595 ps, with 140.8 ps of skew against 100, and the lane clocks reach theirs at 795 to 945 ps against
  714 ps, and the lane's own mean arrival behind its mux is 436.7 ps (route-7's view, SS).
- The top's DRC and LVS need the machine to themselves for hours (the lane's DRC alone takes 50 minutes) and
  have not been run since route-4, where the out-of-memory killer stopped them at 26.7 and 29.5 GB.
- The sign-off command cannot see registers behind a hardened block's timing view, so at the top it offers only
  the ideal clock edge as the reference for the descriptor inputs and the lanes' lane-clock scan outputs. The
  SDC counts them from each lane's clock pin plus the lane's measured mean arrival, which the command's sdc check
  reads as written values outside the locked bounds (a 'tool:' row in signoff/pending, tried again on
  route-6); flat timing across the hierarchy stands in.
- The lane is 1.8 times the cell estimate after the tree and repair, and the top logic 2.8 times its estimate
  with hold repair at a 25 ps margin, which puts a buffer on nearly every scan hop there. The locked planned
  sizes (52,000 a lane and 28,000 at the top) are twice the requirement's estimates, and the locked LCLK_S
  period (1.551516 ns) differs from the requirement's (1.551515 ns) in the last digit; both stand as the
  specification's until the limits are corrected.
- The lanes' views carry no SCLK arcs, so the top's shift mode does not time the lanes' lane-clock chains
  through the lane; flat timing in shift does.
- The ECO stage times the routed wires and reroutes only the nets it changes, but a round with hundreds of
  changed nets takes more than 16 GB in the router, so it is not in the make chain.
- Four mutants survive at the top (an epoch counter bit that matters only after 2^28 cycles, a clock-mux enable
  synchronizer whose fault shows only with traffic during a switch, a reset synchronizer clocked on the other
  edge, and a macro clocked on the falling edge, which zero-delay simulation cannot tell apart), and six of the
  lane's (the test mux select and the scanner's time load in the all-modules draw; a retransmission-count
  limit, a parser offset bound, a counter carry and a table read enable in the control draw); both levels
  pass the mutants check.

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
