Route-8: the lane's clock leaves split by position, and slew and hold repair on the routed database
==================================================================================================

Record slot 3's clock leaves
----------------------------

Route-7's lane missed its clock checks only in record slot 3: a CCLK port-register skew of 46.0 ps against
44.4 on ``u_rec_builder.g_slot[3].data[58]`` and a clock-pin slew of 77.8 ps at TT against 60 on ten pins,
worst ``data[139]``. A probe of the final database at TT, with sign-off's parasitics, showed why. The tree
stage cuts a leaf whose sinks spread over more than 30 um into stretches, and gave each stretch the same
number of sinks in order along the leaf. The slot's registers sit in two clusters at both ends of the lane's
north edge, so two of the stretches straddled them::

    copy            sinks                                  buffer at    far sink    far sink's slew, arrival
    clock_split_4   data[139] at x 101.0, four at x 20     x 37.9 um    data[139]   77.8 ps, 189.9 ps
    clock_split_7   data[58] at x 19.7, four at x 112      x 94.4 um    data[58]    61.1 ps, 216.1 ps

The stretches are now cut by position, equal in length, and empty ones get no buffer (e7a3410). On route-7's
placement every leaf of the record slots is then cut in two, one at each cluster, and the stage adds 23
buffers instead of 39.

Lane
----

The lane was built again from route-7's placed database with that change (a build of its own beside the top's
route-7 work, 8 threads). Hold repair after the tree added 2,690 buffers in ``f200``, 107 in ``shift`` and 11
in ``f100``. Global route ended with no overflow at CCLK +40.1 ps, LCLK_F +78.1 ps and LCLK_S +558.0 ps at SS,
and shift hold +16.5 ps at SS and +10.0 ps at FF after its second session. Detailed route took 5,329 s at 8
threads beside the top's sign-off, 19.5 GB at its peak, and ended clean after 9 passes::

    pass          0      1      2    3   4  5  6  7  8
    violations  25,562  3,800  2,867  124  6  5  5  1  0

The lane has 47,883 cells with 1,863 taps and 62.4% utilization. The views' mean clock arrivals are CCLK
191.6, LCLK_F 429.8 and LCLK_S 427.7 ps at SS, and 116.4, 236.6 and 235.2 ps at FF.

Sign-off, timing checks only
----------------------------

``signoff run signoff/rtm_lane.toml --only parasitics,corners,slack,electrical,clocks -j 2`` (3,679 s)::

    figure                                  route-7            route-8
    setup at SS                             +30.3 ps           +21.1 ps
    hold at FF, f200 and f100               met                -1.4 ps, 1 endpoint (u2_tuple[19] to
                                                               g_slot[3].data[163]/D)
    hold at FF, shift                       -1.9 ps, 1         -1.4 ps and -0.5 ps (scan_in[4]), 2
    CCLK port-register skew at SS           46.0 ps            26.0 ps (limit 44.4)
    clock-pin slew at TT                    77.8 ps, 10 pins   48.0 ps, none over (limit 60)
    pins over the slew limit at SS          3                  0 (worst 310.1 ps)

The clocks and electrical checks pass every item and fail only on their pending rows, which name misses that
are gone. The new hold miss is at a register of record slot 3's east cluster (``data[163]``), on its path from
the table pipeline.

Slew and hold repair on the routed database
-------------------------------------------

A stage for the last misses (``flow/common/eco_repair.tcl``, fd235f1) extracts the routed wires, repairs slew
and hold with both corners in one session a mode, legalizes only the new cells, and routes the changed nets
with every other wire kept, so that the router checks the new wires against all the old ones (the ECO stage of
eco-2 held them as special wires, which escaped the spacing rules). Its procedures are in
``flow/common/eco_timing.tcl``. The ECO stage of eco-1 and eco-2 (``eco.tcl``, with ``eco_clock.tcl`` and the
wire holding of ``eco_route.tcl``), which no make target ran, has since been removed.

On route-8's lane the stage's own timing read -3.3 ps at FF on 3 endpoints in f200, and it added 8 hold
buffers and 2 slew buffers. The router then stopped in its first pass on DRT-1231 (``u_table_pipe.data_b[53]``
has no access point on its SE pin), three times: with the database's access points kept, found afresh, and
with a free site beside every new cell (the first two without the slew repair). No new cell lies within 3 um
of that register in its row or the rows beside it, and its net is not among the 20 changed nets, so the router
failed on an existing net that it ripped up. The stage is therefore not in the lane's make chain.

On a copy of route-7's routed top (the lanes' route-7 views), the stage ran in f200 and in shift; the f100
session was left out for time, so the final stage ran on the shift session's database. The stage's own
figures, before and after each session::

    session   repairs                                figure                     before        after
    f200      23 slew buffers on 24 nets, 1 resize,  setup at SS, CCLK          -128.2 ps     -5.9 ps
              244 hold buffers on 166 endpoints;     hold at FF                 -19.9 ps, 137 -1.9 ps, 7
              536 nets routed again (2,067 s)        pins over the slew limit   18 (SS)       2 (SS)
    shift     3 slew buffers, 42 hold buffers on     hold at FF                 -8.8 ps, 8    +2.7 ps, 0
              41 endpoints; 90 nets (1,674 s)        pins over the slew limit   2 (SS)        1 (SS)

Each session's router ended with the route's own 16 violations at lane 3's corner and no others, after 20
passes. The CCLK miss that is left at SS is the path from ``scan_out[0]``'s lane to its port.

The final stage and the GDS then ran on that database, and ``signoff run signoff/sheriff_rtm.toml --only
parasitics,corners,slack,electrical -j 4`` on it (3,526 s) against route-7's own sign-off::

    item                          route-7                                    with the repair
    output setup at SS            -113.5 ps (scan_out[0])                    met (scan_out[0] +9.4 ps)
    setup at SS                   met                                        -2.7 ps, one endpoint (u_hist.field_q[0]
                                                                             to the register engine's rdata[0])
    hold at FF, every mode        -18.5 ps, 124 endpoints                    met (+4.0 ps)
    pins over the slew limit      18 at SS, 4 at TT, 3 at FF                 1 at SS (input20572/Y, 320.1 ps)

The stage's own figures were within 15 ps of sign-off's on the scan output (-5.9 against +9.4 ps). The new
setup miss runs from the histogram's field register, clocked from lane 4's tap at 724.1 ps (SS), through five
buffers to the register engine; the stage repairs no setup. Clocks, routing and the other checks did not run
on this copy.
