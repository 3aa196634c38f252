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
sign-off run, whose misses are listed below. The top was rebuilt against that lane (flow of commit eaee946);
where its route-6 figures are missing below, its layout or sign-off had not finished when this page was
written, and route-5's figures stand with their run named. Figures that rest on the macros' typical-only
views, at the top, are estimates.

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
- The rtl check passed every item in route-6's full lane run, after failing in route-5's full run on
  registers that it did not pair and passing alone; that difference is not explained.
- The top routes clean and has its GDS (route-5). Its function, logic and netlist checks pass (bench,
  gatesim, equivalence, rtl, crossings, structure, coverage, mutants, goals, record), as do placement, grid,
  macros, power, IR drop and the routing check (whose 50 rail shorts of route-4 are gone with the rows cut
  before the supply grid). Its timing misses setup by 33.7 ps at SS on 3 endpoints, from a lane's
  hist_valid into the histogram, and by 1.6 ps on one scan output; hold is met in f200 and f100, and missed
  by 7.3 ps at FF in shift on 33 register-port crossings; 81 pins are over the slew limit at SS.
- Flat timing across the hierarchy (both routed netlists, each lane copy with its own parasitics, f200 only)
  misses setup at SS by 112.1 ps on 1,304 descriptor-input endpoints inside the lanes and by 48.4 ps on 15
  CCLK endpoints; the lane's own run reads -23.6 ps on its descriptor inputs, so the budget split between the
  top's descriptor ports and the lanes does not hold on the routed layouts. f100 and shift were not run.
- The top's DRC and LVS need the machine to themselves (stopped by the out-of-memory killer at 26.7 and
  29.5 GB in route-4 beside other runs) and were not run on route-5.
- The sign-off command cannot see registers behind a hardened block's timing view, so at the top it offers only
  the ideal clock edge as the reference for the descriptor inputs and the lanes' lane-clock scan outputs. The
  SDC counts them from each lane's clock pin plus the lane's measured mean arrival, which the command's sdc check
  reads as written values outside the locked bounds (a 'tool:' row in signoff/pending); flat timing across the
  hierarchy stands in.
- The top's CCLK reaches its registers at 598.8 ps against the 595 ps insertion target (route-2, tree stage,
  placement parasitics), and the export stage's clock gate is 131 ps ahead of the mean.
- The lane is 2.2 times the cell estimate after the tree and repair, and the top logic 2.7 times its estimate
  with hold repair at a 25 ps margin. The locked planned sizes (52,000 a lane and 28,000 at the top) are twice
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
