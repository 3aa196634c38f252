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

The design is not signed off. In route-6 the lane was rebuilt from the sources (flow of commit ba87ce6 from
its clock stage on, the earlier stages' scripts unchanged since) with the fixes that route-5's sign-off
called for: the descriptor inputs held in shift, the scan chains restitched by clock leaf after the tree,
the record builder's slot gates raised in the tree, and electrical repair after hold repair. Its hold buffers
fell from 13,898 to 2,494. It is routed with no router violations and has its GDS, views and a complete
sign-off run, whose misses are listed below. The top was rebuilt against that lane (flow of commit eaee946)
to its GDS, but its detailed route left 18 violations in one spot between two lanes, and its route-6
sign-off was not run; where a top figure below names route-5, it is route-5's layout. Figures that rest on
the macros' typical-only views, at the top, are estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Lane throughput, every descriptor on one macro | at least 556 M/s | 562 M/s (`FIGURE desc_mps`) | bench capacity, CI of e668208 |
| Bench runs on the RTL | all pass | lane 18 of 18, top 19 of 19 | signoff lock,design,bench, CI of e668208 |
| Coverage, lines / branches | 90% / 90% | top 99.4% / 98.4%, lane 100% / 99.5% | signoff coverage, CI of e668208 |
| Mutants, all modules / control | 85% of 30 / 70% of 20 | top 26 of 30 / 20 of 20; lane 28 of 30 / 16 of 20 | signoff mutants, CI of e668208 |
| Lane cells | about 26,000 | 41,358 at synthesis, 45,646 routed (2,494 hold buffers) besides 1,863 taps | route-6 |
| Top logic cells | about 14,000 | 16,266 at synthesis, 38,698 routed (9,909 hold buffers) besides 9,399 taps | route-6 |
| Lane utilization | 58% | 62.2% routed | route-6 (utilization.py) |
| Top utilization at the 5:1 aspect | 52% | 48.8% of the routed top's cells and macros in the die of 1058.4 x 211.7 um that the lane band and the port strip set (utilization.py fails on it); 46.7% at synthesis | route-6 |
| Outline at 58% / 52% from the measured areas | derived | die 1095.8 x 219.2 um (240,152 um2), lane 135.2 x 123.0 um, top then 49.5% | specification, Outline |
| Lane timing at global route, SS / FF | no negative slack | CCLK +10.5, LCLK_F +59.9, LCLK_S +558.0 / CCLK +201.6 ps; shift hold +26.1 / +6.1 ps | route-6 |
| Top timing at global route, SS / FF | no negative slack | CCLK -108.2 (3 lane scan outputs, worst scan_out[1]), LCLK_F -31.2 (scan_out[3]) / CCLK +99.0, LCLK_F +116.1 ps; shift hold +33.0 / +25.2 ps after the second session | route-6 (global-route parasitics) |
| CCLK insertion at SS | 595 ps | 598.8 ps at the top's registers, lanes' registers 586 to 596 ps (tree stage, placement parasitics) | route-2 |
| CCLK skew at SS, registers of both levels / with macros | 100 ps | 46 / 89 ps (tree stage, placement parasitics) | route-2 |
| Clock skew and insertion on a routed layout | 100 ps, 80 ps, 714 ps | not measured: clock_tree.py reads both levels' sign-off runs, and the top's clocks check had not reported | |
| SLVT share | at most 28% | 6.6% of 403,866 cells (routed lane and top, eight lanes counted) | slvt_share.py on route-6 |
| Scan chains | 8 a lane, at most 2,000 flops | 8, longest 1,990, restitched by clock leaf after the tree; the shift simulation, with the descriptors changing at random, passes 8 of 8 chains on the routed lane netlist and 68 of 68 on the routed top with its lanes | scan_shift.py on route-6 |
| Four-state check | no control output unknown after reset | pass with 8 outputs on the routed lane netlist, and with 101 outputs on the routed top | four_state.py on route-6 |
| Clock-switch check | 200 switches a lane | pass on the routed lane netlist, 8 of 8 lanes | clock_switch.py on route-6 |
| Lane detailed route | no violations | 0 after 6 passes (24,786 after the first), 369,191 um of wire | route-6 |
| Lane sign-off, every check | SIGNOFF PASS | SIGNOFF FAIL in two complete runs on one layout: 22 checks pass (DRC, LVS, routing, grid, IR drop, equivalence, crossings, bench and gate-level runs, mutants, coverage, sdc among them); slack, electrical and clocks open; rtl passed in the first run and failed in the second (a 'tool:' row) | route-6 sign-off |
| Lane timing at sign-off, SS / FF | no negative slack | setup -17.4 ps at SS on 15 endpoints (u_bins counters), descriptor inputs met (route-5: -23.6 ps); hold -2.4 ps at FF on 2 endpoints in f200 and f100; in shift, hold -23.0 ps (SS) / -10.7 ps (FF) on 2 to 4 scan inputs and output hold -10.1 ps (SS) / -6.7 ps (FF) on up to 57 table and record outputs | route-6 sign-off |
| Lane static IR drop | 1% of 3% | 0.349% on VDD (2.44 mV), 15.96 mW | route-6 sign-off |
| Lane slew | 320 ps | 3 pins over at SS, worst 337.4 ps (route-5: 105, 99 on one select net) | route-6 sign-off |
| Lane CCLK port-register skew, clock-pin slew at TT | 44.4 ps, 60 ps | port skew met at every corner (route-5: 58.8 ps on 10 registers); 68.2 ps on 2 of 14,988 clock pins | route-6 sign-off |
| Top global route | no overflow | 429 in 351 gcells after the stage's two sessions (222 in 177 in route-5) | route-6 |
| Top detailed route | no violations | 18 (17 shorts, 1 spacing) within 2 um of (536, 113) um, between lanes 3 and 4 at their top edge, after the pass limit (28) and a repair session; 1,145,348 um of wire (route-5: clean after 9 passes) | route-6 |
| Top sign-off, every check | SIGNOFF PASS | route-6: not run. Route-5: 22 checks pass (IR drop, power, placement, grid, macros, equivalence, rtl, bench and gate-level runs, crossings, coverage, mutants, parasitics, corners, constrained, exceptions among them), and routing passes every item; slack, electrical and sdc open; clocks fail (clock-pin slew at TT); levels open on the lane's failed report; DRC and LVS not run | route-5 sign-off, five groups |
| Top timing at sign-off, SS / FF | no negative slack | setup -33.7 ps at SS on 3 endpoints (a lane's hist_valid into the histogram), output setup -1.6 ps on one scan output; hold met in f200 and f100 (route-4: -21.2 ps on 489 endpoints); shift hold -7.3 ps at FF on 33 register-port crossings | route-5 sign-off |
| Top routing check | clean | pass: 0 shorts and 0 opens of 51,553 nets (50 rail shorts in route-4) | route-5 sign-off |
| Top static IR drop, lane + top | 2%, sum 3% | top 1.529% (10.7 mV), lane 0.341%, sum 1.870% (ir_split.py); 268.7 mW with the eight lanes at 16.35 mW each and the macros' typical-only views, an estimate | route-5 sign-off |
| Flat timing across the hierarchy, f200, SS / FF | no negative slack | SS: setup -112.1 ps on 1,304 LCLK_F endpoints (descriptor inputs into the lanes' capture registers) and -48.4 ps on 15 CCLK endpoints (hist_valid, record outputs); hold met / FF: setup and hold met (hold +0.1 ps on CCLK); f100 and shift not run | flat_timing.py on the route-5 sign-off runs |
| Top slew | 320 ps | 81 pins over at SS, 9 at TT and FF, worst 555.5 ps (5.20 ns in route-4) | route-5 sign-off |

The route-6 figures come from [runs/route-6.rst](runs/route-6.rst), route-5's from
[runs/route-5.rst](runs/route-5.rst), and the earlier runs' from their records listed in
[runs/runs.rst](runs/runs.rst).

## Closed and open

Closed: the specification with its derivations (including the outline from the measured areas), the review
table, the reference model and its tests, the RTL of both levels at full size, the self-checking testbench
(18 runs in the lane and 19 at the top, passing, with mutants caught above the bar and coverage above 90%, both in CI), the constraints of
both levels in f200, f100 and shift, the sign-off configurations (`signoff lock` clean), the flow from
synthesis through clock trees, repair in each mode, global and detailed routing, fill, GDS and the hand-off
views, and the project's own checks (scan shift, four-state, clock switch, flat timing, clock trees,
utilization, SLVT share and IR split), each seen to fail on its kept bad case.

Open, each with its figure in signoff/pending:

- The lane's sign-off misses of route-6: setup by 17.4 ps at SS on 15 endpoints of the histogram bin counters
  (global route had read +10.5 ps there: the lane repairs at a 10 ps margin, the top now at 40); hold by
  2.4 ps at FF on 2 endpoints in f200 and f100; in shift, hold by up to 23.0 ps on 2 to 4 scan inputs and
  output hold by up to 10.1 ps on up to 57 table and record outputs, the latter from the raised slot gates,
  which launch earlier against the SCLK reference register; 3 pins over the slew limit; 2 clock pins at
  68.2 ps of slew at TT. The descriptor inputs, the port-register skew and the select net of route-5 pass.
- The sign-off command's rtl check does not repeat on one netlist: route-6's final lane netlist passed every
  rtl item in one complete run and failed its register comparison in the next, on 93 registers of the RTL
  and 52 of the netlist that it did not pair (route-5's failed in its full run and passed alone). It stands
  in signoff/pending as a 'tool:' row; no own check stands in for it, and the gate-level bench runs and the
  equivalence check pass on the same netlist. The top's levels check reads the lane's failed report.
- The top's route-6 layout has its GDS but 18 router violations (17 shorts, 1 spacing) within 2 um of
  (536, 113) um, between lanes 3 and 4 at their top edge, and global route's estimate missed setup by up to
  108.2 ps on lane scan outputs, whose routes to the ports cross the die; its overflow (429 in 351 gcells)
  rose from route-5's with the added electrical and hold repair. It has no sign-off run yet.
- Route-5's top routes clean and has its GDS. Its function, logic and netlist checks pass (bench,
  gatesim, equivalence, rtl, crossings, structure, coverage, mutants, goals, record), as do placement, grid,
  macros, power, IR drop and the routing check (whose 50 rail shorts of route-4 are gone with the rows cut
  before the supply grid). Its timing misses setup by 33.7 ps at SS on 3 endpoints, from a lane's
  hist_valid into the histogram, and by 1.6 ps on one scan output; hold is met in f200 and f100, and missed
  by 7.3 ps at FF in shift on 33 register-port crossings; 81 pins are over the slew limit at SS. Its clocks
  check, run later on a copy of that build, fails on 37 register-port clock pins at 111.3 ps of slew at TT
  (the register clock's last buffers are split as leaves in route-6's flow); constrained and exceptions
  pass; sdc stays open on its two 'tool:' rows, tried again.
- Flat timing across the hierarchy on route-5 (both routed netlists, each lane copy with its own parasitics, f200 only)
  misses setup at SS by 112.1 ps on 1,304 descriptor-input endpoints inside the lanes and by 48.4 ps on 15
  CCLK endpoints; the lane's own run reads -23.6 ps on its descriptor inputs, so the budget split between the
  top's descriptor ports and the lanes does not hold on the routed layouts. f100 and shift were not run.
- The top's DRC and LVS need the machine to themselves (stopped by the out-of-memory killer at 26.7 and
  29.5 GB in route-4 beside other runs) and were not run on route-5 or route-6.
- Flat timing, the clock-tree script, the IR split and `make handoff` were not run on route-6.
- The sign-off command cannot see registers behind a hardened block's timing view, so at the top it offers only
  the ideal clock edge as the reference for the descriptor inputs and the lanes' lane-clock scan outputs. The
  SDC counts them from each lane's clock pin plus the lane's measured mean arrival, which the command's sdc check
  reads as written values outside the locked bounds (a 'tool:' row in signoff/pending); flat timing across the
  hierarchy stands in.
- The top's CCLK reaches its registers at 598.8 ps against the 595 ps insertion target (route-2, tree stage,
  placement parasitics), and the export stage's clock gate is 131 ps ahead of the mean.
- The lane is 1.8 times the cell estimate after the tree and repair (route-6), and the top logic 2.8 times its
  estimate with hold repair at a 25 ps margin. The locked planned sizes (52,000 a lane and 28,000 at the top) are twice
  the requirement's estimates, and the locked LCLK_S period (1.551516 ns) differs from the requirement's
  (1.551515 ns) in the last digit; both stand as the specification's until the limits are corrected.
- Shift mode times the crossings between the core and lane clocks as ordinary SCLK paths. The 4,300 shift hold
  buffers a lane of route-5 were on the descriptor inputs, which shift now holds; route-6's lane took 125.
- The top repairs hold at a 25 ps margin, which puts a buffer on nearly every scan hop there (8,006 hold
  buffers after the tree in route-6, with the chains restitched by leaf).
- The lanes' views carry no SCLK arcs, so the top's shift mode does not time the lanes' lane-clock chains
  through the lane.
- The ECO stage times the routed wires and reroutes only the nets it changes, but a round with hundreds of
  changed nets takes more than 16 GB in the router, so it is not in the make chain.
- Four mutants survive at the top (an epoch counter bit that matters only after 2^28 cycles, a clock-mux enable
  synchronizer whose fault shows only with traffic during a switch, a reset synchronizer clocked on the other
  edge, and a macro clocked on the falling edge, which zero-delay simulation cannot tell apart), and two of the
  lane's draw (the test mux select and the scanner's time load).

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
