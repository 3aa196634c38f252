trial-1: flow changes from route-4's sign-off, tried to placement and global route
==================================================================================

Route-4's complete sign-off runs (see route-4) left misses in both levels. The changes below were tried in a
separate checkout and build folder, on the route-4 sources, as far as placement or global route, and on copies
of route-4's databases. None of them was in a routed layout when this record was written; route-5 is the first build with them.
Timing is at SS with placement estimates unless a line says otherwise.

Register names of arrays
------------------------

The first route-4 run of the lane's rtl check reported 7,922 registers whose next states differ, all through
951 registers of the RTL and 916 of the netlist that it had not paired. Those are the bits of three arrays,
``u_bins.counts``, ``u_lclk_counters.counts`` and ``u_regs.count_high``, plus a few that synthesis recodes.
The check reads the RTL with the front end's implicit memories, so these arrays become memories whose bits its
memory map names ``counts[62][7]``. The flow reads with implicit memories off (its FIFO rows are registers with
clocks of their own), and names the same bit by its place in the flattened array, ``counts[503]``. The
complete run of the same netlist later paired them and passed (65 of 45,565 compare points on random runs), so
the pairing of renamed registers succeeds in one run and not in another.

Synthesis now reads the RTL a second time with implicit memories, lists the arrays that become memories with
their word width and size, and renames their registers to the memory map's names after mapping
(``build/rtm_lane/array_names.txt``: 128, 512 and 224 registers in the lane, 48 and 64 of ``u_hist`` at the
top). The mapping is untouched: the lane's cell area is 7,160.28 um2 as before, and the netlist, with the old
names put back, has the same statements in another order. The rtl check on the renamed lane netlist (its scan
stage database) passed; its only failing item was the pending row that the pass made obsolete.

Turning implicit memories on in synthesis instead gave the same names, but slower counters: the lane's
placement reached -8.1 ps on CCLK and -6.0 ps on LCLK_F, against +49.2 and +126.0 ps in route-4, through long
OR chains in ``u_regs.count_high`` and ``u_lclk_counters``.

Inputs held by case analysis
----------------------------

The top's sign-off found ``test_mode`` on one unbuffered net across the die, 5.20 ns of slew at the register
clock root's select at SS, ``scan_in[67]`` straight on its first flop (2.26 ns), and 68 ports that meet logic
with no buffer. ``buffer_ports`` and ``repair_design`` skip nets that case analysis holds, and the SDC holds
``scan_en``, ``test_mode`` and the scan inputs at 0 in f200 and f100. Placement at both levels now lifts those
cases while it buffers the ports and repairs, as it did for ``scan_en`` alone, and the top also gets
``buffer_scan_inputs``. At the top (placed against route-4's lane views) the ports took 4,249 input buffers
against 4,180 and repair found 127 slew violations against 78, the held nets among them; CCLK slack is
+8.4 ps against +22.4, on a scan output path. The lane placed at +48.0 ps on CCLK and +113.5 ps on LCLK_F
(route-4: +49.2 and +126.0).

Supply rails under the blocks
-----------------------------

The top's routing check found 50 shorts, a VDD rail on M2 against the obstruction of each lane and macro near
its foot. The supply grid is built before the rows are cut around the blocks (at tap insertion), so its M1 and
M2 followpins run along rows that still cross the blocks: a probe counted 16,986 M1 and M2 rail shapes of VDD
and VSS overlapping a lane or macro in route-4's scan-stage database. The floorplan now cuts the rows, with
the same halo and minimum width as tap insertion, before the grid is built; the same probe counts none in the
trial's scan-stage database, built against route-4's lane views. Whether the rails also short the lanes' own
shapes in the merged GDS is for the top's DRC and LVS, which have not run to the end (see route-4).

Hold after global route
-----------------------

The top's sign-off found hold misses at FF in f200 on 489 endpoints, worst -21.2 ps between the record merge
stages, whose launch and capture clocks leave the tree 112 ps apart; global route's own estimate had that
repair at +2.3 ps. The top's hold margin is now 25 ps.

Shift was repaired only after the tree, against placement estimates. A repair of shift hold in the global
route session itself failed: once f200 was read, the SDC's ``at_mean_arrival`` stopped on the shift mode's
clock. It now runs in a second session of the global route script (``FLOW_MODE=shift``), and the stage keeps
the first session's result as ``5_1_global_route_f200.odb``. On a copy of route-4's routed estimate:

- the lane: shift hold +16.3 ps at SS and +6.1 ps at FF, nothing to repair. Sign-off reads -29.4 ps at FF on
  ``scan_in[7]`` because it counts the scan inputs from ``u_rec_builder.g_slot[2].data[142]/CLK``, reached
  through ``cclk`` at 151 ps, while the capture flop's clock comes through ``sclk`` and the test mux at 201 ps.
  That reference is open.
- the top: -51.6 ps at SS (1 endpoint, ``scan_in[66]``) and -34.3 ps at FF on 59 endpoints before repair.
  The result after repair was not read: the build machine was replaced while that session ran.

Tried and left out
------------------

The lane's record select net (``u_rec_builder.read_slot[2]``, 101 loads, 89.8 fF) misses setup at sign-off by
42.9 ps. A probe on route-4's lane put the OA22 at its far end at 107.6 ps with placement estimates, 164.5 ps
with the global-route estimate and 213.1 ps at sign-off; the path's slack at the two estimates was +76.1 and
+15.7 ps, so no repair stage sees the miss. Two ways to split the net were placed and dropped:

- a fanout bound for ``repair_design`` (24, tried with implicit memories on, and 40): it split every large
  net into chains of BUFx2 with the bound's number of loads (214 ps of slew at 40), and at 40 placement fell
  to -0.9 ps on CCLK and +18.0 ps on LCLK_F (1,432 buffers in 115 nets);
- gain-based buffering (``-buffer_gain 4``): it put BUFx2 buffers on ordinary nets along the critical paths.

The net is open, as are the lane's clock-pin slew at TT and its port-register skew.
