Sheriff-RTM design review
=========================

Each row is a fault shown with a concrete case against the plan, with its severity, the fix or the reason for none,
and what covers it. Rows 1 to 14 were found in the first plan. Rows 15 to 19 were found in a second review of the
fixed plan, and their fixes are the TS states, the sequence state, aging closes that wait for a record place, the
running reference time and capture after a joint reset. Rows 20 to 23 were found while this specification was
written, and row 23 is still open. Rows 24 to 26 were found by the testbench in the RTL and are fixed. Rows 27
to 30 were found against the specification in the laid-out RTL and in the hand-off constraints, and are fixed. Results
of the runs named here are kept in the runs record, not in this table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 29 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With stages A, R, U1, U2 and W the write came four cycles after the read. With every descriptor on one
       macro, the write of the op issued at cycle 0 met the read of the op issued at cycle 4 at one edge of a
       single-port macro.
     - high
     - Stage R2 added, so the write comes five cycles after the read. Stages between A and W come in pairs.
       The bypass keeps the last two updates of each macro until the op issued four cycles later has left U1.
     - the RTL assertion that no macro is read and written at one edge, in every bench run; ``+test=capacity``
       (every descriptor on one macro); ``+test=flows`` (same-entry descriptors 2, 4 and 6 cycles apart on one
       macro, against the model)
   * - 2
     - Four chains of 2,500 flops held 10,000 flops, but a lane has about 15,000, over 9,300 of them on the lane
       clock. The clock mux registers run on ``lclk_f`` and ``lclk_s``, which have no test mux, and cannot
       shift on SCLK.
     - high
     - Eight chains a lane of at most 2,000 flops, each within one clock tree. The glitch-free mux is left out
       of scan. The top has 68 scan inputs and outputs.
     - the scan shift simulation through every chain; the CI floorplan and scan check (chain count and length)
   * - 3
     - With port delays counted from the clock at the block pin, ``exp_tdata`` missed setup by about 200 ps
       against 595 ps of insertion, and the 40 ps minimum on the 4,128 descriptor inputs needed about 680 ps of
       hold delay on each.
     - high
     - Every budget counts from the mean clock arrival at the interface's registers. The lane's budgets carry
       the top's wire and clock latency to the lane pin.
     - sign-off timing of both levels; the flat timing script across the hierarchy
   * - 4
     - A lane 100 um tall under the 84 um macro row left 3.6 to 6 um of a 190 um die for the row channel and
       both core margins.
     - medium
     - Lanes of about 116 by 97 um abut in two groups of four around the 12 um clock channel, with a 10 um row
       channel, in an outline of about 960 by 192 um, sized again from the first synthesis.
     - the floorplan report at the first placement; the CI floorplan check
   * - 5
     - Replacing the pending TSval with every new TSval: a bulk sender with a 1 ms TS clock and a 20 ms far
       half-path never sees an echo match its pending TSval, so the flow gives no samples.
     - high
     - A TSval becomes pending only while none is pending. An equal TSecr gives a sample, and a serially later
       one clears the pending TSval without a sample.
     - model tests ``test_first_packet_with_tsval_is_recorded`` and
       ``test_serially_later_tsecr_clears_without_sample``; ``+test=review`` case
       ``review_pending_kept_on_long_path`` (long path with a fast TS clock, and a pending TSval that is never
       echoed)
   * - 6
     - An RST without options, as a closed socket sends, was dropped by a parser that kept only segments with
       the timestamp option, so its entry closed only by aging.
     - medium
     - RST segments are kept without the option and marked close-only.
     - model tests ``test_rst_without_options_is_close_only`` and ``test_rst_without_options_closes``;
       ``+test=flows`` (reason RST in the close record)
   * - 7
     - A bin that collects fewer samples than the send threshold (40 an hour in a tail bin) never reached the
       histogram macro.
     - medium
     - Nonzero bin counters are also sent in turn whenever the lane's histogram port is idle.
     - ``+test=review`` case ``review_idle_bin_counters_sent`` (a few samples in one bin); ``+test=flows`` (one
       sample in each of the 64 bins of lane 4, all read back); ``+test=workload`` (nonzero bins read back
       through the register port after the traffic)
   * - 8
     - An 8-bit retransmission count saturated on a 100 MB flow at 0.5% loss.
     - medium
     - An interim record is made when a count reaches 255, and both counts restart.
     - model tests ``test_interim_at_255`` and ``test_interim_restarts_both_counts``; ``+test=flows`` (more
       than 255 retransmissions in one direction)
   * - 9
     - A smoothed RTT kept as an integer with gain 1/8 stuck at 93 against a steady sample of 100 (7% low).
     - low
     - The smoothed RTT keeps 3 fraction bits, rounded as the design specification states.
     - model tests ``test_smoothed_rounding_floor`` and ``test_smoothed_converges_to_steady_sample``; the
       bench's record comparison with the model in ``+test=workload``
   * - 10
     - A core reset alone returned the clock select to its reset value, so a lane in ``f100`` with live traffic
       was switched to LCLK_F.
     - medium
     - The select is cleared only by a joint reset.
     - ``+test=reset_core`` (core reset alone in ``f100`` traffic, checking the mode and the descriptor counts)
   * - 11
     - With a 13-bit tag and a full table at line rate, about 67,800 descriptors a second of other flows
       matched a live entry's tag in each lane.
     - medium
     - Tag widened to 24 bits, with the pending TSval at 16 bits and the epoch at 8 bits. The rate is 33.1 a
       second a lane.
     - model tests ``test_full_tag_rate`` and ``test_narrow_tag_rate``; ``+test=flows`` (two flows with one
       index and different tags)
   * - 12
     - Times are 26 bits of 16 ns, so an echo 1.15 s after its TSval gave a 76 ms sample, which became the
       minimum RTT.
     - medium
     - A pending TSval whose age reaches 2^25 units (537 ms) is expired without a sample by the aging scanner
       or by a descriptor of the flow. A descriptor also expires it when the entry has been idle for two epochs.
       Row 25 bounds the age window.
     - model tests ``test_pending_expires_at_2_25``, ``test_pending_expires_after_two_idle_epochs`` and
       ``test_scan_expires_old_pending``; ``+test=aging`` (an echo after 1.15 s of idle)
   * - 13
     - The macros need 50 ps of hold on 2,472 input nets, more than a flip-flop's clock-to-output at the fast
       corner, which adds 5,000 to 12,000 hold buffers not in the top's estimate.
     - medium
     - The macros are clocked up to 50 ps early, within the 100 ps skew, and delay cells take the rest. Both are
       counted in the cell estimates.
     - hold at the fast corner in sign-off timing; the cell count at placement
   * - 14
     - The lane register bus ran 880 um from the engine at the west end to lane 7 in half a period, which only
       SLVT repeaters on M6 could meet.
     - medium
     - One register stage in each lane on the register chain.
     - setup at the slow corner in the top's sign-off timing
   * - 15
     - After an echo cleared the pending TSval, the next segment of that direction still carried the same
       TSval, because the sender's TS clock had not ticked. It became pending with a later first-seen time, and
       the next echo of that value gave a sample short by the time between the two segments.
     - high
     - TS states. After a clear or an expiry the state is learn, so the next segment only stores its TSval, and
       a TSval is recorded once it is serially later than the stored one (armed). Only an install starts in
       state fresh.
     - model tests ``test_already_seen_tsval_not_recorded_as_first`` and ``test_expired_direction_learns``;
       ``+test=review`` case ``review_repeated_tsval_after_clear``; ``+test=flows``
   * - 16
     - At install the reverse direction's highest sequence was 0. A reverse initial sequence in the upper half
       of the space is then at or below 0 and never becomes the highest, so every reverse data segment counted
       as a retransmission.
     - high
     - A stored count of 255 means that no sequence has been seen. The first segment with payload, SYN or FIN
       loads the highest sequence and sets the count to 0. Records report a stored 255 as 0.
     - model tests ``test_reverse_count_255_until_first_sequence``,
       ``test_first_reverse_payload_is_not_a_retransmission`` and ``test_stored_255_reported_as_zero``;
       ``+test=review`` case ``review_reverse_sequence_not_seen``; ``+test=flows``
   * - 17
     - With the export stalled, the scanner went on closing idle entries, and their records found the record
       FIFO full and were dropped, so the statistics left with the entry.
     - medium
     - Records enter the record FIFO only from U2, so the place is checked there. A scan op closes an idle entry
       only if the FIFO has a free place in its U2 cycle, and otherwise writes the entry back, to be closed on a
       later pass. A descriptor record is dropped and counted only when the FIFO is full in its U2 cycle.
     - model test ``test_close_needs_a_reservation``; ``+test=backpressure`` (aging closes with the export held
       low); ``+test=review`` (aging faster than records leave)
   * - 18
     - The scanner aged pending TSvals against the lane's latest arrival time, which stands still while the link
       is silent. A TSval pending when the link went quiet was never expired, and an echo 1.15 s later gave a
       false sample of 76 ms.
     - medium
     - The reference time advances one unit every 18 CCLK cycles (16 ns) between arrivals, so the scanner
       expires the TSval at 537 ms.
     - model tests ``test_advance`` and ``test_reference_follows_later_arrivals``; ``+test=aging``
   * - 19
     - A joint reset returns the select to LCLK_F. A link running at LCLK_S was captured on LCLK_F until
       software wrote ``CTRL`` again, giving framing errors and false descriptors.
     - medium
     - After a joint reset capture is off until ``CTRL`` is written and the mux has settled on the written
       select. Capture then starts at a beat with ``desc_first = 1``.
     - ``+test=reset_all``; ``+test=clock_switch``
   * - 20
     - After a core reset the reference time starts at 0 and is loaded only from serially later arrivals. If the
       MAC's time at the reset, in units of 16 ns, is 0 or lies in [2^25, 2^26), every arrival stays serially
       earlier by a constant offset and never loads it. With ``t16`` at 2^25 + 1, the scanner overestimates every
       age by 2^25 - 1 units and expires each pending TSval at its first visit, so the lane takes almost no
       samples. The same grows slowly when CCLK runs fast against the MAC's time base: at 100 ppm the reference
       is 360 ms ahead after an hour and is never reloaded.
     - high
     - Fixed. The reference time is loaded from every descriptor except one serially earlier by less than
       1,024 units (16 us), which is far more than the 64 ns by which the two FIFOs can reorder arrivals.
     - model test ``test_reference_follows_later_arrivals`` (an arrival half the range away loads the
       reference time)
   * - 21
     - Every scan op needs a reserved record place. With ``exp_tready`` low for 1.2 s the record FIFO stays
       full, so no scan op issues and no pending TSval is expired by the scanner. A TSval pending at 0 s on a
       flow with no other descriptor, echoed at 1.15 s, passes the descriptor's own check (1.15 s modulo
       1.074 s is 76 ms, and epochs of 1.2 s differ by at most one), so the echo gives a false 76 ms sample.
     - medium
     - Fixed. A scan op issues in any free slot and needs no record place, so it expires pending TSvals while
       the export is stalled. It closes an idle entry only with a free place in its U2 cycle (row 17).
     - model tests ``test_scan_expires_old_pending`` and ``test_close_needs_a_reservation`` (an idle entry
       without a place stays live)
   * - 22
     - A lane's north edge carries 1,245 pins on 116 um. On M5 alone with a free track between pins it holds
       1,208.
     - medium
     - Pins on both M3 and M5, with 2,819 places of which 44% are used, as the design specification, Floorplan,
       states.
     - the CI floorplan check (pin sides and layers); the lane's floorplan report
   * - 23
     - The register chain between two lanes has no top register. With half the period to each lane, both lanes
       may use 444.4 ps, which leaves 26.7 ps (the uncertainty counted twice) for the wire between them, at
       least the 12 um clock channel between lanes 3 and 4.
     - low
     - Open. Proposed: on the lane-to-lane chain, 45% to each lane and 10% (88.9 ps) to the wire, so an outside
       delay of 488.9 ps at ``lreg_out_*``, ``lreg_in_*``, ``lreg_rsp_out_*`` and ``lreg_rsp_in_*``. The
       register stages sit at the pins, so the paths are short in practice.
     - the flat timing script across the hierarchy; sign-off timing of ``rtm_lane``
   * - 24
     - Scan ops reserved a record place when they issued, and idle scan ops held their reservations, so
       descriptor records were dropped and counted in ``RECORD_DROPS`` while the record FIFO was far from full.
       Twelve installs on one lane, one every 20 lane cycles with the export always ready, lost six install
       records.
     - medium
     - Fixed. No place is reserved. Scan closes and descriptor records both check the room in their U2 cycle
       (row 17).
     - ``+test=aging``; ``+test=workload``; ``+test=backpressure`` (case ``aging_waits_for_record_places``)
   * - 25
     - A scan op carried a reference time a few cycles older than the first-seen time that a fresh descriptor
       of the same entry had just set. Taken modulo 2^26, the age of a first-seen time slightly ahead is close to
       2^26, so the scan op expired the new pending TSval, and its echo gave no sample.
     - medium
     - Fixed. A pending TSval is old only when its age lies in ``[2^25, 2^26 - 2^16)``, so a first-seen time up
       to 2^16 units ahead of the reference time or of the descriptor's ``t16`` is young.
     - model test ``test_scan_keeps_a_first_seen_time_ahead_of_the_reference``; ``+test=workload`` (close
       records carry every sample of the flows whose SYN-ACK lands next to a scan op); no directed bench case yet
   * - 26
     - After a lane reset alone, with the FIFOs empty, the core processed one or two stale FIFO words. The read
       side saw the write pointer return to 0 before its own reset stopped the pops, so ``PROCESSED`` moved and
       a stale data segment was applied again, giving a retransmission that the traffic never had.
     - medium
     - Fixed. The arbiter does not take a FIFO's head while that FIFO's read side is in reset.
     - ``+test=reset_lane`` (cases ``lane_reset_in_traffic`` and ``lane_reset_with_idle_fifos``)
   * - 27
     - A merge stage registered its readies from the last grant, which stayed on the own input while neither input
       waited. A record arriving on the other input found its ready low for a cycle. A lone lane sending both
       streams' installs and closes at 0.89 records a cycle, with ``exp_tready`` held high, met such a turn at
       three or four stages and lost an install record in ``RECORD_DROPS``, and a single install from lane 0
       reached the export up to six cycles after one from lane 3 instead of three.
     - high
     - Fixed. An empty stage raises both readies, and two records taken together fill the output and skid
       registers in turn. While a stage holds a record, the readies follow the input that waits or was taken last.
     - ``+test=backpressure`` (cases ``merge_idle_latency``, every lane's latency against its number of stages,
       ``merge_idle_burst``, full-rate bursts from lanes 0 and 7 with no drop, and ``merge_pair_behind_busy_lane``)
   * - 28
     - A scan op carried the reference time of its P cycle. Issued just behind the first install after a core
       reset, it read the new first-seen time through the bypass and judged it against the reference time from
       before the install's load, which after the reset has no relation to ``t16``. The new pending TSval was
       expired in about half of all cases and its echo gave no sample. A lane silent long enough for the
       reference time to drift 2^16 units from the MAC's time had the same fault.
     - medium
     - Fixed. A scan op takes the reference time as it enters U1, including the load of the op then in U2, so it
       is never older than a first-seen time that the op reads.
     - ``+test=aging`` (case ``scan_reference_after_reset``, every lane); model tests of the scan's time in
       ``test_aging.py``
   * - 29
     - A lane reset cleared the captured lane-clock count at the lane edge after ``lclk_rst_n`` fell. With a read
       completing in the same window, the core side could take the count while it changed, and read a value that
       was neither the count nor 0.
     - medium
     - Fixed. The count is taken only at the lane edge that answers a request and is not cleared by the lane
       reset.
     - ``+test=reset_sweep`` (case ``lane_reset_at_count_capture``) with its RTL-only check that the count stands
       still whenever the core side takes it, run by ``make rtl-probes`` in CI and not in sign-off's bench, coverage
       or mutants, which cannot reach the lanes' internals
   * - 30
     - The hand-off constraints of each mode were written with only the slow corner loaded, so the descriptor
       minimum counted from each lane's slow-corner arrival at every corner. Timed at FF with the delivered
       netlist and parasitics, the descriptor inputs showed about 190 ps more hold margin than the 40 ps budget
       gives.
     - medium
     - Fixed. The constraints are written for each mode and corner, each from a session with that corner alone
       and its own lane arrival.
     - ``make handoff``. Flat timing of the delivered fast-corner constraints has not yet been run.
