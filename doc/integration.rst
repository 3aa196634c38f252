Sheriff-RTM integration notes
=============================

Sheriff-RTM is a hard block of about 960 by 192 um (an estimate, sized again from the first synthesis) that
sits between the MAC and header parser on its south edge and the host DMA on its north edge. The control
processor reaches it through the register port on the west edge, and every clock, reset and test pin enters at
the middle of the south edge. Ports and registers are specified in the Sheriff-RTM interface specification.

Hand-off views
--------------

The block is delivered as GDS, a LEF abstract, a timing view (Liberty) for each corner, the netlist, SPEF, and
constraints for each of the modes ``f200``, ``f100`` and ``shift`` at each corner (``sheriff_rtm_f200_fast.sdc``,
for example). Each timing view is written in a session with one corner loaded, from constraints without a
driving cell on the clock ports, so that no arc carries the slow corner's clock-to-output or the port driver's
delay. The constraints of a corner are resolved in the same way, because the descriptor budgets count from the
mean arrival of each lane's clock at the lane's registers, which is later at the slow corner than at the fast
one. A file holds only at its own corner. The table and histogram macros have a typical view only.
Every figure that rests on them, at any corner, is an estimate.

Signals use M1 to M7 and the supply grid M8 and M9, so the chip routes around the block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Modes
     - Balancing at the block pin
   * - ``cclk``
     - ``f200``, ``f100``
     - The block's registers and macros see CCLK 595 ps after the pin, within 100 ps of each other.
   * - ``lclk_f``, ``lclk_s``
     - ``f200``, ``f100``
     - Each lane's registers see its lane clock 714 ps after the pin, through the lane's mux, within 80 ps of
       each other in the lane.
   * - ``rclk``
     - ``f200``, ``f100``
     - No target. The latency is given by the timing view.
   * - ``sclk``
     - ``shift``
     - No target. It replaces every other clock inside the block.

The chip balances its own clocks to these insertion targets. Every port budget counts from the mean clock
arrival at the block's registers of that interface, so a chip register that exchanges data with the block must
see its clock at that same arrival. The chip's tree therefore treats ``cclk`` as a sink with 595 ps of insertion
and ``lclk_f`` and ``lclk_s`` as sinks with 714 ps. ``lclk_f`` and ``lclk_s`` must reach the block with equal
delay from the chip's point of balance, because each lane's tree after its mux serves both.

Both lane clocks must run in both functional modes, since a lane switches between them. All clocks must keep
running during a reset. ``test_mode`` is 0 in ``f200`` and ``f100`` and 1 in ``shift``, and changes only while
the block is idle.

A lane's clock is chosen by software with the lane idle, by writing lane ``CTRL[0]`` (0 LCLK_F for ``f200``,
1 LCLK_S for ``f100``) and polling lane ``STATUS`` until bit 1 (settled) reads 1. A switch takes at most six
cycles of the slower clock.

Resets
------

``cclk_rst_n``, ``lclk_rst_n`` and ``rclk_rst_n`` are active low and asserted asynchronously. The block releases
them through its own synchronizers. Each reset port is timed inside the block to reach every synchronizer
within one CCLK period of the pin, so the chip may drive them from any clock or none. The minimum lengths are:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Reset
     - Minimum
     - Resets
   * - ``cclk_rst_n``
     - 20 ns
     - core side of every lane and the top
   * - ``lclk_rst_n``
     - 20 ns
     - lane-clock side of every lane
   * - ``rclk_rst_n``
     - 40 ns
     - RCLK side of the register port
   * - ``cclk_rst_n`` with ``lclk_rst_n``
     - 20 ns together
     - joint reset, which also clears the clock select of every lane and turns capture off

The design specification, Resets, derives these lengths and gives what a reset of one domain alone does. At
power-on the three are asserted together for at least 40 ns and released. The block then clears its table and
histogram macros, and the first register access is acknowledged about 1 us after the release. Software then
writes each lane's ``CTRL`` with its clock select and waits for bits 3 to 1 of lane ``STATUS`` to read 1
(settled, capture on, clear done). Descriptors that arrive before that are ignored.

A core and a lane reset that overlap by less than 20 ns may or may not act as a joint reset. So may two resets of
which one is asserted less than 4 ns after the other is released.

Port budgets
------------

Each figure is the delay outside the block, counted from the mean clock arrival at the block's registers of
that interface. The constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input, and loads of 3.8 fF at the
inputs and 4.3 fF at the outputs.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 14 14 18

   * - Ports
     - Clock
     - Input max
     - Input min
     - Output max
     - Output min
   * - ``desc_*`` in ``f200``
     - LCLK_F
     - 400 ps
     - 40 ps
     -
     -
   * - ``desc_*`` in ``f100``
     - LCLK_S
     - 620 ps
     - 40 ps
     -
     -
   * - ``exp_tdata``, ``exp_tvalid``, ``exp_tlast``
     - CCLK
     -
     -
     - 445 ps
     - 0
   * - ``exp_tready``
     - CCLK
     - 400 ps
     - 0
     -
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - RCLK
     - 4.0 ns
     - 0
     -
     -
   * - ``reg_ack``, ``reg_rdata``
     - RCLK
     -
     -
     - 4.5 ns
     - 0
   * - ``scan_in``, ``scan_out`` in ``shift``
     - SCLK
     - 4.0 ns
     - 0
     - 4.0 ns
     - 0

The budgets hold at the slow corner (0.63 V, 100 C). The descriptor inputs lie on the south edge above their lanes
in the MAC's port order, bit ``i = 2 x lane + stream`` from west to east. The descriptor streams cannot be stalled,
so a descriptor that finds no room is dropped and counted. The export stream follows AXI4-Stream with one record a
beat.

Power
-----

The block has one supply, VDD and VSS, with its pins on M9 at the top of its grid. The static IR-drop limit of 3%
per rail counts from those pins and is shared inside the block as 2% to the top grid and 1% to the lanes' grids.
Any drop in the chip's grid above the block's pins is outside it, so the chip must feed every supply pin. The
power check takes 4 mW for each of the 16 table macros and 1.5 mW for the histogram macro, and the cells' power
from the workload run of the testbench. The block's total power is to be filled from the power run in the runs
record.

Scan
----

The block has 68 scan chains of at most 2,000 flops, eight for each lane and four for the top logic:
``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]`` serve lane ``k`` and ``[67:64]`` the top. Shift uses
``test_mode = 1``, ``scan_en = 1`` and SCLK at 10 ns, so a full chain shifts in 20 us. In capture ``scan_en`` is
0 with ``test_mode`` still 1. ASAP7's scan flop has only an inverting output, so a chain inverts at every flop,
and its polarity follows from its length in the flow's chain report.

The reset synchronizers and each lane's glitch-free clock mux are left out of the chains, as are the macros. The
data synchronizers are scanned. Outside ``shift``, ``test_mode`` and ``scan_en`` must be 0 and ``scan_in`` must be
held low, as the constraints assume.
