Sheriff-RTM interface specification
===================================

This document gives what is seen at the ports and registers of ``sheriff_rtm`` and of its lane partition
``rtm_lane``. The behaviour behind them (parser, hash, update rules, histogram bins, aging and resets) is given
in the Sheriff-RTM design specification, and the port budgets in the Sheriff-RTM integration notes.

No port accepts a transfer while the logic behind it is in reset.

Ports of sheriff_rtm
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 14 13 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``cclk``
     - in
     - 1
     -
     - south, middle
     - core clock, 1.125 GHz
   * - ``lclk_f``
     - in
     - 1
     -
     - south, middle
     - lane clock for ``f200``, 1.0 GHz
   * - ``lclk_s``
     - in
     - 1
     -
     - south, middle
     - lane clock for ``f100``, 644.53125 MHz
   * - ``rclk``
     - in
     - 1
     -
     - south, middle
     - register port clock, 100 MHz
   * - ``sclk``
     - in
     - 1
     -
     - south, middle
     - scan shift clock, 100 MHz
   * - ``cclk_rst_n``
     - in
     - 1
     - asynchronous
     - south, middle
     - core reset, active low
   * - ``lclk_rst_n``
     - in
     - 1
     - asynchronous
     - south, middle
     - lane-clock side reset, active low
   * - ``rclk_rst_n``
     - in
     - 1
     - asynchronous
     - south, middle
     - register port reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south, middle
     - 1 in ``shift``: every clock root and lane test mux passes ``sclk``
   * - ``scan_en``
     - in
     - 1
     - SCLK
     - south, middle
     - 1 shifts the chains and opens every clock gate
   * - ``scan_in``
     - in
     - 68
     - SCLK
     - south, middle
     - chain inputs, ``[8k+7:8k]`` lane ``k``, ``[67:64]`` top. Held low outside ``shift``.
   * - ``scan_out``
     - out
     - 68
     - SCLK
     - south, middle
     - chain outputs in the same order. Tied low in the RTL, driven once the flow has stitched the chains.
   * - ``desc_valid``
     - in
     - 16
     - lane clock of lane ``i/2``
     - south, over the lane
     - beat valid. Bit ``i = 2 x lane + stream``, west to east in the MAC's port order.
   * - ``desc_first``
     - in
     - 16
     - as ``desc_valid``
     - south, over the lane
     - 1 on beat 0 of a descriptor
   * - ``desc_data``
     - in
     - 4096
     - as ``desc_valid``
     - south, over the lane
     - beat data, ``[256i+255:256i]`` for bit ``i``
   * - ``exp_tdata``
     - out
     - 256
     - CCLK
     - north, middle
     - one record a beat
   * - ``exp_tvalid``
     - out
     - 1
     - CCLK
     - north, middle
     - record valid
   * - ``exp_tlast``
     - out
     - 1
     - CCLK
     - north, middle
     - 1 on every beat
   * - ``exp_tready``
     - in
     - 1
     - CCLK
     - north, middle
     - the DMA takes the record
   * - ``reg_req``
     - in
     - 1
     - RCLK
     - west
     - request
   * - ``reg_we``
     - in
     - 1
     - RCLK
     - west
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - RCLK
     - west
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - RCLK
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - RCLK
     - west
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - RCLK
     - west
     - read data, valid while ``reg_ack`` is 1

Ports of rtm_lane
-----------------

The lanes are identical. The lane number comes from ``lane_id``, never from a parameter.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 10 43

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``cclk``, ``lclk_f``, ``lclk_s``, ``sclk``
     - in
     - 1
     -
     - north, middle
     - clocks. ``cclk`` comes from the top's CCLK root and carries SCLK in ``shift``.
   * - ``cclk_rst_n``, ``lclk_rst_n``
     - in
     - 1
     - asynchronous
     - north, middle
     - resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, SCLK
     - north, middle
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - SCLK
     - north, middle
     - chains. ``scan_out`` is tied low in the RTL.
   * - ``lane_id``
     - in
     - 3
     - static
     - north
     - lane number, tied at the top
   * - ``desc_valid``, ``desc_first``
     - in
     - 2
     - lane clock
     - south
     - bit = stream
   * - ``desc_data``
     - in
     - 512
     - lane clock
     - south
     - ``[256s+255:256s]`` for stream ``s``
   * - ``tbl_addr_a``, ``tbl_addr_b``
     - out
     - 8
     - CCLK
     - north
     - macro address. Macro a holds the even indexes, b the odd.
   * - ``tbl_ce_a``, ``tbl_ce_b``
     - out
     - 1
     - CCLK
     - north
     - macro enable
   * - ``tbl_we_a``, ``tbl_we_b``
     - out
     - 1
     - CCLK
     - north
     - macro write enable
   * - ``tbl_wdata``
     - out
     - 256
     - CCLK
     - north
     - write data, shared by both macros
   * - ``tbl_rdata_a``, ``tbl_rdata_b``
     - in
     - 256
     - CCLK
     - north
     - macro read data, registered at the lane pins
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 256
     - CCLK
     - north
     - record offered
   * - ``rec_ready``
     - in
     - 1
     - CCLK
     - north
     - record taken on ``rec_valid & rec_ready``
   * - ``hist_valid``, ``hist_bin``, ``hist_count``
     - out
     - 1, 6, 8
     - CCLK
     - north
     - histogram amount offered
   * - ``hist_ready``
     - in
     - 1
     - CCLK
     - north
     - amount added on ``hist_valid & hist_ready``
   * - ``lreg_in_valid``, ``lreg_in_we``, ``lreg_in_addr``, ``lreg_in_wdata``
     - in
     - 1, 1, 11, 32
     - CCLK
     - north
     - register request chain, from the west
   * - ``lreg_out_valid``, ``lreg_out_we``, ``lreg_out_addr``, ``lreg_out_wdata``
     - out
     - 1, 1, 11, 32
     - CCLK
     - north
     - registered copy of ``lreg_in_*``, to the east
   * - ``lreg_rsp_in_valid``, ``lreg_rsp_in_data``
     - in
     - 1, 32
     - CCLK
     - north
     - response chain, from the east
   * - ``lreg_rsp_out_valid``, ``lreg_rsp_out_data``
     - out
     - 1, 32
     - CCLK
     - north
     - own response if addressed, else a registered copy of ``lreg_rsp_in_*``

Descriptor beats
----------------

A descriptor is two beats on one stream: beat 0 with ``desc_first = 1``, then beat 1, the next valid beat, with
``desc_first = 0``. Idle cycles may separate the beats. A beat 1 without a beat 0 before it, or a beat 0
followed by another beat 0, counts one framing error, and the incomplete descriptor is dropped. Multi-byte fields
hold their numeric value, since the MAC has resolved the network byte order.

.. list-table:: Beat 0
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [31:0]
     - arrival time in ns, free-running and wrapping
   * - [47:32]
     - EtherType
   * - [51:48]
     - IP version
   * - [55:52]
     - IHL, in 32-bit words
   * - [63:56]
     - IP protocol
   * - [79:64]
     - IP total length, in bytes
   * - [111:80]
     - IPv4 source address
   * - [143:112]
     - IPv4 destination address
   * - [159:144]
     - TCP source port
   * - [175:160]
     - TCP destination port
   * - [207:176]
     - sequence number
   * - [239:208]
     - acknowledgment number
   * - [243:240]
     - TCP data offset, in 32-bit words
   * - [247:244]
     - reserved, ignored
   * - [255:248]
     - TCP flags: 248 FIN, 249 SYN, 250 RST, 251 PSH, 252 ACK, 253 URG, 254 ECE, 255 CWR

Beat 1 holds the first 32 TCP option bytes, byte ``k`` in bits ``[8k+7:8k]``. Bytes past the option length are
ignored.

Descriptors are captured only while capture is on (lane STATUS bit 2). Capture starts at the first beat with
``desc_first = 1`` after it is turned on. Earlier beats are ignored and counted nowhere. Capture stops at the next
descriptor boundary after it is turned off.

Export stream
-------------

The export stream is AXI4-Stream on CCLK. Each beat carries one record, and ``exp_tlast`` is 1 on every beat. A
record leaves on ``exp_tvalid & exp_tready``. Once ``exp_tvalid`` is 1 it stays 1, with ``exp_tdata``
unchanged, until the record leaves, except that a core reset drops it. The records of one lane leave in the
order they were made. The order between lanes is free. The lane's record port (``rec_*``) follows the same
valid and ready rules.

Record format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [1:0]
     - kind: 0 install, 1 close, 2 interim
   * - [3:2]
     - close reason: 0 FIN, 1 RST, 2 aging. 0 for install and interim.
   * - [6:4]
     - lane
   * - [15:7]
     - entry index
   * - [39:16]
     - tag
   * - [40]
     - dir of the descriptor that made the record, 0 for aging
   * - [41]
     - stream of that descriptor, 0 for aging
   * - [67:42]
     - time: that descriptor's ``t16``, or the scanner's reference time for aging
   * - [75:68]
     - retransmissions, dir 0
   * - [83:76]
     - retransmissions, dir 1
   * - [109:84]
     - minimum RTT, all ones when no sample has been taken
   * - [138:110]
     - smoothed RTT (3 fraction bits)
   * - [146:139]
     - last-seen epoch: the current epoch in a descriptor's record, the entry's stored epoch for aging
   * - [242:147]
     - canonical tuple for an install, else 0: ``lo_addr`` [242:211], ``lo_port`` [210:195], ``hi_addr``
       [194:163], ``hi_port`` [162:147]
   * - [255:243]
     - 0

An install record shows the entry after the install: counts 0 and 0, minimum all ones and smoothed RTT 0. Which
count a record carries is given in the design specification, Update rules.

Register port
-------------

Protocol
~~~~~~~~

Every access is a four-phase handshake on RCLK, with one access outstanding:

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. They stay unchanged until
   ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is
   1.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host raises the next request only after it has seen ``reg_ack`` low.

``reg_rdata`` is 0 while ``reg_ack`` is 0, and a write is acknowledged with data 0. A read of an unmapped address
returns 0. A write to an unmapped address or to a read-only register is ignored. Both are acknowledged.

``reg_ack`` rises at the third RCLK edge after the edge that first sees ``reg_req`` high for a top register or a
core-side register of lane 0, at the third or fourth for a core-side register of lanes 1 to 6 or a histogram read,
and at the fourth for a core-side register of lane 7. Reads of lane-domain counters can take longer.

Register map
~~~~~~~~~~~~

.. list-table:: Top registers
   :header-rows: 1
   :widths: 12 16 9 16 47

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x52544D01
     - block identifier
   * - 0x0001
     - ``STATUS``
     - RO
     - see text
     - [0] histogram clear done
   * - 0x0002
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 0x0003
     - ``EXPORTED``
     - RO
     - 0
     - records sent on the export stream (cycles with ``exp_tvalid & exp_tready``)

Lane ``k`` has its registers at ``0x1000 + 0x100 k + offset``:

.. list-table:: Lane registers
   :header-rows: 1
   :widths: 10 18 9 16 47

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] clock select: 0 LCLK_F, 1 LCLK_S. Cleared only by a joint reset. Any write turns capture on once the
       mux has settled.
   * - 0x01
     - ``STATUS``
     - RO
     - see text
     - [0] LCLK_S enabled in the mux, [1] mux settled on ``CTRL[0]`` (the selected clock enabled and the other
       not), [2] capture on, [3] table clear done. Bits 0 and 1 come from the mux's enables through
       synchronizers.
   * - 0x02
     - ``EPOCH_CYCLES``
     - RW
     - 1,350,000,000 (0x50775D80)
     - core cycles an epoch. 0 holds the epoch.
   * - 0x03
     - ``IDLE_EPOCHS``
     - RW
     - 250
     - [7:0] idle epochs before an aging close. 0 disables aging closes.
   * - 0x04, 0x05
     - ``SEEN_0``, ``SEEN_1``
     - RO
     - 0
     - complete descriptors received on stream 0, 1 (lane domain)
   * - 0x06, 0x07
     - ``KEPT_0``, ``KEPT_1``
     - RO
     - 0
     - descriptors passed on by the parser, close-only ones included (lane domain)
   * - 0x08, 0x09
     - ``OVERFLOW_0``, ``OVERFLOW_1``
     - RO
     - 0
     - descriptors dropped at a full FIFO (lane domain)
   * - 0x0A
     - ``FRAMING``
     - RO
     - 0
     - framing errors, both streams (lane domain)
   * - 0x0B
     - ``PROCESSED``
     - RO
     - 0
     - descriptors issued to the table pipeline, counted in stage A, misses and collisions included, scan ops
       not
   * - 0x0C
     - ``INSTALLS``
     - RO
     - 0
     - installs, whether or not the record is dropped
   * - 0x0D
     - ``CLOSES``
     - RO
     - 0
     - entries closed, whether or not the record is dropped
   * - 0x0E
     - ``INTERIMS``
     - RO
     - 0
     - counts that reached 255 in an op that does not close, whether or not the interim record is dropped
   * - 0x0F
     - ``COLLISIONS``
     - RO
     - 0
     - SYNs not installed because the entry holds another tag
   * - 0x10
     - ``MISSES``
     - RO
     - 0
     - descriptors that did not install, collide or hit
   * - 0x11
     - ``SAMPLES``
     - RO
     - 0
     - RTT samples taken
   * - 0x12
     - ``RECORD_DROPS``
     - RO
     - 0
     - descriptor records dropped at a full record FIFO

Every counter is 32 bits, wraps, and is cleared by the reset of its own domain (lane domain: ``lclk_rst_n``,
the others ``cclk_rst_n``). A lane-domain counter counts its event two lane cycles after it. It is read through a
handshake into the lane clock, so its read takes several cycles longer. It returns a value captured at one
lane-clock edge, and 0 while the lane-clock side is in reset. A core reset returns ``SCRATCH``, ``EXPORTED``,
``EPOCH_CYCLES`` and ``IDLE_EPOCHS`` to their reset values, and no other reset changes them. ``CTRL[0]`` is
cleared only by a joint reset.

The histogram count of lane ``k`` and bin ``b`` is read at ``0x2000 + 64 k + b`` (RO, 32 bits, wrapping, cleared
by a core reset).

Every other address is unmapped: 0x0004 to 0x0FFF, offsets 0x13 to 0xFF of each lane, 0x1800 to 0x1FFF, and
0x2200 to 0xFFFF. Bits that a register does not name read 0, and writes to them are ignored.

No access is acknowledged while the core is in reset or during the wait of 1,024 core cycles after it, which
covers the table and histogram clears. The clear done bits (top ``STATUS[0]``, lane ``STATUS[3]``) therefore read
1 whenever an access is acknowledged. After a joint reset
lane ``STATUS`` reads 0x0A once the mux has settled (LCLK_S off, settled, capture off, clear done).

Lane register chain
-------------------

The engine reaches the lane registers through a chain with one register stage in each lane. Lane ``k`` takes
``lreg_in_*`` from lane ``k-1``'s ``lreg_out_*`` (lane 0 from the engine) and ``lreg_rsp_in_*`` from lane
``k+1``'s ``lreg_rsp_out_*``. Lane 7's ``lreg_rsp_in_*`` are tied to 0 and lane 0's ``lreg_rsp_out_*`` go to
the engine.

A request is one cycle of ``lreg_in_valid`` with ``lreg_in_we``, ``lreg_in_wdata`` and
``lreg_in_addr = {lane[2:0], offset[7:0]}``. Every lane copies every request to ``lreg_out_*`` one cycle later. A
lane answers each request with ``addr[10:8] == lane_id`` with exactly one cycle of ``lreg_rsp_out_valid``,
carrying the read data, or 0 for a write. For every write, and for a read of a core-side register or of an
unmapped offset, the answer is on ``lreg_rsp_out_*`` after the second edge from the cycle in which the request
is on ``lreg_in_*``. A read of a lane-domain counter is answered several cycles later. In every other cycle
``lreg_rsp_out_*`` is a registered copy of ``lreg_rsp_in_*``. The engine has one request outstanding and waits
for its answer, so answers never meet on the response chain.

Histogram port
--------------

A lane offers ``hist_bin`` and ``hist_count`` with ``hist_valid`` and holds them until ``hist_ready``. On
``hist_valid & hist_ready`` the top adds ``hist_count`` to the lane's field of word ``hist_bin``. The lane
offers at most one amount every two cycles. ``hist_ready`` is high while the lane's request slot at the top is
empty, and low during a core reset and the histogram clear. When a lane sends a counter is given in the design
specification, RTT histogram.

Table port
----------

``tbl_ce_x`` with ``tbl_we_x`` low reads macro ``x`` at ``tbl_addr_x`` at the next CCLK edge, and with
``tbl_we_x`` high writes ``tbl_wdata`` there. At most one macro is written in a cycle. Each macro is read only in
alternate cycles and written only in the others, so it never sees a read and a write at one edge. The macro's
read data is registered at the lane pins in the following cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Outcome
   * - Two streams on one entry
     - When both FIFO heads qualify in one cycle, the arbiter takes the stream it did not take last. The two
       ops are applied in issue order, and the outcome is that of the two applied one after the other in that
       order. Descriptors whose last beats reach the lane more than 70 ns apart issue in arrival order, since a
       FIFO wait is at most 64 CCLK cycles (57 ns) and the crossing adds at most three CCLK and three lane
       cycles. Closer ones may issue in either order, and the outcome is that of the order taken.
   * - A descriptor and the aging scanner on one entry
     - Both go through the pipeline, and issue order decides. A scan op takes any slot that no descriptor takes.
       A descriptor issued first refreshes the last epoch, so the scan op finds the entry live. A scan op issued
       first may close the entry, and a later descriptor of that flow then misses, or installs it again if it is
       a SYN without ACK. A scan op that finds the entry idle but the record FIFO full in its U2 cycle writes the
       entry back with only its expiry applied, and a later descriptor then finds the flow live.
   * - An install and a close in one cycle
     - Impossible by construction, because one op issues a cycle and an op makes at most one record. A SYN
       without ACK issued two or more cycles after a close of the same entry sees the cleared entry through the
       bypass and installs. Its install record follows the close record.
   * - Lane updates and register reads on the histogram macro
     - One transaction at a time. Lanes are granted round robin, and a register read takes the macro at the next
       transaction boundary. A read sees every update whose write finished before its own access, and no count
       still held in a lane's bin counters. Counts are exact once traffic has stopped and every lane has sent its
       counters, which takes at most 64 transactions a lane.
   * - A register write to a live lane
     - ``CTRL[0]`` may change only while no beats arrive on the lane. From such a write until ``STATUS[1]`` reads
       1, which descriptors are captured, and the ``SEEN`` and ``FRAMING`` counts, are undefined. Descriptors
       already in the FIFOs are processed normally. A ``CTRL`` write with the select unchanged only turns capture
       on. ``EPOCH_CYCLES`` and ``IDLE_EPOCHS`` take effect at once. A write of ``EPOCH_CYCLES`` keeps the
       epoch value and restarts its cycle count, so the epoch next advances ``EPOCH_CYCLES`` cycles after the
       write.
   * - Export back-pressure with full record FIFOs
     - With ``exp_tready`` low the export stage, the chains and then each lane's record FIFO fill. A descriptor
       record that finds the record FIFO full in its U2 cycle is dropped and counted in ``RECORD_DROPS``, and the
       entry is updated all the same. Scan ops keep issuing, so pending TSvals still expire, but an idle entry is
       closed only by a scan op that finds a free place in its U2 cycle. Until then it is written back and stays
       live. Descriptors keep being processed. A record already in the merge chain is never dropped.
   * - A register access during a reset
     - During a core reset and the wait after it, the access is not acknowledged. It is performed once they
       end, again if it was performed before the reset, and the host sees one acknowledge. During a lane reset,
       reads of that lane's lane-domain counters return 0 and every other access is normal. A register reset
       abandons the access in progress without an acknowledge, although the core side still finishes it and a
       write may take effect. A request made after it waits until the core side has finished the abandoned
       access.
