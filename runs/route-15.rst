Route-15: both levels rebuilt again on another new build machine
================================================================

The build machine that held route-14's databases was replaced while the top stood after the slew stage's f200
session, so route-15 builds both levels again from the sources of d2921fc. The RTL is that of 6528052 and the
flow is route-14's, with the slew stage as changed in 21514b2. Both levels run at 8 threads, as before.

Lane
----

The lane gave route-14's figures at every stage::

    figure                              route-15                 route-14
    cells at synthesis                  41,445                   41,445
    detailed route violations           25,496 after the first   the same
                                        iteration, 0 after the
                                        sixth (3,181 s)
    repair stage swaps (f200, shift,    304, 8, 7                304, 8, 7
    f100)

``signoff run signoff/rtm_lane.toml -j 6 --record`` took 31 minutes and ended::

    SIGNOFF PASS rtm_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults,
    record

Its 16 recorded figures are route-14's, so ``runs/signoff.csv`` is unchanged. The first 16 hex digits of the
SHA-256 of the lane's outputs, for comparing a later rebuild::

    rtm_lane_slow.lib       cb94ff9545f81477
    rtm_lane_typical.lib    63df579fb2fd776a
    rtm_lane_fast.lib       90329674ef1d7d75
    rtm_lane.lef            2a0e590f03b210bd
    6_final.v               1e35018761cfd22e

Top
---

The top's synthesis gave route-14's 19,186 cells, and the f200 session of global route (3,548 s, 3,531 s of it
in repair) ended as route-14's did::

    CCLK at SS       -33.7 ps (2 endpoints)
    LCLK_F at SS     +28.9 ps
    CCLK at FF       +125.5 ps

The shift hold session (1,865 s) left route-14's overflow of 550 in 421 gcells. Detailed routing ended with
20,431 violations after its first iteration and one after the last (2,100 s), and the routing repair session
left 0 (1,124 s). The repair stage's three sessions (1,850, 1,003 and 1,015 s) ended as route-14's: CCLK setup
-24.3 ps at SS on ``own_ready``, 0 router violations, and ``wire21252``, a BUFx24, over the stage's slew limit
with no larger size to help. The clock stage (15 and 8 nets routed again, 0 violations), the setup stage (2
swaps, CCLK setup +15.7 ps at SS) and the slew stage (one repeater on ``net21251``, 2 nets routed, 0
violations, CCLK setup +15.6 ps at SS) followed, and final and GDS were written.

``signoff run signoff/sheriff_rtm.toml -j 6 --only slack,electrical,...`` passed electrical (19 of 19) and
slack (63 of 63), with hold +11.8 ps at FF in f200 and f100 and +7.5 ps in shift. Its other checks had not
ended when this was written. The scan shift simulation passed 68 of 68 chains on the top's netlist and the
four-state simulation passed on both levels.

Not run or not finished
-----------------------

- The top's complete sign-off run, the clock switch check, flat timing and the hand-off timing have not been
  run, and the hand-off views and constraints were still being written.
- The slow edges at the lanes' ``scan_in`` pins (up to about 2.6 ns at SS in route-14's slew stage timing)
  are judged by no check, and no repeater has been put on them.
