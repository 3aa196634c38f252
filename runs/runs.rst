Runs
====

Every run that decided something is listed here, failed ones too. Timing is at the SS corner with 5% OCV, the
10% macro derate and the uncertainty of the specification: with ideal clocks and placement parasitics up to
place-3, and with the built trees and global-route or placement parasitics in route-1. Figures that rest on the
macros' typical-only views are estimates, and so are the top's figures in route-1, which rest on lane views
from the lane's global route. DRC counts in the table are the router's own; sign-off figures are in each run's record.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 22 10 8 8 8 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - synth-1
     - rtm_lane
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,819
   * - place-1
     - rtm_lane
     - placement
     - CCLK +4.0, LCLK_F +64.7
     - 0
     - n/a
     - n/a
     - n/a
     - 8,897 (scan)
   * - place-2
     - rtm_lane
     - placement
     - CCLK +21.8, LCLK_F +76.1, LCLK_S +499.2
     - 0
     - n/a
     - n/a
     - n/a
     - 8,288
   * - place-2
     - sheriff_rtm
     - placement, not saved
     - CCLK -224.5, LCLK_F +35.7, LCLK_S +350.6
     - -5,612.1
     - n/a
     - n/a
     - n/a
     - 2,526 (synthesis)

   * - place-3
     - rtm_lane
     - placement
     - CCLK +7.6, LCLK_F +76.6, LCLK_S +471.3
     - 0
     - n/a
     - n/a
     - n/a
     - 8,240 (scan)
   * - place-3
     - sheriff_rtm
     - placement
     - CCLK +75.5, LCLK_F +21.6, LCLK_S +336.6
     - 0
     - n/a
     - n/a
     - n/a
     - 3,783

   * - route-1
     - rtm_lane
     - detailed route, fill, GDS
     - CCLK +0.3, LCLK_F +4.6, LCLK_S +559.0; FF CCLK +171.7 (global route)
     - 0
     - repaired, FF +2.0 at the repair's end
     - no overflow reported
     - 0 (17,752 after pass 0)
     - 9,485 (with taps)
   * - route-1
     - sheriff_rtm
     - clock tree, repaired (lane views from its global route)
     - CCLK -136.4, LCLK_F -262.1, LCLK_S +52.3
     - -345,501.6 (LCLK_F)
     - repaired at placement parasitics
     - n/a
     - n/a
     - 5,347 (with taps)
   * - route-2
     - sheriff_rtm
     - global route, first pass only (routed lane's views)
     - after repair: CCLK +5.3 (f100), LCLK_F +45.6, LCLK_S +360.0
     - 0
     - repaired at placement parasitics, 1,107 buffers
     - 11,121 (first pass), not converging in 103 minutes
     - n/a
     - 4,375 (with taps)

   * - route-3
     - sheriff_rtm
     - detailed route, fill, GDS; sign-off cut off (routed lane's views)
     - global route: CCLK +11.3, LCLK_F +40.9; FF CCLK +169.8
     - 0
     - repaired, 1,631 buffers
     - 190 in 141 gcells after 3 extra passes
     - 1 (14,794 after pass 0)
     - 4,442 (with taps)

   * - route-4
     - rtm_lane
     - detailed route, fill, GDS, views, sign-off
     - sign-off: -42.9 (133 rec_data outputs), -2.0 (one register); global route CCLK -8.2
     - -2,550 (outputs)
     - 12,584 buffers; shift -29.4 at sign-off
     - 0
     - 0 (26,525 after pass 0)
     - 9,686 (with taps)

   * - route-4
     - sheriff_rtm
     - detailed route, fill, GDS
     - global route: CCLK +10.0, LCLK_F +37.3; FF CCLK +185.9
     - 0
     - repaired, 1,910 buffers
     - 176 in 137 gcells after 3 extra passes
     - 0 (15,057 after pass 0)
     - 4,531 (with taps)

   * - route-5
     - rtm_lane
     - detailed route, fill, GDS, views, complete sign-off
     - sign-off: -23.6 (36 descriptor-input endpoints), -5.2 (one register, f100); global route CCLK +10.2
     - -406.8 (f200, sign-off)
     - 13,898 buffers; shift -70.5 at SS at sign-off
     - 0
     - 0 (28,893 after pass 0)
     - 9,696 (with taps)

   * - route-5
     - sheriff_rtm
     - detailed route, fill, GDS, part of sign-off
     - global route: CCLK -15.4 (exp_tready), LCLK_F +21.0; FF CCLK +182.8
     - -19.4 (global route)
     - 9,984 buffers; shift -30.5 at FF at global route
     - 222 in 177 gcells
     - 0 (14,558 after pass 0)
     - 5,021 (with taps)

   * - route-6
     - rtm_lane
     - detailed route, fill, GDS, views, complete sign-off (twice)
     - sign-off: -17.4 (15 u_bins endpoints); global route CCLK +10.5, LCLK_F +59.9
     - 0 (global route)
     - 2,494 buffers; -2.4 at FF, shift -23.0 at SS at sign-off
     - 0
     - 0 (24,786 after pass 0)
     - 8,856 (with taps)

   * - route-6
     - sheriff_rtm
     - detailed route, fill, GDS, sign-off in groups without DRC and LVS
     - sign-off: -18.3 (scan_out[1]), -5.6 (exp_tready); global route CCLK -108.2
     - -168.3 (global route)
     - 9,909 buffers; -4.7 at FF at sign-off
     - 429 in 351 gcells
     - 18 (15,192 after pass 0)
     - 5,182 (with taps)

   * - route-7
     - rtm_lane
     - detailed route, fill, GDS, views, complete sign-off
     - sign-off: +30.3; global route CCLK +40.7, LCLK_F +76.4
     - 0 (sign-off)
     - 3,057 buffers; shift -1.9 at FF at sign-off (one scan input)
     - 0
     - 0 (26,165 after pass 0)
     - 8,846 (with taps)

   * - route-7
     - sheriff_rtm
     - detailed route, route repair, fill, GDS, hand-off views, sign-off in groups without DRC and LVS
     - sign-off: -113.5 (scan_out[0]); global route CCLK -36.2 (scan_out[0]), LCLK_F -38.2 (scan_out[59])
     - -74.4 (global route)
     - 10,255 buffers; -18.5 at FF at sign-off (124 endpoints)
     - 473 in 373 gcells
     - 16 after the repair session (33 after 64 passes, 15,391 after pass 0)
     - 5,206 (with taps)

   * - route-8
     - rtm_lane
     - detailed route, fill, GDS, views, sign-off timing checks
     - sign-off: +21.1; global route CCLK +40.1, LCLK_F +78.1
     - 0 (sign-off)
     - 2,876 buffers; -1.4 at FF at sign-off (one endpoint)
     - 0
     - 0 (25,562 after pass 0)
     - 8,882 (with taps)

   * - route-8
     - sheriff_rtm
     - route-7's routed top with slew and hold repair in f200 and shift, fill, GDS, sign-off timing checks
     - sign-off: -2.7 (one register path); repair stage CCLK -5.9 at SS (scan_out[0])
     - -2.7 (sign-off)
     - 286 buffers more; met at FF at sign-off (+4.0)
     - n/a
     - 16 (unchanged)
     - n/a

   * - route-9
     - rtm_lane
     - route-8's routed lane with hold taken by cell swaps in the repair stage, fill, GDS, views, complete
       sign-off
     - sign-off: +21.1; repair stage CCLK +21.1
     - 0 (sign-off)
     - 15 cells swapped to a slower flavour; +4.0 at FF at sign-off (shift)
     - 0
     - 0 (no net routed again)
     - 8,882 (with taps)

   * - route-9
     - sheriff_rtm
     - route-8's repaired copy of route-7's top: DRC (a fifth of the windows), LVS, and the function, logic
       and layout checks
     - sign-off: -2.7 (route-8's timing checks)
     - -2.7 (sign-off)
     - met at FF at sign-off (+4.0)
     - n/a
     - DRC: 16 markers of M6.AUX.3; LVS: 2 supply shorts, all at lane 3's corner
     - n/a

   * - route-9
     - sheriff_rtm
     - floorplan trial (histogram macro halfway up the macro row) to global route, on route-8's lane views
     - global route CCLK -87.8 (exp_tready to the export clock gate), LCLK_F +80.9
     - -102.5 (global route)
     - shift +9.9 at FF after the second session
     - 450 in 365 gcells (1 at lane 3's corner, against 70)
     - n/a
     - n/a

   * - route-10
     - rtm_lane
     - route-9's lane again in a complete sign-off run, with the bench's switch-order case and the export
       stage without its clock gate among its inputs
     - sign-off: +21.1
     - 0 (sign-off)
     - +4.8 at FF (f200, f100), +4.0 (shift)
     - 0
     - 0
     - 8,882 (with taps)

   * - route-10
     - sheriff_rtm
     - from synthesis (export stage without clock gate) on route-9's lane and the raised histogram macro,
       routed, repair stage in all three modes, fill, GDS, sign-off in groups
     - sign-off: -60.1 (exp_tready to the export register enables); global route CCLK +5.5, LCLK_F +31.2
     - -9,089 (sign-off)
     - met at sign-off, +6.8 at FF (f200, f100), +1.5 (shift); 50 hold buffers and 188 swaps in the repair
       stage
     - 376 in 295 gcells
     - 0 (14,963 after the first pass); LVS and routing clean
     - 5,287.7 top cells (with taps), 46,244.1 macros

   * - route-11
     - rtm_lane
     - route-9's lane through the repair stage of 706f7c5 (the same swaps, byte-identical database and views),
       complete sign-off run on its new GDS
     - sign-off: +21.1
     - 0 (sign-off)
     - +4.8 at FF (f200, f100), +4.0 (shift)
     - 0
     - 0
     - 8,882 (with taps)

   * - route-11
     - sheriff_rtm
     - route-10's detailed route through the repair stage of 706f7c5 (hold buffers off exp_tready, drivers
       sized for slew), fill, GDS, first complete sign-off run
     - sign-off: +49.8 (lane 0 to scan_out[5]); repair stage CCLK +57.9
     - 0 (sign-off)
     - met at sign-off, +7.2 at FF (f200, f100), +1.9 (shift); 5 hold buffers removed, 50 hold and 12 slew
       buffers added, 5 drivers sized up and 178 cells swapped in the repair stage
     - 376 in 295 gcells (route-10's global route)
     - 0 after each repair session; LVS, DRC (sampled windows) and routing clean
     - 5,287.1 top cells (with taps), 46,244.1 macros

   * - route-12
     - sheriff_rtm
     - route-11's routed top through the clock stage of c5b4141 (one port register moved to another leaf,
       lane clock pins balanced with 51 delay buffers, 8 removed from the scan clock's root), fill, GDS,
       complete sign-off run
     - sign-off: +46.1 (lane 0 to scan_out[5]); SIGNOFF OPEN, only sdc's 'tool:' rows open
     - 0 (sign-off)
     - met at sign-off, +7.2 at FF (f200, f100), +1.0 (shift)
     - 376 in 295 gcells (route-10's global route)
     - 0 after each session of the clock stage; LVS, DRC (sampled windows) and routing clean
     - 5,290.3 top cells (with taps), 46,244.1 macros

   * - route-13
     - rtm_lane
     - the RTL of 6528052 from synthesis, repair stage holding 12 ps (1ff3c80), complete sign-off run;
       the first build, at 5 ps, failed sign-off slack
     - sign-off: +31.9; global route CCLK +47.1, LCLK_F +69.8
     - 0 (sign-off)
     - +2.1 at FF (f200, f100), +0.3 (shift) at sign-off; first build -0.6 and -2.0
     - 0
     - 0 after 6 iterations (25,496 after the first)
     - 8,861.6 (with taps)

   * - route-13
     - sheriff_rtm
     - the RTL of 6528052 on route-13's signed-off lane: detailed route, repair, clock and setup stages,
       final, GDS and sign-off, which failed electrical on one slew pin; its last checks and verdict were
       not read before the build machine and the top's databases were lost. The clock stage's first f200
       session broke hold (-133.0 at FF on 157 endpoints) and ran again with the rule of 182b560 (a first
       attempt on the first lane build: CCLK -31.4 at global route, overflow 418 in 329 gcells)
     - sign-off: +6.9 (record); setup stage: CCLK +15.7, LCLK_F +11.4; clock stage: CCLK -24.3 (own_ready to
       a merge stage's clock gate); global route: CCLK -33.7 (exp_tready to u_rec_merge.sent), LCLK_F +28.9
     - 0 (sign-off)
     - +7.5 at sign-off (record); +11.6 at FF after the setup stage (first f200 session of the clock
       stage: -133.0)
     - 539 in 450 gcells (f200 session), 550 in 421 after the shift hold session
     - 0 after the routing repair session (1 after detailed route, 20,431 after its first iteration)
     - 5,707.4 (sign-off record)

   * - route-14
     - rtm_lane
     - route-13's lane rebuilt from the same sources on a new build machine, complete sign-off run
     - sign-off: +31.9; global route CCLK +47.1, LCLK_F +69.8
     - 0 (sign-off)
     - +0.3 at sign-off, the worst of every mode, as route-13
     - 0
     - 0 after 6 iterations (25,496 after the first)
     - 8,807.2 (sign-off record)

   * - route-14
     - sheriff_rtm
     - the top rebuilt on route-14's lane with the slew stage of a97878a; detailed route, the repair, clock
       and setup stages and the slew stage's f200 session, then lost with the build machine
     - repair stage: CCLK -24.3 (own_ready), as route-13; global route: CCLK -33.7 (u_rec_merge.sent),
       LCLK_F +28.9, as route-13
     - -24.3 (repair stage)
     - +12.1 at FF after the repair stage
     - 539 in 450 gcells (f200 session), 550 in 421 after the shift hold session, as route-13
     - 0 after the routing repair session (1 after detailed route, 20,431 after its first iteration)
     - n/a

   * - route-15
     - rtm_lane
     - route-14's lane rebuilt from the same sources on another new build machine, complete sign-off run
     - sign-off: +31.9, as route-14
     - 0 (sign-off)
     - +0.3 at sign-off, the worst of every mode, as route-14
     - 0
     - 0 after 6 iterations (25,496 after the first)
     - 8,807.2 (sign-off record)

   * - route-15
     - sheriff_rtm
     - the top rebuilt on route-15's lane; through the slew stage to GDS, sign-off in progress
     - repair stage: CCLK -24.3 (own_ready); global route: CCLK -33.7, LCLK_F +28.9, as route-14
     - -24.3 (repair stage)
     - n/a
     - 539 in 450 gcells (f200 session), 550 in 421 after the shift hold session, as route-14
     - 0 after the routing repair session (1 after detailed route, 20,431 after its first iteration)
     - n/a

Records
-------

- :doc:`place-1` first synthesis and placement of the lane, and the cell count against the estimate.
- :doc:`place-2` the lane and the top from one tree, with the constraint fixes that the top needed.
- :doc:`place-3` both levels placed within their timing targets after the export handshake was registered.
- :doc:`route-1` clock trees, repair in each mode and routing of both levels, first pass, and the scan
  stitching fault that stalled global route.
- :doc:`route-2` the top against the routed lane's views: descriptor budgets from the lanes' registers, hold
  repair that fits, and the global route that does not converge.
- :doc:`eco-1` first rounds of the ECO stage on the routed lane, and why they did not finish.
- :doc:`route-3` the top's global route converges (no root rule, sparse macro straps, bounded passes), and
  the top is routed, filled and streamed, and its sign-off run was cut off.
- :doc:`eco-2` an ECO round on the lane that routes clean, the extraction fault that damaged earlier rounds,
  and the spacing rules that the held wires escape.
- :doc:`route-4` both levels rebuilt from the sources on a new build machine, with the lane's fixes from its
  route-1 sign-off, the lane's sign-off and the top's route.
- :doc:`trial-1` probes and flow fixes on copies of route-4's databases: the top's routing shorts, the
  unbuffered test inputs, hold after global route, and the array registers' names.

- :doc:`route-5` both levels rebuilt with trial-1's fixes and the changes from route-4's sign-off, the lane's
  complete sign-off and the top's routed layout with part of its sign-off.
- :doc:`route-6` the descriptor inputs held in shift, the chains restitched by clock leaf, the slot gates
  raised; the lane rebuilt with its complete sign-off (hold buffers from 13,898 to 2,494), the top rebuilt
  against it, and route-5's top checks that had not reported.
- :doc:`route-7` route-6's top signed off in groups, with flat timing and the clock trees across the
  hierarchy; the flow's shift timing of gated registers, the lane rebuilt with its complete sign-off (one
  hold endpoint and the clocks of one record slot open), and the top rebuilt with matched lane and scan clock
  trunks, routed and signed off in groups.
- :doc:`route-8` the lane's clock leaves split by position, its timing sign-off, and slew and hold repair on
  the routed database, tried on the lane and on a copy of route-7's top.
- :doc:`route-9` hold by cell swaps on the routed lane, the lane's complete sign-off, the histogram macro raised
  off lane 3's corner, and DRC and LVS of the repaired route-7 top.
- :doc:`route-10` the export stage without its clock gate, the top rebuilt on route-9's lane with the raised
  histogram macro and routed clean, its sign-off in groups, and the setup miss on exp_tready.
- :doc:`route-11` route-10's routed top through a repair stage that takes hold buffers off setup misses and
  sizes drivers for slew, its first complete sign-off run, and the cause of the flat shift misses.
- :doc:`route-12` a clock stage on route-11's routed top that moves one port register to another leaf and
  balances the lane and scan clock trunks lane by lane, its complete sign-off run, and flat timing after it.
- :doc:`route-13` the mended RTL (merge stages' readies, scan-op reference time, captured lane-clock count),
  the lane rebuilt and signed off with a wider hold margin in the repair stage, the top routed and
  repaired, with a clock stage that broke hold and a setup stage, its sign-off run cut short by the loss of
  the build machine, and the hand-off constraints timed with the lanes' views and flat.
- :doc:`route-14` both levels rebuilt from the sources on a new build machine, the lane's sign-off again, and
  a slew stage that puts a repeater on a net that no driver size serves.
- :doc:`route-15` both levels rebuilt again on another new build machine, with route-14's figures, and the
  lane's sign-off again.

``runs/signoff.csv`` is written by ``signoff run --record`` and is committed as that command leaves it.
