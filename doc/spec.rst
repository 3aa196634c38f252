Sheriff-RTM design specification
================================

Sheriff-RTM is the flow-measurement engine of a network probe. It watches eight full-duplex links through
optical taps and measures, for every TCP connection that uses the timestamp option, the round-trip time and
the retransmissions of each direction as seen from the tap. Results leave the block as 256-bit records on an
AXI4-Stream to the host DMA, and as a 64-bin RTT histogram per link that the control processor reads through
the register port.

The block is built in ASAP7 at a core clock (CCLK) of 1.125 GHz. It has two levels:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Contents
   * - ``rtm_lane``
     - One link. Descriptor capture, parser, flow hash and clock crossing on the lane clock, then the table
       pipeline, record builder, bin counters, aging scanner and lane registers on CCLK. Hardened once and
       placed eight times (``g_lane[k].u_lane``).
   * - ``sheriff_rtm``
     - The eight lanes, sixteen table macros (two a lane), the histogram macro, the record merge, the register
       port, the clock roots and the reset synchronizers.

The block holds about 222,000 cells and 17 macros as placed. It is closed in the modes ``f200``, ``f100`` and
``shift`` at the slow and fast corners. Ports, formats and registers are specified in the Sheriff-RTM interface
specification, and what the chip must provide in the Sheriff-RTM integration notes.

Function
--------

Descriptors
~~~~~~~~~~~

Each lane takes two descriptor streams from the MAC and header parser, one per direction of its link (stream 0
and stream 1). A descriptor is two 256-bit beats with the arrival time. The streams cannot be stalled, so they
are valid only. ``rtm_desc_capture`` registers both beats beside the south edge and pairs them by
``desc_first``. A beat 1 without a beat 0 before it, or a beat 0 followed by another beat 0, counts one framing
error and the incomplete descriptor is dropped.

Parser
~~~~~~

``rtm_parser`` keeps a segment when all of these hold: EtherType 0x0800, IP version 4, IHL at least 5, protocol
6, TCP data offset at least 5, and total length at least ``4*IHL + 4*offset``. The option length is
``L = 4*(offset-5)`` bytes and the walk limit is ``W = min(L, 32)``. The options are walked from byte ``k = 0``
while ``k < W``:

- Kind 0 (EOL) ends the walk, and kind 1 (NOP) advances ``k`` by one.
- Any other kind takes its length from byte ``k+1``. If ``k+1`` is not below ``W``, or the length is below 2,
  the walk ends.
- Kind 8 with length 10 and ``k+10 <= W`` is the timestamp option. TSval is bytes ``k+2`` to ``k+5`` and TSecr
  is bytes ``k+6`` to ``k+9``, both big-endian. The first one found is used and the walk ends.
- Any other option advances ``k`` by its length.

A kept segment without a timestamp option is passed on only if RST is set, and is then marked close-only. Every
other segment is dropped and counted as not kept. The payload length is ``total - 4*IHL - 4*offset``, and the
sequence end is ``seq + payload + SYN + FIN`` modulo 2^32. The core's time unit is 16 ns:
``t16 = arrival_ns[29:4]`` (26 bits, wrapping every 1.074 s).

Canonical tuple and flow hash
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In its first stage the parser also orders the two endpoints, so that both directions of a connection give one
canonical tuple. An endpoint is ``E = {addr[31:0], port[15:0]}``. With ``lo = min(src, dst)`` and
``hi = max(src, dst)`` as unsigned 48-bit numbers, the direction is ``dir = 0`` when ``src <= dst`` and 1
otherwise, and the tuple is ``T = {lo_addr, lo_port, hi_addr, hi_port}`` (96 bits, ``lo_addr`` in bits 95:64).
Note that ``dir`` belongs to the flow and ``stream`` to the link. They are independent.

``rtm_flow_hash`` takes two CRCs over ``T`` from bit 95 down to bit 0, with the register starting at all ones,
no reflection and no final XOR: ``I`` with CRC-32C (polynomial 0x1EDC6F41) and ``G`` with CRC-32 (polynomial
0x04C11DB7). Each bit ``b`` of ``T`` updates the register as ``crc = (crc << 1) ^ ((crc[31] ^ b) ? poly : 0)``.
The entry index is ``I[8:0]``. Index bit 0 selects the macro (``u_table_a`` even, ``u_table_b`` odd) and
``index[8:1]`` is the macro address. The tag is ``G[23:0]``.

For example, 10.0.0.1:1234 to 10.0.0.2:80 gives ``T = 0x0A000001_04D2_0A000002_0050``, ``dir = 0``,
``I = 0x537B9637``, ``G = 0xF432FDBF``, so index 55 (macro b, address 27) and tag 0x32FDBF. The reply gives the
same index and tag with ``dir = 1``.

Clock crossing
~~~~~~~~~~~~~~

Each stream crosses to CCLK through its own ``rtm_async_fifo`` of 16 words. A word holds the index, tag, dir,
stream, the flags SYN, ACK, FIN, RST, close-only and payload-nonzero, the sequence end, the low 16 bits of TSval
and TSecr, has-timestamp, ``t16`` and the tuple, 228 bits in all. In a word without a timestamp the TSval and
TSecr fields are don't-care, and the core ignores them. Pointers are Gray-coded and cross through two-stage
synchronizers, and the storage rows are clock-gated. A descriptor that finds its FIFO full is dropped and counted
in ``OVERFLOW_0`` or ``OVERFLOW_1``.

Table pipeline
~~~~~~~~~~~~~~

Each lane owns 512 entries in two single-port 256x256 macros at the top. Every descriptor reads its entry and
later writes it back, so each macro is read only in every other cycle and written only in the cycles between. A
slot phase alternates every cycle and is 0 in the first cycle after a core reset. Macro a is read (stage A) while
the phase is 0 and macro b while it is 1. The pipeline runs on CCLK:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - P
     - The arbiter takes a FIFO head whose macro has the next read slot. When both heads qualify it
       alternates between the streams. A slot that no descriptor takes goes to the aging scanner.
   * - A
     - The issue register drives the macro's address and chip enable. The macro reads at the end of A.
   * - R1
     - Read data is registered at the lane pins (``tbl_rdata_a``, ``tbl_rdata_b``).
   * - R2
     - The read data or the update of the op issued four cycles earlier, whichever is newer, as chosen in R1.
       The U1 input register takes it at the end of R2, or the result in U2 if that is of the same entry.
   * - U1
     - Tag, TSval, TSecr and sequence compares, and the RTT sample.
   * - U2
     - Minimum and smoothed RTT, retransmission counts, pending fields, flags and the record decision. Result
       register.
   * - W
     - The write register drives write data, address and write enable. The macro writes at the end of W.

The write comes five cycles after the read. The distance must be odd so that every write falls in one of the
macro's write slots, so any stage added between A and W must come with a second one. Stages ahead of A are
free. Two descriptors on different macros issue in consecutive cycles, and two on one macro issue two cycles
apart. ``TABLE_ENTRIES`` (256 to 1,024) sets the macros a lane from one to four. This specification is for the
planned 512.

The update loop is U1, U2 and the bypass, and it takes two cycles. At the end of U2 the result of an op is
merged into the U1 input register of a same-entry op issued two cycles later, so an update is visible to a
same-entry descriptor issued two cycles later. An op issued four cycles later reads the macro one edge before the
first op's write lands. In its R1 cycle its index is compared with the op in W, and in R2 it takes that op's
update from the write register delayed by one cycle. From six cycles on, the macro holds the update. The RTL
asserts that no macro is read and written at one edge.

After a core reset the lane writes its 512 entries to zero, one entry in every write slot (512 cycles, 455 ns).
The clear ends, and lane ``STATUS[3]`` is set, before the arbiter issues any op, so no descriptor reads an entry
that the clear has not yet written.

Entry layout
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [0]
     - valid
   * - [2:1]
     - FIN seen, dir 0 at bit 1, dir 1 at bit 2
   * - [4:3]
     - pending TSval valid, dir 0 at bit 3, dir 1 at bit 4
   * - [28:5]
     - tag
   * - [36:29]
     - last-seen epoch
   * - [118:37]
     - direction 0 block
   * - [200:119]
     - direction 1 block
   * - [226:201]
     - minimum RTT, 26 bits of 16 ns, all ones when no sample has been taken
   * - [255:227]
     - smoothed RTT, 29 bits, 3 of them fraction bits

A direction block is 82 bits, given here from its base:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [15:0]
     - pending TSval (low 16 bits)
   * - [41:16]
     - first-seen time of the pending TSval (``t16``)
   * - [73:42]
     - highest sequence end
   * - [81:74]
     - retransmission count, 255 meaning that no sequence has been seen in this direction

While the direction's pending-valid bit is 0, bits [41:40] of its block hold the TS state and bits [39:16] are
0:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - State
     - Code
     - The next segment of this direction with a timestamp
   * - fresh
     - 2'b10
     - records its TSval as pending
   * - learn
     - 2'b01
     - stores its TSval in the pending field without recording it, and the state becomes armed
   * - armed
     - 2'b00
     - records its TSval if it is serially later than the stored one

The code 2'b11 cannot occur and is treated as armed. A pending TSval is cleared by a sample, by a serially later
TSecr or by an expiry. The pending bit is then cleared and the state set to learn, and bits [15:0] keep the old
TSval.

Serial comparison at width ``n``: ``a`` is serially later than ``b`` when ``(a - b) mod 2^n`` lies in
``[1, 2^(n-1) - 1]``. A sequence end is at or below the highest when ``(seq_end - high) mod 2^32`` is 0 or at
least 2^31.

Update rules
~~~~~~~~~~~~

Each op applies these steps in order to the entry ``e`` read through the bypass. ``d`` is the descriptor's dir,
``r = 1 - d``, ``now`` is the lane's epoch counter in the op's U1 cycle, and the op hits when ``e`` is valid and
its tag equals the descriptor's.

1. Install. A SYN without ACK, not close-only, to an invalid entry installs the flow. The entry is cleared, then
   valid is set with the tag and last epoch ``now``. Direction ``d`` gets the descriptor's sequence end as its
   highest sequence, count 0 and state fresh, and the descriptor's TSval is then recorded by step 3c, so that it
   becomes pending. Direction ``r`` gets sequence 0, count 255 and state fresh. The minimum RTT is all ones and
   the smoothed RTT 0. An install record is emitted. The install op runs no other step, so the payload of an
   installing SYN counts no retransmission and its FIN or RST is ignored. A SYN without ACK, not close-only, to a
   valid entry with another tag is counted in ``COLLISIONS`` only and changes nothing. A SYN without ACK that hits
   is a normal segment (step 3).

2. Miss. A descriptor that does not install, collide or hit is counted in ``MISSES`` and changes nothing, RST
   and FIN included. A close-only descriptor never installs.

3. Hit. The last epoch becomes ``now``. A close-only descriptor then goes straight to step 3e.

   a. Expiry. A pending TSval in either direction is expired (pending cleared, state learn) when it is old or
      when ``(now - last_epoch_before_this_op) mod 256 >= 2``. A pending TSval is old when its age
      ``(t16 - first_seen) mod 2^26`` lies in ``[2^25, 2^26 - 2^16)``. A first-seen time up to 2^16 units
      (1.05 ms) ahead of ``t16`` is young, because a descriptor of the other stream can arrive a few units
      behind the one that set the first-seen time.
   b. Echo, for a descriptor with a timestamp and ACK, when direction ``r`` has a pending TSval. A TSecr equal
      to it (16 bits) gives the sample ``(t16 - first_seen_r) mod 2^26``, clears the pending bit, sets state
      learn, updates the minimum and smoothed RTT, counts ``SAMPLES`` and adds one to the sample's histogram
      bin. A TSecr serially later (16 bits) clears the pending bit and sets state learn without a sample,
      because that TSval will never be echoed.
   c. Record, for a descriptor with a timestamp. If direction ``d`` has a TSval pending, nothing changes.
      Otherwise its state decides: fresh records the TSval (pending TSval, first-seen ``t16``, pending bit set),
      learn stores it and moves to armed, armed records it only if it is serially later than the stored value.
   d. Sequence, for a descriptor with payload, SYN or FIN. If count ``d`` is 255, the highest sequence takes
      the sequence end and the count becomes 0. Otherwise a descriptor with payload whose sequence end is at or
      below the highest adds one to count ``d``. If that makes 255, an interim record is emitted unless this op
      closes. After the interim record both counts restart at 0, except that a count of 255 in direction ``r``
      (no sequence seen) stays 255. A serially later sequence end becomes the highest.
   e. Close. RST, close-only or not, closes with reason RST, also when a FIN in the same segment would close the
      entry. FIN sets FIN seen for ``d``, and with both FIN bits set the entry closes with reason FIN. A close
      writes the entry as all zeros and emits a close record.

An op emits at most one record. A record shows the entry as the op leaves it, except that an interim record
shows both counts before they restart and a close record shows the entry before the close clears it. A stored
count of 255 is reported as 0, and a count that reaches 255 in the op is reported as 255, in the interim record
or in the close record of a closing op. A closing op sends no interim record and is not counted in
``INTERIMS``. Because both counts restart after an interim record, the interim and close records of a flow add
up to its retransmissions.

A sample ``x`` updates the RTT fields as follows. If the minimum is all ones or ``x`` is below it, the minimum
becomes ``x``. For the first sample (minimum all ones before it) the smoothed RTT becomes ``x << 3``. Otherwise
it becomes ``s + (((x << 3) - s) >>> 3)``, a signed difference shifted arithmetically, so rounded toward minus
infinity, and kept in 29 bits. With a steady sample the smoothed RTT reaches the sample exactly from above and
stops less than one unit below it from below (100 units steady gives at least 99.125).

Records
~~~~~~~

``rtm_rec_builder`` puts each record into a four-record FIFO in the lane. There are three kinds: install, close
(reason FIN, RST or aging) and interim. The format is given in the interface specification, Record format.
Records enter the FIFO only from U2, one op a cycle, so the free place is checked in the op's U2 cycle. The FIFO
has room when it holds fewer than four records in that cycle. A record that leaves in the same cycle does not
make room. A descriptor's record that finds no room is dropped and counted in ``RECORD_DROPS``, and the entry is
updated all the same. Aging closes follow the rule in Aging.

``rtm_rec_merge`` gathers the records of all lanes onto the export stream. Lanes 0 to 3 form a chain eastward
and lanes 7 to 4 a chain westward, with a stage at each lane that chooses between the own lane and upstream. The
chains meet at the export stage at the middle of the north edge, whose output register drives the port. Every
stage, the export stage included, holds two records (output register and skid register) and registers its
readies, so a lane alone can send a record every cycle. While a stage is empty both readies are high, so a
record is taken in the cycle in which it arrives on either input, and two that arrive together fill both
registers, in turn. While it holds a record, a stage alternates between its inputs while both wait, and
otherwise grants the input that waits or, with neither waiting, the one taken last. ``exp_tready`` reaches only
the export stage. The chains carry record
bits [242:0], and bits [255:243] of ``exp_tdata`` are driven 0 at the top. A lane's records leave in the order
they were made. From a lane's handshake to ``exp_tvalid`` takes 2 cycles for lanes 3 and 4 and 5 cycles for
lanes 0 and 7.

The stream carries one record a cycle, 1,125 M records/s. Under load from every lane the lanes nearest the middle
(3 and 4) get a quarter of it each, lanes 2 and 5 an eighth, and the four outer lanes a sixteenth (70.3 M
records/s).

RTT histogram
~~~~~~~~~~~~~

A sample ``x`` (units of 16 ns) falls in a quarter-octave bin: each octave from 512 units upward is split into
four equal parts by the two bits below the leading one. With ``e`` the position of the highest set bit of ``x``:

- ``x < 512`` gives bin 0.
- Otherwise ``bin = min(63, 4*(e - 9) + x[e-1:e-2])``.

Bin 0 is therefore ``[0, 640)`` units (below 10.24 us). Bin ``b >= 1`` starts at
``(4 + b mod 4) * 2^(7 + floor(b/4))`` units: bin 1 at 640, bin 4 at 1,024, bin 40 at 524,288 (8.39 ms) and bin
63 at 29,360,128 (469.8 ms). The clamp at 63 holds samples of 2^25 units and above, which step 3a leaves
possible only for an echo whose ``t16`` lies up to 2^16 units before the first-seen time.

Each lane counts samples in 64 bin counters of 8 bits (``u_bins``) and sends at most one amount every two
cycles on its histogram port. When a counter holds 128 or more, the lowest such bin is sent next. Otherwise a
turn pointer steps one bin in every cycle in which the port is idle, and the bin it points to is sent if its
counter is not 0, so that no count waits indefinitely. A send takes the whole counter, and a sample that arrives
in the same cycle stays in it. The counters are cleared while the table clears.

``rtm_hist`` adds each amount into the 32-bit field of that lane in word ``bin`` of the 64x256 macro (field
``[32*lane+31:32*lane]``) by read-modify-write, one transaction at a time. Each lane has a slot at the top for
one request, and ``hist_ready`` is high while that slot is empty. It is low during a core reset and the
histogram clear. The slots are served round robin, and a pending register read takes the macro at the next
transaction boundary. An update takes 6 cycles and a register read 4. After a core reset the macro's 64 words
are written to zero, and top ``STATUS[0]`` is set when the last of these writes is issued.

A lane's offer waits at most about 55 cycles for its slot. A counter that reaches 128 may first wait for the
offer ahead of it and then for its own, and since a lane makes at most one sample a cycle it stays below about
238 and never overflows.

Registers
~~~~~~~~~

The register port takes four-phase requests on RCLK with a 16-bit word address and 32-bit data. ``rtm_reg_port``
synchronizes each request into CCLK, where a register engine decodes it into the top registers, the lane
register chain and the histogram. The lane register chain passes from the engine at the west end through one
register stage in every lane. The map, with reset values, is given in the interface specification, Register
map.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Space
     - Contents
   * - 0x0000 to 0x0003
     - ID, STATUS (histogram clear done), SCRATCH, EXPORTED
   * - 0x1000 + 0x100 k
     - lane k: CTRL (clock select), STATUS, EPOCH_CYCLES, IDLE_EPOCHS and 15 counters
   * - 0x2000 + 64 k + bin
     - histogram count of lane k and bin

The RCLK side takes a new request only once the core side is idle, that is once the core side's busy and done
flags, seen through their synchronizers, are both low. It also has a synchronizer of ``cclk_rst_n``
(``u_reg_port.u_core_rst_sync``) that keeps ``reg_ack`` low while ``cclk_rst_n`` is low. After the release of a
core reset the engine waits a fixed 1,024 CCLK cycles for the lane tables (cleared in about 513) and for the
histogram clear before it takes a request, so the first acknowledge after a core reset comes about 1 us after the
release.

Aging
~~~~~

``u_scanner`` walks the indexes 0 to 511 in order. It issues a scan op for the next index in any slot of that
index's macro that no descriptor takes, and needs no record place to issue, so expiry goes on while the export
is stalled. Scan ops use the same pipeline, so the bypass and the issue order hold for them as for descriptors.
A scan op takes the reference time as it enters U1, including any load by the op then in U2, so the reference
time that it uses is never older than a first-seen time that it reads. For each valid entry it expires every old pending TSval
(step 3a), with the reference time in place of ``t16``, leaving state learn. The scanner does not apply the
two-epoch rule of step 3a. If ``IDLE_EPOCHS`` is not 0 and ``(now - last_epoch) mod 256 >= IDLE_EPOCHS``, the
entry is idle and the op closes it with reason aging, dir 0, stream 0 and its reference time as the record time.

A close must not lose its record, because the entry is gone once it is written. A scan op that finds an entry
idle therefore closes it only if the record FIFO has room in the op's U2 cycle (Records). Otherwise the op writes
the entry back unchanged except for the expiry, and the entry is closed on a later pass. A scan op writes a valid
entry back only when it expires a TSval or finds the entry idle, and it never writes an invalid entry.

The reference time stands in for the arrival time when the link is silent. It is loaded in U2 from the ``t16`` of
every descriptor, misses, collisions and close-only descriptors included, unless that ``t16`` is serially
earlier than the reference time by 1 to 1,023 units (``(ref - t16) mod 2^26`` in ``[1, 1023]``). So small a step
back comes only from the interleaving of the two streams, and every other arrival is taken as the current time,
however far it lies from the reference time. The reference time also advances one unit every 18 CCLK cycles (18 x
0.888889 ns = 16 ns), and a load wins over a tick in the same cycle. The 18-cycle divider and the epoch divider
run freely, and a load restarts neither. The epoch counter is 8 bits and advances every ``EPOCH_CYCLES`` core
cycles. A write of ``EPOCH_CYCLES`` keeps the epoch value and restarts its cycle count, so the epoch next advances
``EPOCH_CYCLES`` cycles after the write.
The reset value of 1,350,000,000 makes an epoch 1.2 s, and ``IDLE_EPOCHS`` of 250 then closes a flow after about
300 s of silence. Note that step 3a expires the pending TSvals of an entry idle for two epoch ticks, so an
``EPOCH_CYCLES`` below 2^25 x 18 = 603,979,776 (537 ms) can discard samples shorter than 537 ms of flows that are
idle while they wait for the echo. A value of 0 holds the epoch, which stops idle closes and the epoch part of step
3a.

Rates and sizes
---------------

Throughput
~~~~~~~~~~

A minimum TCP segment with the timestamp option is a 70-byte frame, 90 bytes with preamble and gap. The line
rate at 200 Gb/s in each direction is therefore:

::

   200e9 / (90 x 8)            = 277.8 M segments/s a direction
   2 x 277.8                   = 555.6 M descriptors/s a lane (f200)
   worst case, one macro:  1.125 GHz / 2 = 562.5 M descriptors/s
   margin                      = 562.5 / 555.6 - 1 = 1.2%

In ``f100`` a lane needs half that, 277.8 M/s. The sign-off goal ``bench_desc_mps`` is 556 M/s on the lowest
lane, measured by the bench run ``+test=capacity`` with every descriptor on one macro. A stream carries at most
one descriptor every two lane cycles, 500 M/s in ``f200`` and 322.3 M/s in ``f100``, against 277.8 M/s and
138.9 M/s needed.

FIFO depth
~~~~~~~~~~

The FIFO must absorb a burst at the stream's peak while the core serves its worst case. The arrival model is
two beats a descriptor, at most one descriptor every two lane cycles on each stream, and both streams at that
rate together. The core's worst case is every descriptor on one macro with both streams qualifying, so the
arbiter alternates and each stream is served once in four CCLK cycles, 281.25 M/s.

Service starts late. The first word of a burst and its write pointer are written at one lane edge. The pointer
reaches the read side through a two-flop synchronizer, so the arbiter takes the word in P at the third CCLK edge
after the write at the latest. It can then wait a cycle for its macro's slot and two more while the other stream's
head takes that slot. Word ``m`` of a stream's burst therefore leaves the FIFO at most ``6 + 4m`` CCLK cycles after
word 0 is written. The write side sees a word leave through its own two-flop synchronizer, so word ``n``, written
``2n`` lane cycles after word 0, finds room only if word ``n - 16`` left before the lane edge two cycles earlier.
The capture, parser and hash stages ahead of the FIFO delay every word alike and do not count. With ``TC`` and
``TL`` the CCLK and lane-clock periods, every word ``n`` of the burst finds room when:

::

   (6 + 4 (n - 16)) TC < 2 (n - 1) TL,  that is  n (4 TC - 2 TL) < 58 TC - 2 TL

   f200:  n x 1.5556 ns < 51.556 - 2.000 = 49.556 ns,  n <= 31,   burst = 32 descriptors (64 ns)
   f100:  n x 0.4525 ns < 51.556 - 3.103 = 48.453 ns,  n <= 107,  burst = 108 descriptors (335 ns)

These bursts fit at every clock phase, and one descriptor more can overflow at some.

At the line rate a stream delivers 277.8 M/s against 281.25 M/s of service, so the FIFO does not grow. With
descriptors on both macros, or with one stream idle, the service is at least 562.5 M/s a stream and the FIFO
never fills.

Tag false hits
~~~~~~~~~~~~~~

A descriptor of a flow that is not in the table but lands on a live entry matches its 24-bit tag with
probability 2^-24. With every entry live and every descriptor at line rate from such flows:

::

   555.6e6 / 2^24 = 33.1 false hits/s a lane, 265/s for the block

A 13-bit tag would give 67,800/s a lane. The reference model checks the figure by simulation of the hash.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 20 40

   * - Clock
     - Port
     - Period
     - Source
     - Clocks
   * - CCLK
     - ``cclk``
     - 888.889 ps
     - core PLL
     - lane core side, table macros, histogram macro, top logic
   * - LCLK_F
     - ``lclk_f``
     - 1000 ps
     - Ethernet PLL
     - lane clock in ``f200``
   * - LCLK_S
     - ``lclk_s``
     - 1551.515 ps
     - SerDes reference PLL
     - lane clock in ``f100``
   * - RCLK
     - ``rclk``
     - 10 ns
     - control processor
     - register port, RCLK side
   * - SCLK
     - ``sclk``
     - 10 ns
     - test pin
     - every register in ``shift``

All clocks are asynchronous to each other. Both lane clocks run in both functional modes, and each lane's clock
select picks one. In ``shift``, ``test_mode`` is 1 and ``scan_en`` is 1, and SCLK replaces every clock: at the
CCLK root (``u_cclk_root``), at the RCLK root (``u_rclk_root``) and at the test mux of every lane
(``u_clk_mux.u_test``). Each lane's ``cclk`` pin receives the top's CCLK root, which carries SCLK in ``shift``.

Glitch-free clock mux
~~~~~~~~~~~~~~~~~~~~~

``rtm_clk_mux`` selects ``lclk_f`` or ``lclk_s`` by lane ``CTRL[0]`` (0 LCLK_F, 1 LCLK_S). Each source has a
clock gate (``u_gate_f``, ``u_gate_s``) and the gated clocks are merged by an OR (``u_merge``). The select is
synchronized by two flops in each source domain, and each gate's enable is a register on its own clock that may
rise only once the other enable, also synchronized, is low. The gates are latch-based, so a gated clock starts
and stops only while its source is low, and the output never shows a phase shorter than the faster source's
half period (500 ps). The mux has no reset. From any state its enables resolve within a few cycles once the
select is known.

A switch first stops the old source, then starts the new one:

::

   stop:  select through 2 flops + enable edge  <= 3 cycles of the old clock
   start: old enable through 2 flops + enable   <= 3 cycles of the new clock
   F to S or S to F:  3 x 1.000 + 3 x 1.552 = 7.65 ns = 4.9 LCLK_S cycles

This meets the clock-switch check's limit of six cycles of the slower clock (9.31 ns). The select may change
only while the lane is idle. Lane ``STATUS`` reports the LCLK_S enable and whether the mux has settled on the
select.

Resets
------

There are three reset ports, ``cclk_rst_n``, ``lclk_rst_n`` and ``rclk_rst_n``, active low. Each is asserted
asynchronously and released through a two-flop synchronizer in every domain of every level that it resets
(``rtm_reset_sync``, flops with an asynchronous reset, not scanned). The logic behind the synchronizers uses
synchronous resets, because ASAP7's scan flops have no asynchronous reset. All clocks keep running during a
reset. Inside a lane the synchronized resets are:

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 44

   * - Reset
     - Clock
     - From
     - Clears
   * - ``core_rst``
     - CCLK
     - ``cclk_rst_n``
     - core side, FIFO read side
   * - ``lane_rst``
     - lane clock
     - ``lclk_rst_n``
     - lane-clock side, FIFO write side
   * - ``lane_rst_c``
     - CCLK
     - ``lclk_rst_n``
     - FIFO read side, lane-clock counter reads
   * - ``core_rst_l``
     - lane clock
     - ``cclk_rst_n``
     - FIFO write side

The FIFO write side is reset by ``lane_rst`` or ``core_rst_l`` and the read side by ``core_rst`` or
``lane_rst_c``. A reset of either domain therefore clears both pointers, and the pointer synchronizers flush
while both sides are held. The arbiter does not take a FIFO's head while that FIFO's read side is in reset,
because the read side may still see an old write pointer.

Minimum lengths
~~~~~~~~~~~~~~~

Each minimum is derived as if the clearing had to finish while the port is still low, so that the release
stages of the synchronizers are margin.

A core or lane reset must clear the FIFO's other side, and the slowest case is that side on LCLK_S while a clock
switch is in progress (a switch that a joint reset starts, or one that software started just before):

::

   lane clock paused by a switch            <= 6 x 1.552 = 9.31 ns
   one lane edge to apply the reset          1 x 1.552 = 1.55 ns
   two lane edges to flush the read pointer  2 x 1.552 = 3.10 ns
   lane-clock side cleared                            13.96 ns
   CCLK side: write pointer cleared by 10.86 ns, two CCLK edges to flush it = 12.64 ns

The minimum for ``cclk_rst_n`` and ``lclk_rst_n`` is 20 ns each, 6 ns above the worst case. A joint reset needs
both asserted together for at least 20 ns. An overlap of less than 20 ns may or may not act as a joint reset.
So may two resets of which one is asserted less than 4 ns after the other is released.

A register reset must leave the RCLK side idle and in step with the core side. The RCLK side takes no new
request until the core side is idle (Registers), so the reset must last until busy from a request taken just
before it is visible on the RCLK side:

::

   request through its synchronizer, busy set   <= 4 CCLK cycles = 3.6 ns
   busy through its synchronizer                 <= 3 RCLK edges = 30.0 ns
   in all                                                          33.6 ns

The minimum for ``rclk_rst_n`` is 40 ns, four RCLK cycles.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 29 29 28

   * -
     - Core reset alone
     - Lane reset alone
     - Register reset alone
   * - Clears
     - The core side of every lane and the top: pipelines, record FIFOs, bin counters, scanner (index,
       reference time, epoch), core counters, ``SCRATCH``, ``EPOCH_CYCLES`` and ``IDLE_EPOCHS``, record merge,
       export stage, ``EXPORTED``, register engine. Then each lane clears its table and the top its histogram
       macro.
     - The lane-clock side of every lane: capture with any half-received descriptor, parser, hash, FIFO write
       side and the lane-domain counters (``SEEN``, ``KEPT``, ``OVERFLOW``, ``FRAMING``).
     - The RCLK side of ``rtm_reg_port``.
   * - Keeps
     - Lane-clock side and its counters, ``CTRL[0]``, capture enable, clock select.
     - Table, core side and its counters, ``CTRL[0]``, capture enable, clock select.
     - Everything else. The core side finishes an access in flight without answering it.
   * - FIFOs
     - Both pointers cleared, contents lost. Words that the hash offers while the write side is held are lost
       as well. During the table clear up to 16 descriptors a stream wait, and later ones overflow
       and are counted.
     - Both pointers cleared, contents lost. Ops already issued complete.
     - Not affected.
   * - Ports
     - ``exp_tvalid`` is low, and a record offered but not taken is lost. Register requests are not
       acknowledged until the engine's wait after the reset has ended (Registers).
     - Descriptor beats are ignored. Capture restarts at the first beat with ``desc_first = 1`` after the
       reset. Earlier beats are ignored and counted nowhere. Beats at the first three lane-clock edges after
       ``lclk_rst_n`` rises may be ignored, and a descriptor is captured whole or not at all. Reads of the
       lane-domain counters return 0 while the reset lasts.
     - ``reg_ack`` is low and a request in progress is abandoned, although a write may still take effect. The
       host issues it again after the reset.

Descriptors lost in a FIFO at a reset are counted nowhere, so ``KEPT`` less ``OVERFLOW`` equals
``PROCESSED`` only between resets.

Joint reset
~~~~~~~~~~~

A joint reset is a core and a lane reset asserted together, seen as ``core_rst`` and ``lane_rst_c`` active at
one CCLK edge. It clears both sides as above, and also ``CTRL[0]`` (so the mux moves to LCLK_F) and the capture
enable. Only a joint reset does this, because a reset of one domain alone must not switch the clock of a live
link. After a joint reset descriptors are ignored until software writes lane ``CTRL`` (any value) and the mux
has settled on the written select. Capture then starts at the next beat with ``desc_first = 1``. This prevents
capture on LCLK_F of a link that runs at LCLK_S.

Scan
----

Every register is a scan flop except these, which are left out of the chains:

- The reset synchronizers, whose flops have an asynchronous reset that ASAP7's scan flops lack.
- The whole glitch-free clock mux, whose registers run on ``lclk_f`` and ``lclk_s`` ahead of the test mux and
  cannot shift on SCLK.

Each lane has eight chains of at most 2,000 flops, about five on the lane clock and three on CCLK, with the split
fixed at synthesis. The top has four chains, and its RCLK registers have a chain of their own. Chains never
change clock tree, so they need no lockup latch. Chains are stitched by the flow's own scripts by location. The
data synchronizers (``rtm_cell_sync``) are scanned like other registers, and the stitching never ends a chain on
a synchronizer's first stage, so that the first stage drives only the second stage and the next scan input. The
chain of lane ``k`` uses ``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]``, and the top uses ``scan_in[67:64]``
and ``scan_out[67:64]``. Clock gates have their test enable tied to ``scan_en``. The top has 9 of them, on the
histogram read data and on the output register of each lane's record merge stage. The export stage loads its
output register by enable instead, because ``exp_tready`` would reach a gate's enable, which is timed to the
gate's clock pin about 200 ps ahead of the registers that the port's budget counts from. ASAP7's scan flop has
only a QN output, so chains invert between flops.

The planned lane of about 15,000 flops, over 9,300 of them on the lane clock, fills its chains to 94%. The
synthesized lane (place-3) has 14,958 scan flops and 18 registers left out:

::

   lane clock:  9,949 in 5 chains, longest 1,990 of 2,000
   CCLK:        5,009 in 3 chains, longest 1,670 of 2,000
   top CCLK:    5,422 in 3 chains, longest 1,808 of 2,000
   top RCLK:       90 in 1 chain

Floorplan
---------

Outline
~~~~~~~

The outline is a strip of 5:1 with the MAC and parser along the south edge and the host DMA along the north.
Utilization in a lane is cell area over core area. At the top it is cell and macro area over the core less the
lanes. The estimated cell areas give:

::

   lane:    6,500 um2 of cells / 0.58              = 11,207 um2, taken as 116 x 97 um
   macros:  16 x (33.25 x 84.0) + 33.25 x 46.8     = 46,244 um2
   top:     (46,244 + 2,400) / 0.52                = 93,546 um2
   core:    8 x 11,252 + 93,546                    = 183,562 um2
   5:1:     sqrt(183,562 x 5) = 958 by 192 um, taken as 960 x 192 um
   width:   8 x 116 + 12 (clock channel)           = 940 um, 20 um left for the ends
   height:  97 (lane) + 10 (row channel) + 84 (macro row) = 191 um
   check:   lane 6,500 / 11,252 = 57.8%, top 48,644 / (184,320 - 8 x 11,252) = 51.6%

The outline is sized again from the measured areas, by the same rule. The lane keeps its 0.54 um core margin,
the die its 1.08 um margin, and the height must always leave the 10 um row channel above the lanes. With the
areas measured after the clock tree, hold repair and global route of route-1 (the lane's 9,485 um2 of cells and
taps, the top's 5,347 um2 and the macros' 46,244 um2):

::

   lane core:  9,485 / 0.58                                  = 16,353 um2
   top:        (5,347 + 46,244) / 0.52                       = 99,214 um2
   5:1 alone:  lane 137.8 x 120.7 um, die 1084.1 x 216.8 um, but the lane band
               8 x 137.8 + 12.0 = 1,114.6 um is wider than the 1,082.0 um core
   band-bound: the lane is made taller until the band fits the 5:1 strip
               lane 135.2 x 123.0 um (16,353 um2 of core)
               die 1095.8 x 219.2 um = 240,152 um2
               top utilization (5,347 + 46,244) / (1,093.6 x 217.0 - 8 x 135.2 x 123.0) = 49.5%

At 58% in the lanes the 5:1 strip therefore holds 49.5% at the top, not 52%, because the lane band sets the
width. The outline of 1095.8 x 219.2 um is the one to join the limits at RTL freeze. The layouts of route-1 still
use the outline of the first synthesis (lane 128.7 x 112.6 um, die 1045.0 x 209.0 um), in which the lane reaches
66.6% after the tree and repair.

Placement
~~~~~~~~~

Lanes 0 to 7 stand side by side in a south band, west to east in the MAC's port order, in two groups of four
that abut. The lanes have no pins on their side edges. The 12 um clock channel lies between lanes 3 and 4, and
the 10 um row channel runs above the lanes.

Above each lane is its macro pair, ``u_table_a`` in R0 and ``u_table_b`` in MY, abutting and centred on the
lane. Every signal pin of the macro lies on one vertical edge in M4, so R0 turns a's pins west and MY turns b's
pins east, each facing a gap. In both orientations the read-data pins lie in the lowest 37 um of the macro,
nearest the lane, the write data above them and the address, enables and clock at the north end. A pair is
66.5 um wide, which leaves gaps of 49.5 um between pairs and 61.5 um over the clock channel. The histogram macro
(33.25 x 46.8 um) stands in that middle gap, halfway up the macro row, with its pins facing west toward the
logic of ``u_hist``. Lane 3's east end and lane 4's west end lie under it, and their register chain, record and
histogram pins need the 29 um below it. At the foot of the macro row it left those pins the 10 um row channel,
and the router's shorts of route-6 and route-7 stood there.

Top logic fills the gaps. The record chain stages sit near the north edge in the gap beside each lane's pair,
the export stage at the middle of the north edge above the histogram macro, and the register port with its
engine at the west end. The engine's requests to ``u_hist`` cross about 480 um and take a full cycle with a
register at each end.

Pins
~~~~

A lane has 1,761 pins. The 516 descriptor pins lie on the south edge. The other 1,245 (table 788, records 258,
histogram 16, register chain 156, clocks, resets, test, scan and ``lane_id`` 27) lie on the north edge, the table
pins nearest the macro pins they serve and the clock pins at the middle. That is a pin every 93 nm, so they are
placed on both M3 and M5 at two tracks apart:

::

   M5: 116 / 0.048 = 2,416 tracks, 1,208 places
   M3: 116 / 0.036 = 3,222 tracks, 1,611 places
   1,245 pins in 2,819 places = 44%

On the top, the 4,128 descriptor pins lie on the south edge above their lanes, clocks, resets, test and scan
pins at the middle of the south edge, the export pins at the middle of the north edge and the register port on
the west edge.

Routing layers
~~~~~~~~~~~~~~

Lanes route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry only the top's supply. The macros block
M1 to M4, so the lane-to-macro wires leave the lane's north edge, cross the row channel, run over the macros on
M5 and M7 and turn on M6 to the pins. The record chains run along the north part of the macro row on M6.

Clock trees
-----------

All clocks enter at the middle of the south edge. The targets are:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Clock
     - Skew
     - Insertion from the block pin
   * - CCLK
     - 100 ps, across the block
     - 595 ps to every register of both levels and every macro
   * - LCLK_F, LCLK_S
     - 80 ps, within a lane
     - 714 ps through the lane's mux, in each mode

CCLK enters at ``cclk``, where the root mux ``u_cclk_root`` and a strong buffer stand, and runs up the clock
channel to a balanced trunk of BUFx16f in the row channel above the lanes, one buffer to a segment of about
130 um. The trunk ends in one driver for each branch: each lane's ``cclk`` pin, each table pair, the registers
above each lane, each clock gate and a spur to the export stage and the histogram macro. The tree builder fills
in only the register trees below these drivers. Each branch is then delayed with small buffers to the latest
lane or register branch, counting a lane's registers at its pin plus the lane's own mean CCLK insertion, taken
from the lane's run, so that both levels' registers meet the insertion target together. LCLK_F and LCLK_S run
as separate trunks along the same path and are matched at every lane's mux inputs. Each lane's tree after its mux
is one set of buffers for both modes. The lane-clock target is 119 ps above the CCLK target, which leaves room for
the mux path (gate, merge and test mux) ahead of the lane tree. SCLK runs to every lane's ``sclk`` pin on a
trunk of the same shape, delayed at its root so that it reaches those pins with the SCLK that the root mux passes
to the lanes' ``cclk`` pins in ``shift``, because a lane is timed alone with both pins on one edge. RCLK runs
from ``u_rclk_root`` along the row channel to the register port at the west end. Setup uncertainty is 3% of each
period and hold uncertainty 8 ps.

The macros are clocked a little ahead of the registers that drive them: the tables 50 ps ahead of their lane's
registers, which covers most of the hold of the table inputs, whose launching registers are all inside the
lane, and the histogram macro 20 ps ahead. Each table's clock pin has a buffer beside it, because the mirrored
macro of a pair has its pins on the far edge. A clock gate is fed one trunk node ahead of the registers, because
the gate and its own tree take about a segment's delay. Inside a lane, the tree builder takes each clock gate for
a sink with the insertion of its own subtree and balances it only coarsely, so after the tree is built the flow
measures the mean arrival of each gate's registers against the ungated registers of the same clock and puts
buffers in front of every gate whose registers are early. The glitch-free mux's own registers stay on the net of
their gate's clock pin, because the tree builder would otherwise delay them by the lane tree's insertion and leave
the enables no time between their falling edge and the gate.

Hold on the macro inputs is the reason. The macros need 50 ps of hold on every input (55 ps with the 10% derate
of their typical-only view), more than a flip-flop's clock-to-output at the fast corner. There are 2,472 such
nets:

::

   per lane:  tbl_addr_a 8 + tbl_addr_b 8 + ce 2 + we 2 + tbl_wdata 256 = 276
   8 lanes                                                            = 2,208
   histogram: addr 6 + ce + we + wd 256                              =   264
   in all                                                             = 2,472

Clocking the macros early covers most of the requirement, and delay cells take the rest. They are counted in the
top's cell estimate.

Timing budgets
--------------

Every port budget counts from the mean clock arrival at that interface's registers, as the sign-off command
does. The block's own budgets are given in the integration notes, Port budgets. The lane's budgets come from the
top floorplan and carry the top's wire and the top's clock latency to the lane pin. With ``T`` = 888.9 ps:

.. list-table::
   :header-rows: 1
   :widths: 36 18 22 24

   * - Lane ports
     - Split
     - Lane
     - Outside the lane
   * - ``tbl_*`` (macro paths, both ways)
     - 60 / 40
     - 533.3 ps
     - 355.6 ps
   * - ``rec_*``, ``hist_*``, ``lreg_*``
     - half
     - 444.4 ps
     - 444.4 ps
   * - ``desc_*`` in ``f200``
     - less edge
     - 540 ps
     - 430 ps, minimum 40 ps
   * - ``desc_*`` in ``f100``
     - less edge
     - 855 ps
     - 650 ps, minimum 40 ps

The top's 40% of a macro path is an estimate, because it rests on the macros' typical-only view:

::

   read:   355.6 = 218 x 1.10 (clock to output) + 115.8 wire and pin buffers
   write:  355.6 =  50 x 1.10 (setup)           + 300.6 wire and pin buffers
   an early macro clock of up to 50 ps moves the same amount from write to read

A descriptor budget passes to the lane less the top's edge path, 30 ps for the port buffer and the wire from the
die edge to the lane's south pins. After the setup uncertainty (3%), the lane keeps
``1000 - 30 - 430 = 540 ps`` in ``f200`` and ``1551.5 - 46.5 - 650 = 855 ps`` in ``f100`` from pin to capture
register.

The top sees the descriptor registers only through the lanes' timing views, which fold the lane's clock
insertion into their arcs. Its descriptor bounds therefore count from each lane's clock pin plus the mean arrival
at the lane's registers, which the lane's view stage writes for each corner (LCLK_F 421.5 ps at SS and 232.7 ps
at FF in route-1). Counted from the pin alone, the 40 ps minimum would ask each of the 4,128 inputs for the
lane's whole insertion as hold delay. Outside shift, the lanes' lane-clock scan outputs are counted the same way.

In ``shift`` every port has 4 ns on SCLK both ways, with a minimum of 0, except the lane's core-side outputs
(``tbl_*``, ``rec_*``, ``hist_*``, ``lreg_*``), whose minimum is 50 ps. The top captures them on its core clock tree,
which is balanced with the lane's core-clock insertion, whereas the reference register sits at the lane's mean
SCLK arrival, which the lane-clock registers behind the test mux pull late. In route-6's sign-off at FF it sat
54.8 ps after the core clock's mean (172.7 against 117.9 ps). The top's own shift timing checks these paths
with the lanes' views.

The register chain between two lanes has no top register, so the halves of both lanes meet with nothing left for
the wire between them. This is recorded in the design review.

Power
-----

The lane grid has the cell rails and straps up to M6, and ends in M6 pins. The top adds M5 straps over each
macro's M4 rails, M7 straps over the lanes and macros, and M8 and M9 to its own supply pins. Over a macro the
M5 and M6 straps stand 10.8 um apart, because the lane-to-macro wires cross the macros on M5 to M7 and a macro
draws only a few milliwatts. With the straps 2.7 um apart, the first pass of the top's global route on the
same placement flow ended with 10,932 of overflow in place of 6,913 (route-3 in the runs record).

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add:

::

   lane:  1% of 0.7 V = 7 mV,  from the lane's M6 pins to its cells
   top:   2% of 0.7 V = 14 mV, from the block's supply pins to the lane pins, macros and top cells
   sum:   3% = 21 mV

The top takes the larger share because it carries the current of the whole strip along 960 um, including
16 x 4 mW + 1.5 mW = 65.5 mW for the macros (93.6 mA at 0.7 V), while a lane spreads only its own current over
97 um. The power of the cells comes from the workload run and is to be filled from the power run in the runs
record.

Cell estimate
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Level
     - Cells
     - Includes
   * - ``rtm_lane``
     - 26,000
     - About 15,000 flops, mostly FIFO storage (2 x 16 x 228 bits), nearly all of them scan flops. The lane-clock
       and CCLK trees with their clock gates, a buffer at each of about 1,750 switching ports, and hold repair.
   * - ``sheriff_rtm``
     - 14,000
     - Record merge, export stage, register port and engine, ``rtm_hist``, reset synchronizers, clock roots
       and trees. A buffer at each of about 4,600 switching ports, and a delay cell on each of the 2,472 macro
       input nets.
   * - block
     - 222,000
     - 8 x 26,000 + 14,000, with 17 macros.

SLVT cells are at most 28% of the total. The measured counts are to be filled from the first synthesis run in
the runs record.
